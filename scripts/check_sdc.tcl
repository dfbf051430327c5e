# a written constraint file against the project's, on one netlist with its parasitics at one corner. the
# project's constraints give the reference figures; the written file must read without a message and give
# the same figures
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

set sdc $::env(CHECK_SDC)
set reference [expr {![info exists ::env(CHECK_AGAINST)]}]
if {$reference} {
  set ::clock_tree_built 1
}
set messages ""
if {[catch {sta::with_output_to_variable messages [list read_sdc $sdc]} error]} {
  puts "sdc check: FAIL: $sdc does not read: $error"
  exit 1
}

# figures in ps, as the kit's libraries give time
proc figure {value} {
  return [format %.3f [expr {$value * 1e12}]]
}
set checks ""
sta::with_output_to_variable checks {check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set checks [join [lmap line [split [string trim $checks] \n] {string trim $line}] "; "]
set figures [dict create \
  setup_wns [figure [sta::worst_slack_cmd max]] \
  setup_tns [figure [sta::total_negative_slack_cmd max]] \
  hold_wns [figure [sta::worst_slack_cmd min]] \
  hold_tns [figure [sta::total_negative_slack_cmd min]] \
  checks $checks]
puts "sdc check: [file tail $sdc]: $figures"

if {$reference} {
  set file [open $::env(CHECK_RESULT) w]
  puts $file $figures
  close $file
  exit 0
}

set failed 0
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "sdc check: read: $line"
    incr failed
  }
}
set file [open $::env(CHECK_AGAINST)]
set expected [read -nonewline $file]
close $file
dict for {name value} $expected {
  set written [dict get $figures $name]
  if {$name eq "checks" ? $written ne $value : abs($written - $value) > 0.01} {
    puts "sdc check: $name $written against $value with the project's constraints"
    incr failed
  }
}
if {$failed} {
  puts "sdc check: FAIL: [file tail $sdc], $failed differences"
  exit 1
}
set file [open $::env(CHECK_RESULT) w]
puts $file $figures
close $file
puts "sdc check: PASS: [file tail $sdc] reads cleanly and times as the project's constraints"
