source flow/common.tcl
read_stage $results/1_floorplan.odb

# first placement, then chains by location; with regions the placer adds no buffers, because it has no room
# outside the regions for them
set placement_options [list -timing_driven -density $place_density]
if {[llength [[ord::get_db_block] getRegions]]} {
  lappend placement_options -keep_resize_below_overflow 0
}
global_placement {*}$placement_options
source flow/scan_stitch.tcl
global_placement -incremental {*}$placement_options
if {[info exists bus_buffer]} {
  source flow/cell_bus.tcl
  source flow/macro_ties.tcl
}

if {[llength [get_ports -quiet cell_through_in*]]} {
  source flow/cell_through_keep.tcl
}

# a buffer on every port, then electrical repair and legal placement
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
improve_placement

# slews that the moves broke
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report_placement.tcl
source flow/check_design.tcl
set stage place
run_hook STAGE_HOOK

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
