set prefix $reports/2_place
set free_wns [sta::worst_slack -max]

# timed as sign-off times it, with the scan enable held low
set_case_analysis 0 [get_ports scan_en]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
report_design_area > ${prefix}_area.rpt

# core use and flavors
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set summary [format "wns %.1f tns %.1f hold %.1f wns_scan_free %.1f utilization %.1f%% area %.1f cells %d slvt %.1f%%" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $free_wns \
  [expr {100 * $placed_area / $core_area}] $placed_area $cells [expr {100.0 * $slvt / $cells}]]
puts "placement: $summary"
set file [open ${prefix}_summary.txt w]
puts $file $summary
close $file
