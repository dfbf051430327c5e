source flow/common.tcl
read_stage $results/2_place.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# sram clock pins leave the clock net, so that the tree builder puts no macro tree ahead of the registers
set detached {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $tree_macro_pins $master_name]} {
    continue
  }
  foreach pin [dict get $tree_macro_pins $master_name] {
    set iterm [$inst findITerm $pin]
    lappend detached $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# a trunk placed by hand: a chain of buffers from the port to the root, and from the root a chain to a tap in
# each region, which takes the clock pins of that region's cells; the partitions hang on the middle channel's tap.
# trees are then built below every tap and every clock gate, which the builder would otherwise leave unbuffered
proc trunk_chain {net points name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  set index 0
  foreach {x y} $points {
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_${name}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $net
}

set tree_options {}
if {[info exists clock_root_path]} {
  set port_net [[$block findBTerm core_clk] getNet]
  set sinks [lsearch -all -inline -not [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
  set root_net [trunk_chain $port_net $clock_root_path root]
  set clock_nets {}
  dict for {region points} $clock_taps {
    dict set tap_nets $region [trunk_chain $root_net $points $region]
    lappend clock_nets [[dict get $tap_nets $region] getName]
  }
  foreach iterm $sinks {
    set region [[$iterm getInst] getRegion]
    set region [expr {$region eq "NULL" ? "middle" : [$region getName]}]
    $iterm connect [dict get $tap_nets $region]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  set tree_options [list -clk_nets $clock_nets]
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -no_inverters {*}$tree_options
set_propagated_clock [all_clocks]

# the clock band: buffers that drive other buffers go to its middle row and take one strong size for the
# longer wires, and every other cell of the tree moves to the x of the cell that drives it, so that the trunk
# runs along the band on m6 and leaves it on m5 only
# x of a pin's middle, from its cell's origin
proc pin_offset {iterm} {
  set box [[$iterm getMTerm] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc drives_tree {net {pattern {^(BUF|ICG)}}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

if {[info exists clock_band_height]} {
  # clock gates drive their registers without a buffer, so that no trunk net starts off the band; a gate with a
  # deeper tree keeps it
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  set removed 0
  set gates [lsearch -all -inline -glob -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] ICG*]
  foreach gate $gates {
    set inst [lindex $gate 0]
    set gated [[$inst findITerm GCLK] getNet]
    set buffers {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength [lmap buffer $buffers {expr {[drives_tree [[$buffer findITerm Y] getNet]] ? 1 : [continue]}}]]} {
      continue
    }
    foreach buffer $buffers {
      set buffered [[$buffer findITerm Y] getNet]
      foreach load [$buffered getITerms] {
        if {![$load isOutputSignal]} {
          $load connect $gated
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
      incr removed
    }
    $inst swapMaster $gate_master
  }
  puts "clock gates: $removed buffers behind them removed"

  set band_y [expr {[[$block getDieArea] yMax] / 2}]
  set trunk_master [[ord::get_db] findMaster $clock_band_buffer]
  set port_box [[$block findBTerm core_clk] getBBox]
  set queue [list [[$block findBTerm core_clk] getNet] [expr {([$port_box xMin] + [$port_box xMax]) / 2}] 1 1]
  set band_buffers {}
  set in_band 0
  set aligned 0
  while {[llength $queue]} {
    set queue [lassign $queue net x from_band from_port]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|ICG)} $master_name]} {
        continue
      }
      set output [$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
      set next_net [$output getNet]
      lassign [$inst getLocation] inst_x inst_y
      if {$from_band && [string match BUF* $master_name] && [drives_tree $next_net ^BUF]} {
        $inst setLocation [expr {$from_port ? $x : $inst_x}] $band_y
        $inst swapMaster $trunk_master
        lappend band_buffers $inst
        incr in_band
        lappend queue $next_net [lindex [$inst getLocation] 0] 1 0
      } else {
        $inst setLocation [expr {$x - [pin_offset $iterm]}] $inst_y
        incr aligned
        if {[drives_tree $next_net]} {
          lappend queue $next_net [expr {[lindex [$inst getLocation] 0] + [pin_offset $output]}] 0 0
        }
      }
    }
  }
  puts "clock band: $in_band buffers in the band, $aligned cells aligned below them"

  # a band buffer's loads are split by side and by distance from the band, in groups of a few, and each group but
  # the first gets a twin buffer, so that no driver has both a long wire and many loads
  set reach [expr {[[$block getDieArea] yMax] / 4}]
  set twins 0
  foreach inst $band_buffers {
    set net [[$inst findITerm Y] getNet]
    set groups {}
    set counts {}
    foreach iterm [$net getITerms] {
      set y [lindex [[$iterm getInst] getLocation] 1]
      if {[$iterm isOutputSignal] || $y == $band_y} {
        continue
      }
      set side [expr {$y < $band_y ? "south" : "north"}]
      set range [expr {abs($y - $band_y) > $reach ? "far" : "near"}]
      set key ${side}_$range
      dict lappend counts $key $iterm
      dict lappend groups ${key}_[expr {([llength [dict get $counts $key]] - 1) / $clock_band_fanout}] $iterm
    }
    foreach group [lrange [dict keys $groups] 1 end] {
      set twin [odb::dbInst_create $block $trunk_master [$inst getName]_$group]
      set twin_net [odb::dbNet_create $block [$net getName]_$group]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      [$twin findITerm Y] connect $twin_net
      foreach iterm [dict get $groups $group] {
        $iterm connect $twin_net
      }
      $twin setLocation {*}[$inst getLocation]
      $twin setPlacementStatus PLACED
      incr twins
    }
  }
  puts "clock band: $twins twin buffers"
}

# a tree net is a leaf of the ungated register tree if it drives registers and only buffers lie above it
proc ungated_leaf {net} {
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers || $driver eq ""} {
    return 0
  }
  while {$driver ne ""} {
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set above [[$driver findITerm A] getNet]
    if {[llength [$above getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$above getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  return 0
}

# each sram clock pin gets a buffer of its own, driven from the net above the nearest leaf, so that the
# sram sits at the registers' depth without loading their leaf
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [ungated_leaf $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}
set buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
foreach {iterm old_net} $detached {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach driver $leaves {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set name [string map {. _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {[info exists clock_band_height] ? [lindex [$nearest getLocation] 0] : $x}] $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: clock from [$parent getName] beside [$nearest getName]"
}
global_connect
join_regions
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage cts
source flow/report_stage.tcl
run_hook STAGE_HOOK

write_db $results/3_cts.odb
