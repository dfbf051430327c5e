# partition timing model
# its checks are written with these derates, but its arcs from the clock pin and through the lanes are written
# without any and take the cell derate of the top. the arcs from the clock are mostly the partition's clock
# insertion, which flat timing derates as clock cells, so at FF they get the aging derate of the clock. the
# lanes' arcs read up to 3.5 ps faster than flat at SS and the hold checks up to 1.2 ps smaller at FF, which
# 4% more late derate and 2% on the hold checks cover (runs/026)
set partition_cells [get_lib_cells -quiet */cbfc_link_group]
if {[llength $partition_cells] && $grade_slow} {
  set_timing_derate -late [expr {$cell_late + 0.04}] -cell_delay $partition_cells
}
if {[llength $partition_cells] && $grade_fast} {
  set_timing_derate -early 0.92 -cell_delay $partition_cells
  set_timing_derate -late [expr {max($cell_late, 1.08)}] -cell_delay $partition_cells
  set_timing_derate -early 1.02 -cell_check $partition_cells
}
