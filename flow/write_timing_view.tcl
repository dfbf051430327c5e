source flow/common.tcl
read_libraries
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_final"}]
read_db $results/$view_stage.odb

# the routed partition with its clock tree and extracted parasitics; an early view of the placed partition has
# ideal clocks and parasitics estimated from placement, since it has no tree and no wires yet
if {$view_stage eq "5_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $results/5_final.spef
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# the scan enable held low as in sign-off
set_case_analysis 0 [get_ports scan_en]
set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.lib
