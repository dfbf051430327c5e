source flow/common.tcl
read_netlist

# outline: height in steps of eight rows, width in steps of sites and m5 tracks
set areas [netlist_areas]
set cell_area [dict get $areas cells]

# the cell bus repeaters are left out, so that the outline, around which the top is planned, stands
foreach port [get_ports -quiet cell_through_out*] {
  set repeater [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getFirstOutput]
  set master [[$repeater getInst] getMaster]
  set cell_area [expr {$cell_area - [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area [dict get $areas fakeregfile_64x64]
set core_area [expr {($cell_area * $place_area_growth + $macro_area) / ($core_utilization / 100.0)}]
set core_height [expr {max($min_core_height, sqrt($core_area / $core_aspect_ratio))}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]

# the width stays at the locked outline, around which the top is built, whatever the estimate
set estimated_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set core_width $min_core_width
set margin_x 0.864
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (estimate %.3f um wide), die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $estimated_width $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/tracks.tcl

# register files: returned banks west and mirrored, freed banks east, pins towards the logic
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set regfile [$db findMaster fakeregfile_64x64]
set south_y [expr {ceil([microns [$core yMin]] / 0.048) * 0.048}]
set north_y [expr {floor(([microns [$core yMax]] - [microns [$regfile getHeight]]) / 0.048) * 0.048}]
set west_x [expr {ceil([microns [$core xMin]] / 0.054) * 0.054}]
set east_x [expr {floor(([microns [$core xMax]] - [microns [$regfile getWidth]]) / 0.054) * 0.054}]
set regfiles [find_blocks fakeregfile_64x64]
foreach {bank x y orientation} [list \
    u_returned_even $west_x $south_y MY \
    u_returned_odd $west_x $north_y MY \
    u_freed_even $east_x $south_y R0 \
    u_freed_odd $east_x $north_y R0] {
  set found [lsearch -all -inline -glob [lmap inst $regfiles {$inst getName}] ${bank}*]
  if {[llength $found] != 1} {
    error "$bank: [llength $found] register files found"
  }
  place_block [$block findInst [lindex $found 0]] $x $y $orientation
}

# taps, rows cut around the halos
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

source flow/power_grid_link_group.tcl

# pins on the north edge, clock in the middle
set middle [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
source flow/cell_through.tcl
set signal_ports [lsearch -all -inline -not -exact [lmap port [get_ports *] {get_full_name $port}] core_clk]
set signal_ports [lsearch -all -inline -not -glob $signal_ports cell_through_*]
set_io_pin_constraint -pin_names $signal_ports -region top:*
set groups {}
foreach bus {credit_in release_in request_in grant_out credit_out resync_request limit_in event_out cfg_idle_time scan_in scan_out} {
  lappend groups -group_pins [lsearch -all -inline -glob $signal_ports ${bus}*]
}
place_pins {*}$groups -hor_layers M4 -ver_layers M5 -corner_avoidance 2 \
  -exclude top:[expr {$middle - 2}]-[expr {$middle + 2}]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# m6 belongs to the top over the partition, except the clock band across the middle
set band_bottom [expr {($die_height - $clock_band_height) / 2}]
set m6 [[ord::get_db_tech] findLayer M6]
foreach {y0 y1} [list 0 $band_bottom [expr {$band_bottom + $clock_band_height}] $die_height] {
  odb::dbObstruction_create $block $m6 0 [dbu $y0] [dbu $die_width] [dbu $y1]
}

source flow/scan_swap.tcl
set stage floorplan
run_hook STAGE_HOOK

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
