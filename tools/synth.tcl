set design $env(DESIGN)
set out_dir $env(OUT_DIR)
file mkdir $out_dir

# cell libraries, macros last
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(SC_LEF)

# cells without a scan twin, scan and gates added later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}
set_dont_use {DFF*_SL DHL*_SL DLL*_SL}
set_thread_count $env(NUM_THREADS)

# registers as written, for scan and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# module paths in cell names, for placement regions by name
set keep_hierarchy [expr {[info exists env(KEEP_HIERARCHY)] && $env(KEEP_HIERARCHY)}]
if {$keep_hierarchy} {
  set_keep_hierarchy -all -across
}

set blackboxes [expr {[info exists env(BLACKBOXES)] ? $env(BLACKBOXES) : {}}]
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $design -ignore_assertions $env(RTL_FILES)
link_design $design

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
if {$keep_hierarchy} {
  write_netlist -flat -paths -noattr $out_dir/synth.v
} else {
  write_netlist -noattr $out_dir/synth.v
}
