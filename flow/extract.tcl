# extraction of a written layout, read back from its DEF in a session of its own. A wire read from DEF is one
# segment from bend to bend, as sign-off's extraction sees it, so a long straight run is one resistor with its
# capacitance at the two ends; extracted in the routing session, the same run is cut at every routing cell and
# its capacitance spread along it, which read up to 27 ps less transition at the far end of a 94 um net
# (runs/023). Every spef that timing, repair and the views read is written here.
source flow/$::env(DESIGN)_settings.tcl
set_thread_count $::env(NUM_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
# the kit's via resistances (kilohms in its timing settings), which the technology LEF leaves out
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "no via resistance read from the kit's timing settings"
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_DEF)] to [file tail $::env(EXTRACT_SPEF)]"
