create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] grade.tcl]

# scan enable
# held low in sign-off only; the flow leaves it free, so that its repair also fixes hold on the scan paths
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# the timing views are written with TIMING_VIEWS set, without a driver on core_clk, because
# write_timing_model would count that driver into every arc of the view
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# budgets against the top
# a distribution register of the top launches within 50 ps of the mean arrival and reaches a pin about 125 ps later
# (clock to output at SS with the grade, channel route, one repeater). the farthest reader of an output, the
# statistics logic in the west region, needs about 200 ps with its setup and skew. half the period on every port
# leaves each side over 300 ps.
set_input_delay {*}$outside -max 555 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 555 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# the top's cell bus, repeated at a third and two thirds of the partition's width
# the bus reaches the east column's inputs about 200 ps after the mean arrival, and from its outputs the
# second stage in the east channel needs under 100 ps with setup, so a through path may take over 200 ps
set_input_delay {*}$outside -max 300 [get_ports cell_through_in*]
