set block [ord::get_db_block]

# each bit leaves its first stage register through a strong buffer at the east edge of the west region and is
# repeated once in the column channel, at the height of its load in the east channel, so that each span crosses
# one partition on m6 alone
set column_box [lindex [[$block findRegion column] getBoundaries] 0]
set column_x [microns [expr {([$column_box xMin] + [$column_box xMax]) / 2}]]
set west_box [lindex [[$block findRegion west] getBoundaries] 0]
set launch_x [expr {[microns [$west_box xMax]] - 2.0}]

# the spans get double width on m6, and no repair, since no row lies under a partition
create_ndr -name cell_bus -width {M1:M5 *1 M6 *2 M7:Pad *1}

set spans {}
foreach register [get_cells $bus_registers] {
  set source [sta::sta_to_db_inst $register]
  set far {}
  foreach iterm [[[$source findITerm QN] getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {![$iterm isOutputSignal] && [microns $x] > $launch_x} {
      lappend far [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
      set far_y $y
    }
  }
  set repeater [insert_buffer -buffer_cell $bus_buffer -load_pins $far -location [list $column_x [microns $far_y]] \
    -buffer_name bus_repeater -net_name bus_far -load_pins_on_diff_nets]
  set repeater_input [get_pins -of_objects $repeater -filter "direction == input"]
  insert_buffer -buffer_cell $bus_buffer -load_pins $repeater_input \
    -location [list $launch_x [microns [lindex [$source getLocation] 1]]] -buffer_name bus_launch -net_name bus_near
  lappend spans [get_full_name [get_nets -of_objects [lindex $far 0]]] [get_full_name [get_nets -of_objects $repeater_input]]
}
foreach net $spans {
  assign_ndr -ndr cell_bus -net $net
}
set_dont_touch [get_nets $spans]
set_dont_touch [get_cells {bus_repeater* bus_launch*}]
puts "cell bus: [llength [get_cells $bus_registers]] bits repeated, [llength $spans] spans of double width"
