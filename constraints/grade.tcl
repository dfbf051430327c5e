# corner as sign-off or the flow names it
# a session with no corner named, or with several loaded, gets the slow and the fast additions together
set grade_corners {}
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_corners $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set grade_corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set grade_corners $::env(CORNER)
}
set grade_slow [expr {$grade_corners eq "" || [lsearch -regexp $grade_corners {(?i)^(slow|ss|wc)}] >= 0}]
set grade_fast [expr {$grade_corners eq "" || [lsearch -regexp $grade_corners {(?i)^(fast|ff|bc)}] >= 0}]

# on-chip variation
set cell_late 1.05
set macro_late 1.10
if {$grade_slow} {
  set cell_late [expr {$cell_late + 0.04}]
  set macro_late [expr {$macro_late + 0.04}]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late $cell_late -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# aging on the clock tree
if {$grade_fast} {
  set_timing_derate -clock -early 0.92 -cell_delay
  set_timing_derate -clock -late [expr {max($cell_late, 1.08)}] -cell_delay
}

# the sram views are typical only, so they get 10% in place of 5%
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late $macro_late -cell_delay $macro_cells
  }
}

# partition timing model
# its checks are written with these derates, but its arcs from the clock pin and through the lanes are written
# without any and take the cell derate of the top. the arcs from the clock are mostly the partition's clock
# insertion, which flat timing derates as clock cells, so at FF they get the aging derate of the clock. the
# lanes' arcs read up to 3.5 ps faster than flat at SS and the hold checks up to 1.2 ps smaller at FF, which
# 4% more late derate and 2% on the hold checks cover
set partition_cells [get_lib_cells -quiet */cbfc_link_group]
if {[llength $partition_cells]} {
  set partition_late $cell_late
  if {$grade_slow} {
    set partition_late [expr {$partition_late + 0.04}]
  }
  if {$grade_fast} {
    set partition_late [expr {max($partition_late, 1.08)}]
    set_timing_derate -early 0.92 -cell_delay $partition_cells
    set_timing_derate -early 1.02 -cell_check $partition_cells
  }
  set_timing_derate -late $partition_late -cell_delay $partition_cells
}

# transition limits
set_max_transition 70 [current_design]
set_max_transition -clock_path 45 [all_clocks]
