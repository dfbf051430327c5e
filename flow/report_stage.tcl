set prefix $reports/$stage
set_case_analysis 0 [get_ports scan_en]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
report_clock_skew > ${prefix}_clock.rpt
report_clock_skew -hold >> ${prefix}_clock.rpt
report_clock_latency >> ${prefix}_clock.rpt

# arrival spread, insertion and slew at the register clock pins, late, worst corner
set latest 0.0
set earliest ""
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
# worst slew at the loads of the cell bus spans
set bus_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "cell_bus"} {
    lappend bus_nets [$net getName]
  }
}
set bus_slew 0.0
if {[llength $bus_nets]} {
  foreach pin [get_pins -of_objects [get_nets $bus_nets] -filter "direction == input"] {
    set bus_slew [expr {max($bus_slew, [get_property $pin slew_max])}]
  }
}

set slew_misses 0
set file [open ${prefix}_limits.rpt]
foreach line [split [read $file] \n] {
  if {[string match *VIOLATED* $line]} {
    incr slew_misses
  }
}
close $file

set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set summary [format "wns %.1f tns %.1f hold %.1f insertion %.1f spread %.1f clock_slew %.1f bus_slew %.1f limit_misses %d area %.1f utilization %.1f%%" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $latest [expr {$latest - $earliest}] \
  $clock_slew $bus_slew $slew_misses $cell_area [expr {100 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]]
puts "$stage: $summary"
set file [open ${prefix}_summary.txt w]
puts $file $summary
close $file
unset_case_analysis [get_ports scan_en]
