set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set height [microns [$die yMax]]
set m5 [[ord::get_db_tech] findLayer M5]

# the top's m8 straps, whose stacks close m6 over their width, from the top's settings
set top_settings [interp create -safe]
set file [open flow/cbfc_top_settings.tcl]
$top_settings eval [read $file]
close $file
set upper_strap_pitch [$top_settings eval {set upper_strap_pitch}]
set upper_strap_width [$top_settings eval {set upper_strap_width}]
set row_channel_width [$top_settings eval {set row_channel_width}]
interp delete $top_settings
set row_distance [expr {$height + $row_channel_width}]
set half_pitch [expr {$row_distance / round($row_distance / ($upper_strap_pitch / 2))}]

# free heights for the lanes: off the clock band, off the straps, which lie symmetric about the band in
# both rows, and clear of the edges, where the top's channel routes pushed a lane 0.5 um from the edge off its
# track (top-044)
set edge_clearance 1.5
set keep_out [expr {$upper_strap_width / 2 + 0.15}]
set band_centre [expr {$height / 2}]
set closed [list [expr {$band_centre - $clock_band_height / 2 - 0.15}] [expr {$band_centre + $clock_band_height / 2 + 0.15}]]
for {set k 0} {$k < 2 * round($height / $half_pitch) + 2} {incr k} {
  foreach side {-1 1} {
    set centre [expr {$band_centre + $side * ($k + 0.5) * $half_pitch}]
    lappend closed [expr {$centre - $keep_out}] [expr {$centre + $keep_out}]
  }
}
set free {}
set low $edge_clearance
foreach {y0 y1} [lsort -real -stride 2 -index 0 $closed] {
  if {$y0 > $low} {
    lappend free $low [expr {min($y0, $height - $edge_clearance)}]
  }
  set low [expr {max($low, $y1)}]
  if {$low >= $height - $edge_clearance} {
    break
  }
}
if {$low < $height - $edge_clearance} {
  lappend free $low [expr {$height - $edge_clearance}]
}
set free_length 0.0
foreach {y0 y1} $free {
  set free_length [expr {$free_length + $y1 - $y0}]
}

# each lane on one m6 track of the top in both rows, south R0 and north MX, with at least one free track to
# the next lane: with pins that spanned several tracks the router put lanes side by side, and their coupling
# took a span to 80 ps. the two rows' tracks lie 16 nm apart in the partition, and a pin covers both
set track_pitch 0.064
set track_offset 0.016
set south_y $row_channel_width
set north_top [expr {2 * $row_channel_width + 2 * $height}]
set south_track [expr {fmod(fmod($track_offset - $south_y, $track_pitch) + $track_pitch, $track_pitch)}]
set north_track [expr {fmod(fmod($north_top - $track_offset, $track_pitch) + $track_pitch, $track_pitch)}]
if {abs($south_track - $north_track) > $track_pitch / 2} {
  set north_track [expr {$north_track + ($north_track < $south_track ? $track_pitch : -$track_pitch)}]
}
set lane_offset [expr {($south_track + $north_track) / 2}]
set slots {}
foreach {y0 y1} $free {
  set first [expr {int(ceil(($y0 - $lane_offset) / $track_pitch))}]
  for {set m $first} {$lane_offset + $m * $track_pitch <= $y1} {incr m 2} {
    lappend slots [expr {$lane_offset + $m * $track_pitch}]
  }
}

# the lanes in order from south to north, spread evenly over the free slots. each lane has a repeater at each
# of the through positions, and bit k of the ports belongs to position k / lanes
set inputs [lsort -dictionary [lmap port [get_ports cell_through_in*] {get_full_name $port}]]
set repeats [llength $through_positions]
set bits [llength $inputs]
set lane_count [expr {$bits / $repeats}]
if {$lane_count * $repeats != $bits} {
  error "cell through: $bits bits for $repeats repeaters a lane"
}
if {[llength $slots] < $lane_count} {
  error "cell through: [llength $slots] lane slots for $lane_count lanes"
}
set lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lanes [lindex $slots [expr {int(($lane + 0.5) * [llength $slots] / $lane_count)}]]
}
set spacing [expr {$free_length / $lane_count}]

# pins on m5 tracks in four columns each side of the strap nearest each through position, inputs west of it
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] eq $m5} {
      lappend straps [microns [$box xMin]] [microns [$box xMax]]
    }
  }
}
set die_width [microns [$die xMax]]
set repeat_straps {}
foreach fraction $through_positions {
  set target [expr {$die_width * $fraction}]
  set best {0 0}
  foreach {x0 x1} $straps {
    if {abs(($x0 + $x1) / 2 - $target) < abs([tcl::mathop::+ {*}$best] / 2 - $target)} {
      set best [list $x0 $x1]
    }
  }
  lappend repeat_straps $best
}
set pin_height 0.12
set columns 4

proc through_pin {name x y} {
  global block m5 pin_height
  set bterm [$block findBTerm $name]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $m5 [dbu [expr {$x - 0.012}]] [dbu [expr {$y - $pin_height / 2}]] \
    [dbu [expr {$x + 0.012}]] [dbu [expr {$y + $pin_height / 2}]]
  $pin setPlacementStatus FIRM
}

# the buffer of each bit fixed in the row under its lane, beside its strap, clear of taps
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set buffer_master [$db findMaster $through_buffer]
set buffer_width [microns [$buffer_master getWidth]]
set next_x [dict create]
set pin_columns {}

for {set bit 0} {$bit < $bits} {incr bit} {
  set repeat [expr {$bit / $lane_count}]
  set lane [expr {$bit % $lane_count}]
  set y [lindex $lanes $lane]
  lassign [lindex $repeat_straps $repeat] strap_x0 strap_x1
  set input_track [expr {floor(($strap_x0 - 0.3 - 0.012) / 0.048)}]
  set output_track [expr {ceil(($strap_x1 + 0.3 - 0.012) / 0.048)}]
  if {$lane == 0} {
    lappend pin_columns [expr {0.012 + 0.048 * $input_track}] [expr {0.012 + 0.048 * $output_track}]
  }
  set column [expr {$lane % $columns}]
  through_pin "cell_through_in\[$bit\]" [expr {0.012 + 0.048 * ($input_track - 2 * $column)}] $y
  through_pin "cell_through_out\[$bit\]" [expr {0.012 + 0.048 * ($output_track + 2 * $column)}] $y

  set buffer [[[$block findBTerm "cell_through_out\[$bit\]"] getNet] getFirstOutput]
  if {$buffer eq "NULL" || [llength [[[$block findBTerm "cell_through_in\[$bit\]"] getNet] getITerms]] != 1} {
    error "cell through: bit $bit is not one buffer between its ports"
  }
  set inst [$buffer getInst]
  $inst swapMaster $buffer_master

  # the highest row below the lane, or the lowest one
  set row_y ""
  set lowest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [microns [$box yMin]]
    if {[microns [$box xMin]] > $strap_x0 - 10 || [microns [$box xMax]] < $strap_x1 + 10} {
      continue
    }
    if {$bottom <= $y - 0.135 && ($row_y eq "" || $bottom > $row_y)} {
      set row_y $bottom
      set found $row
    }
    if {$lowest eq "" || $bottom < [lindex $lowest 0]} {
      set lowest [list $bottom $row]
    }
  }
  if {$row_y eq ""} {
    lassign $lowest row_y found
  }
  set row $found
  set site [microns [[$row getSite] getWidth]]
  lassign [$row getOrigin] row_origin
  set key [list $repeat $row_y]
  set x [expr {[dict exists $next_x $key] ? [dict get $next_x $key] : $strap_x0 - $buffer_width}]
  set x [expr {[microns $row_origin] + ceil(($x - [microns $row_origin]) / $site - 1e-6) * $site}]
  set blocked 1
  while {$blocked} {
    set blocked 0
    if {[dict exists $occupied [dbu $row_y]]} {
      foreach span [dict get $occupied [dbu $row_y]] {
        lassign $span x0 x1
        if {$x < $x1 - 1e-6 && $x + $buffer_width > $x0 + 1e-6} {
          set x [expr {[microns $row_origin] + ceil(($x1 - [microns $row_origin]) / $site - 1e-6) * $site}]
          set blocked 1
        }
      }
    }
  }
  dict set next_x $key [expr {$x + $buffer_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation [dbu $x] [dbu $row_y]
  $inst setPlacementStatus FIRM
}
global_connect
source flow/cell_through_keep.tcl
puts [format "cell through: %d lanes %.3f um apart, %d repeaters each, pins at x %s, buffers %s" \
  $lane_count $spacing $repeats [join [lmap x $pin_columns {format %.3f $x}] " "] $through_buffer]
