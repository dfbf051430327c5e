source flow/common.tcl
set ::clock_tree_built 1
read_stage $results/3_cts.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
run_hook NET_LAYERS_HOOK

# global route, stopped on overflow
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# repairs on the routed estimate, their nets routed again. the estimate spreads a long wire's capacitance
# along it, where sign-off's extraction puts it at the ends, so a level may ask for a slew margin here
global_route -start_incremental
repair_design -slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 0}]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set stage global_route
source flow/report_stage.tcl

# the kit has no antenna rules and no diode, so the check stands in for a repair
set antennas [check_antennas -report_file $reports/antennas_global.rpt]
puts "antennas after global route: $antennas"
if {$antennas} {
  repair_antennas -jumper_only
}

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "antennas after detailed route: [check_antennas -report_file $reports/antennas.rpt]"

set stage route
run_hook STAGE_HOOK
write_db $results/4_route.odb
write_def $results/4_route.def

# timing on extracted wires, after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source flow/report_stage.tcl
