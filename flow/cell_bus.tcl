set block [ord::get_db_block]

# each partition repeats the bits that cross it at its middle, on pins at the height of each bit's m6 lane.
# a strong buffer at the east edge of the west region launches each bit on its lane, a repeater in the
# column channel takes it on between the partitions, and a buffer at the west edge of the east channel
# takes the valid bit to its loads there, so that no span is longer than about 105 um. all of them are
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

# the spans after the east partitions into the second stage; a bit with several loads gets a buffer at the
# channel's edge, whose net repair may buffer further
foreach partition [find_blocks cbfc_link_group] {
  if {[microns [lindex [$partition getLocation] 0]] < $column_x} {
    continue
  }
  foreach iterm [$partition getITerms] {
    if {![string match cell_through_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads [lsearch -all -inline -not [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : ""}}] ""]
    if {[llength $loads] > 1} {
      set pins [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
      set buffer [insert_buffer -buffer_cell $bus_buffer -load_pins $pins -location [list $east_x [pin_height $iterm]] \
        -buffer_name bus_fanout -net_name bus_fanout_net]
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
