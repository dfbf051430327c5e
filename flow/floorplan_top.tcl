source flow/common.tcl
read_netlist

# outline: four partitions in two rows of two behind the region of the top's own logic
set db [ord::get_db]
set block [ord::get_db_block]
set partition [$db findMaster cbfc_link_group]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set areas [netlist_areas]
set cell_area [dict get $areas cells]
set ram_area [dict get $areas fakeram_256x64]
set margin_x 0.864
set margin_y 1.08
set die_height [expr {2 * $partition_height + 3 * $row_channel_width}]
set region_area [expr {($cell_area * $place_area_growth + $ram_area) / ($region_utilization / 100.0)}]
set region_width [expr {ceil($region_area / ($die_height - 2 * $margin_y) / 0.432) * 0.432 + $launch_strip_width}]
set die_width [expr {$region_width + 2 * $partition_width + 2 * $column_channel_width}]
puts [format "outline: cells %.1f um2, srams %.1f um2, region %.3f um wide, die %.3f x %.3f um (%.2f:1)" \
  $cell_area $ram_area $region_width $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source flow/tracks.tcl

# partitions, the south row R0 and the north row MX, so that all pins face the middle channel
set west_x $region_width
set east_x [expr {$region_width + $partition_width + $column_channel_width}]
set south_y $row_channel_width
set north_y [expr {2 * $row_channel_width + $partition_height}]
set partitions [find_blocks cbfc_link_group]
if {[llength $partitions] != 4} {
  error "[llength $partitions] partitions found"
}
foreach inst $partitions {x y orientation} [list $west_x $south_y R0 $east_x $south_y R0 $west_x $north_y MX $east_x $north_y MX] {
  place_block $inst $x $y $orientation
}

# srams in a column at the east side of the region, pins facing west to its logic, with a strip for the
# cell bus launch buffers between them and the partitions
lassign $macro_halo halo_x halo_y
set rams [find_blocks fakeram_256x64]
set ram [$db findMaster fakeram_256x64]
set ram_height [microns [$ram getHeight]]
set ram_x [expr {floor(($region_width - 2 * $halo_x - $launch_strip_width - $launch_strip_room - [microns [$ram getWidth]]) / 0.054) * 0.054}]
set gap [expr {($die_height - 2 * $margin_y - [llength $rams] * $ram_height) / ([llength $rams] + 1)}]
set y [expr {$margin_y + $gap}]
foreach inst $rams {
  place_block $inst $ram_x [expr {round($y / 0.048) * 0.048}] R0
  set y [expr {$y + $ram_height + $gap}]
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

source flow/power_grid_top.tcl

# regions: port registers in the north and south channels, distribution in the middle one,
# the second cell bus stage in the east channel and the rest of the top's own cells in the west region;
# the column channel takes repeaters only
set die_right [expr {$die_width - $margin_x}]
set die_top [expr {$die_height - $margin_y}]
set boxes [dict create \
  south [list $west_x $margin_y $die_right $south_y] \
  middle [list $west_x [expr {$south_y + $partition_height}] $die_right $north_y] \
  north [list $west_x [expr {$north_y + $partition_height}] $die_right $die_top] \
  east [list [expr {$east_x + $partition_width}] $margin_y $die_right $die_top] \
  west [list $margin_x $margin_y $region_width $die_top] \
  column [list [expr {$west_x + $partition_width}] $south_y $east_x [expr {$south_y + $partition_height}] \
    [expr {$west_x + $partition_width}] $north_y $east_x [expr {$north_y + $partition_height}]]]
set regions {}
dict for {name box} $boxes {
  set region [odb::dbRegion_create $block $name]
  foreach {x0 y0 x1 y1} $box {
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  dict set regions $name $region
}
set glue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set home ""
  dict for {name prefixes} $channel_modules {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        set home $name
      }
    }
  }
  if {$home ne ""} {
    [dict get $regions $home] addInst $inst
  } elseif {[string first . [$inst getName]] < 0} {
    lappend glue $inst
  } else {
    [dict get $regions west] addInst $inst
  }
}

# cells of the top module itself go where most of their neighbours are, in a few rounds
for {set round 0} {$round < 4} {incr round} {
  set left {}
  foreach inst $glue {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set region [[$other getInst] getRegion]
        if {$region ne "NULL"} {
          dict incr votes [$region getName]
        }
      }
    }
    if {[dict size $votes]} {
      set home [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      [dict get $regions $home] addInst $inst
    } else {
      lappend left $inst
    }
  }
  set glue $left
}
foreach inst $glue {
  [dict get $regions west] addInst $inst
}
foreach region [$block getRegions] {
  puts "region [$region getName]: [llength [$region getRegionInsts]] instances"
}

# pins by edge, the clock at the middle channel
set ports [lmap port [get_ports *] {get_full_name $port}]
set middle_y [expr {round(($south_y + $partition_height + $north_y) / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M4 -location [list 0 $middle_y] -force_to_die_boundary
set excluded [list left:[expr {$middle_y - 2}]-[expr {$middle_y + 2}]]

# scan ports of the top's own chains beside the stripes that the chains loop through
foreach {chain height} $scan_port_heights {
  set y [expr {round($height * $die_height / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list 0 [expr {$y + 0.48}]] -force_to_die_boundary
  lappend excluded left:[expr {$y - 0.5}]-[expr {$y + 1}]
}
# each cell bus port at the height of its bit's lane through the partitions, found by tracing the netlist
# through at most three cells, so that its register and buffers line up with the lane
proc lane_height {start forward} {
  set frontier [list $start]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          if {[string match cell_through_* [[$iterm getMTerm] getName]] &&
              ($forward ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
            set box [$iterm getBBox]
            return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
          continue
        }
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" &&
              [[$other getNet] getSigType] eq "SIGNAL" && [[$other getMTerm] getName] ne "CLK"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}
set bus_pins 0
foreach {pattern edge_x forward} [list cell_in* 0 1 cell_out* $die_width 0] {
  foreach port [lsearch -all -inline -glob $ports $pattern] {
    set y [lane_height [[$block findBTerm $port] getNet] $forward]
    if {$y eq ""} {
      error "cell bus: no lane found for $port"
    }
    place_pin -pin_name $port -layer M4 -location [list $edge_x [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]] \
      -force_to_die_boundary
    incr bus_pins
  }
}
puts "cell bus: $bus_pins ports at the heights of their lanes"

foreach {edge patterns} {
  bottom {s_credit_in* s_release_in* s_credit_out* s_ready}
  top {n_request* n_grant* n_ready}
  left {axi_* core_rst_n aclk_phase scan_*}
} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsearch -all -inline -glob $ports $pattern]
  }
  foreach {chain height} $scan_port_heights {
    set names [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $names "scan_in\[$chain\]"] "scan_out\[$chain\]"]
  }
  set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 {*}[concat {*}[lmap range $excluded {list -exclude $range}]]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

source flow/scan_swap.tcl
set stage floorplan
run_hook STAGE_HOOK

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
