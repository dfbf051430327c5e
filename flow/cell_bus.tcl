set block [ord::get_db_block]

# each partition repeats the bits that cross it at a third and two thirds of its width, on pins at the height of
# each bit's m6 lane, and the top joins the two repeaters over the partition.
# a strong buffer at the east edge of the west region launches each bit on its lane, a repeater in the
# column channel takes it on between the partitions, and a buffer at the west edge of the east channel
# takes each bit to its loads there, so that no span is much longer than 70 um. all of them are
# fixed on their lanes, since the legalizer moved them up to 20 um away in a crowded region
set column_box [lindex [[$block findRegion column] getBoundaries] 0]
set column_x [microns [expr {([$column_box xMin] + [$column_box xMax]) / 2}]]
set west_box [lindex [[$block findRegion west] getBoundaries] 0]
set east_box [lindex [[$block findRegion east] getBoundaries] 0]
set launch_x [microns [$west_box xMax]]
set east_x [microns [$east_box xMin]]

# the rule keeps the default width and spacing and marks the spans for the reports: the lanes lie more than
# two m6 tracks apart on average, and double spacing overflowed the gcells at the partitions' pins
create_ndr -name cell_bus -spacing {M1:Pad *1} -width {M1:Pad *1}

proc pin_height {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source flow/fixed_sites.tcl

set spans {}
set launched 0
set repeated 0
set fanned 0
foreach partition [find_blocks cbfc_link_group] {
  set west [expr {[microns [lindex [$partition getLocation] 0]] < $column_x}]
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match cell_through_in* $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}} {
      continue
    }

    # the span between two repeaters of one partition needs no buffer of the top
    if {[$driver getInst] eq $partition} {
      lappend spans [[$iterm getNet] getName]
      continue
    }
    set load [get_pins "[$partition getName]/$name"]
    set y [pin_height $iterm]
    if {$west} {
      set buffer [insert_buffer -buffer_cell $bus_buffer -load_pins $load -location [list $launch_x $y] \
        -buffer_name bus_launch -net_name bus_launch_net]
      fix_near [sta::sta_to_db_inst $buffer] $launch_x $y -1
      incr launched
    } else {
      # the span from the west partition to the repeater is kept from repair too
      lappend spans [[$iterm getNet] getName]
      set buffer [insert_buffer -buffer_cell $bus_buffer -load_pins $load -location [list $column_x $y] \
        -buffer_name bus_repeater -net_name bus_column_net]
      fix_near [sta::sta_to_db_inst $buffer] [expr {$column_x - 0.8}] $y 1
      incr repeated
    }
    lappend spans [get_full_name [get_nets -of_objects $load]]
  }
}

# the spans after the east partitions end on their lanes at the channel's edge, in a buffer that takes the bit
# to its loads in the channel: a load placed 29 um off its lane pulled the span off its track (top-044). a bit with
# several loads gets a strong one, whose net repair may buffer further
foreach partition [find_blocks cbfc_link_group] {
  if {[microns [lindex [$partition getLocation] 0]] < $column_x} {
    continue
  }
  foreach iterm [$partition getITerms] {
    if {![string match cell_through_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set chained 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $partition && [$load isInputSignal]} {
        set chained 1
      }
    }
    if {$chained} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : ""}}] ""]
    if {[llength $loads]} {
      set pins [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
      set buffer [insert_buffer -buffer_cell [expr {[llength $loads] > 1 ? $bus_buffer : $bus_receiver}] -load_pins $pins \
        -location [list $east_x [pin_height $iterm]] -buffer_name bus_fanout -net_name bus_fanout_net]
      fix_near [sta::sta_to_db_inst $buffer] $east_x [pin_height $iterm] 1
      incr fanned
    }
    lappend spans [$net getName]
  }
}
foreach net $spans {
  assign_ndr -ndr cell_bus -net $net
}
set_dont_touch [get_nets $spans]
set_dont_touch [get_cells {bus_repeater* bus_launch* bus_fanout*}]
puts "cell bus: $launched bits launched, $repeated repeated in the column channel, $fanned fanned out, [llength $spans] spans"

# the m6 tracks beside each lane are closed to other nets along its spans: a net that the router ran beside a
# lane for 97 um gave that lane 23 fF of coupling and 80 ps at its load, where its neighbours had 5 to 7 fF
# (top-040). the closures stop 2 um short of the lanes' pins and buffers, where the lanes leave m6
set m6 [[ord::get_db_tech] findLayer M6]
set track_pitch 0.064
set track_offset 0.016
set lane_tracks {}
set gaps [list [list [expr {$column_x - 3.0}] [expr {$column_x + 3.0}]]]
foreach partition [find_blocks cbfc_link_group] {
  set xs {}
  foreach iterm [$partition getITerms] {
    if {[string match cell_through_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend xs [microns [$box xMin]] [microns [$box xMax]]
      dict set lane_tracks [expr {round(([pin_height $iterm] - $track_offset) / $track_pitch)}] 1
    }
  }

  # one gap round each repeater's pins
  set xs [lsort -real $xs]
  set from [lindex $xs 0]
  set last $from
  foreach x $xs {
    if {$x > $last + 5.0} {
      lappend gaps [list [expr {$from - 2.0}] [expr {$last + 2.0}]]
      set from $x
    }
    set last $x
  }
  lappend gaps [list [expr {$from - 2.0}] [expr {$last + 2.0}]]
}
set segments {}
set start [expr {$launch_x + 4.0}]
foreach gap [lsort -real -index 0 $gaps] {
  lassign $gap from to
  if {$from > $start} {
    lappend segments [list $start $from]
  }
  set start [expr {max($start, $to)}]
}
lappend segments [list $start [expr {$east_x - 2.0}]]
set closed {}
foreach track [dict keys $lane_tracks] {
  foreach side {-1 1} {
    set free [expr {$track + $side}]
    if {[dict exists $lane_tracks $free] || [dict exists $closed $free]} {
      continue
    }
    dict set closed $free 1
    set y [expr {$track_offset + $free * $track_pitch}]
    foreach segment $segments {
      lassign $segment x0 x1
      odb::dbObstruction_create $block $m6 [dbu $x0] [dbu [expr {$y - 0.016}]] [dbu $x1] [dbu [expr {$y + 0.016}]]
    }
  }
}
puts "cell bus: [dict size $lane_tracks] lane tracks, [dict size $closed] tracks beside them closed in [llength $segments] spans"
