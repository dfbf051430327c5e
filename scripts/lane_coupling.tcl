set check "lane coupling"
set transition_limit 70.0
set shown 10

# the spefs come with their coupling capacitors scaled (scripts/scale_coupling.py), twice for a lane whose
# two neighbours switch against it, since the timer grounds them and ignores its own scaling option
set factor [expr {[info exists ::env(COUPLING_FACTOR)] ? $::env(COUPLING_FACTOR) : "unknown"}]
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set check "lane coupling"
puts "$check: coupling counted $factor times"

# lane pins of the four copies
set lane_pins [get_pins -quiet {u_group*/cell_through_in* u_group*/cell_through_out*}]
if {[llength $lane_pins] != 4 * 1540} {
  stop "[llength $lane_pins] lane pins, 6160 expected"
}

proc leaf_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# the span that a net belongs to, by the lane pins on it; a net that crosses a partition's edge is one
# net under two names, so the lane pins decide
proc span_name {net_name pins} {
  set ends {}
  foreach pin $pins {
    if {[regexp {^(u_group\d)/cell_through_(in|out)} [get_full_name $pin] -> copy side]} {
      lappend ends [expr {$side eq "in" ? "into $copy" : "out of $copy"}]
    }
  }
  if {[llength $ends]} {
    return [join [lsort -unique $ends] ", "]
  }
  if {[regexp {^(u_group\d)/} $net_name -> copy]} {
    return "$copy lane"
  }
  return "top after the lanes"
}

# lane nets: those on the lane pins, then forward through buffers to the first register or gate
set pending {}
foreach pin $lane_pins {
  lappend pending [get_nets -of_objects $pin]
}
set seen [dict create]
set loaded [dict create]
set loads {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  set pins [leaf_pins $net]
  set hier_pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend hier_pins [$iterator next]
  }
  $iterator finish
  dict set seen $name [span_name $name $hier_pins]
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[dict exists $loaded [get_full_name $pin]]} {
      continue
    }
    dict set loaded [get_full_name $pin] 1
    lappend loads [list $pin $name]
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|HB\d)} [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending [get_nets -of_objects $output]
      }
    }
  }
}
puts "$check: [dict size $seen] lane nets, [llength $loads] loads"
if {[llength $loads] < 4 * 1540} {
  stop "fewer lane loads than lane pins"
}

# transition at every load
set items {}
foreach load $loads {
  lassign $load pin net
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    stop "no transition at [get_full_name $pin]"
  }
  lappend items [list $slew [get_full_name $pin] [dict get $seen $net]]
}
set items [lsort -real -decreasing -index 0 $items]
set over {}
foreach item $items {
  if {[lindex $item 0] > $transition_limit} {
    lappend over $item
  }
}
puts ""
puts [format "transition at lane loads, limit %.0f ps: %d loads, %d over" $transition_limit [llength $items] [llength $over]]
foreach item [lrange $items 0 [expr {$shown - 1}]] {
  lassign $item slew pin span
  puts [format "  %7.1f ps  %-60s %s" $slew $pin $span]
}

# worst transition and misses by span
set spans [dict create]
foreach item $items {
  lassign $item slew pin span
  if {![dict exists $spans $span]} {
    dict set spans $span [list $slew 0 0]
  }
  lassign [dict get $spans $span] worst count misses
  dict set spans $span [list $worst [incr count] [expr {$misses + ($slew > $transition_limit)}]]
}
puts [format "  %-40s %8s %6s %6s" span worst loads over]
foreach span [lsort [dict keys $spans]] {
  lassign [dict get $spans $span] worst count misses
  puts [format "  %-40s %6.1f ps %6d %6d" $span $worst $count $misses]
}

# setup of the paths through the lanes, each endpoint's worst
set ends [sta::find_timing_paths -path_delay max -through [get_pins u_group*/cell_through_in*] \
  -group_path_count 100000 -endpoint_path_count 1]
if {![llength $ends]} {
  stop "no path through the lanes"
}
set paths {}
foreach end $ends {
  lappend paths [list [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}
set paths [lsort -real -index 0 $paths]
set failing {}
foreach path $paths {
  if {[lindex $path 0] < 0} {
    lappend failing $path
  }
}
puts ""
puts [format "setup through the lanes: %d endpoints, %d failing" [llength $paths] [llength $failing]]
foreach path [lrange $paths 0 [expr {$shown - 1}]] {
  lassign $path slack endpoint
  puts [format "  %+7.1f ps  %s" $slack $endpoint]
}
report_checks -path_delay max -through [get_pins u_group*/cell_through_in*] -format full_clock_expanded -digits 1

set worst_slew [lindex $items 0 0]
set worst_slack [lindex $paths 0 0]
puts [format "lane coupling: coupling x%s, worst lane transition %.1f ps (%d over %.0f), worst setup through the lanes %+.1f ps (%d failing)" \
  $factor $worst_slew [llength $over] $transition_limit $worst_slack [llength $failing]]
if {[llength $over] || [llength $failing]} {
  stop "lane transition or setup missed"
}
puts "$check: PASS"
