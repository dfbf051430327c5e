create_clock -name core_clk -period 1111 [get_ports core_clk]

# axi clock
# the gate passes every second core_clk pulse, so axi_clk is generated on its output, synchronous to core_clk.
# the pattern finds the gate under either separator of flattened names.
create_generated_clock -name axi_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} \
  [get_pins -hierarchical u_axi_clock_gate?u_icg/GCLK]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] grade.tcl]
source [file join [file dirname [info script]] partition_model.tcl]

# scan enable
# held low in sign-off only; the flow leaves it free, so that its repair also fixes hold on the scan paths
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# south, link layer
set_input_delay {*}$core_outside -max 500 [get_ports s_credit_in*]
set_input_delay {*}$core_outside -min 0 [get_ports s_credit_in*]
set_input_delay {*}$core_outside -max 445 [get_ports s_release_in*]
set_input_delay {*}$core_outside -min 0 [get_ports s_release_in*]
set_output_delay {*}$core_outside -max 555 [get_ports {s_credit_out* s_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {s_credit_out* s_ready}]

# north, scheduler
set_input_delay {*}$core_outside -max 390 [get_ports n_request*]
set_input_delay {*}$core_outside -min 0 [get_ports n_request*]
set_output_delay {*}$core_outside -max 390 [get_ports n_grant*]
set_output_delay {*}$core_outside -min 0 [get_ports n_grant*]
set_output_delay {*}$core_outside -max 555 [get_ports n_ready]
set_output_delay {*}$core_outside -min 0 [get_ports n_ready]

# west, axi4-lite
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready
  axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# cell bus
set_input_delay {*}$core_outside -max 610 [get_ports cell_in*]
set_input_delay {*}$core_outside -min 0 [get_ports cell_in*]
set_output_delay {*}$core_outside -max 610 [get_ports cell_out*]
set_output_delay {*}$core_outside -min 0 [get_ports cell_out*]

# reset, axi phase, scan
set_input_delay {*}$core_outside -max 555 [get_ports {core_rst_n aclk_phase scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n aclk_phase scan_en scan_in*}]
set_output_delay {*}$core_outside -max 555 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# scan ports in func
# in this mode no scan flop takes its scan input and scan_out carries no functional data, so setup from
# scan_in and to scan_out is false here; shift mode times these ports at 10 ns, and hold stays
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
