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

# where a level names one, every clock gate takes that cell before the tree is built, since the builder hangs
# a strong buffer on each gate's output
if {[info exists tree_gate_cell]} {
  set gate_master [[ord::get_db] findMaster $tree_gate_cell]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $tree_gate_cell} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "clock gates: $swapped take $tree_gate_cell"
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
  dict for {tap points} $clock_taps {
    set from $root_net
    if {[info exists clock_tap_branches] && [dict exists $clock_tap_branches $tap]} {
      lassign [dict get $clock_tap_branches $tap] parent index
      set from [$block findNet clknet_${parent}_$index]
    }
    dict set tap_nets $tap [trunk_chain $from $points $tap]
    lappend clock_nets [[dict get $tap_nets $tap] getName]
  }

  # sinks by region, or by the first pattern of clock_tap_sinks that matches instance and master
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set region [$inst getRegion]
    set tap [expr {$region eq "NULL" ? "middle" : [$region getName]}]
    if {[info exists clock_tap_sinks]} {
      foreach {name instances masters} $clock_tap_sinks {
        if {[string match $instances [$inst getName]] && [string match $masters [[$inst getMaster] getName]]} {
          set tap $name
          break
        }
      }
    }
    $iterm connect [dict get $tap_nets $tap]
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

# with the gates named by the level, the builder's buffer behind each gate moves beside it, so that the gate
# drives a stub and the buffer the wire to its tree
if {[info exists tree_gate_cell]} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    incr moved
  }
  puts "clock gates: $moved buffers moved beside their gates"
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
  # where set, the sram hangs further up the tree and the balance below brings it to the reference's depth
  set levels [expr {[info exists clock_macro_levels_up] ? $clock_macro_levels_up : 0}]
  for {set level 0} {$level < $levels} {incr level} {
    set above ""
    foreach load [$parent getITerms] {
      if {[$load isOutputSignal] && [[$load getInst] findITerm A] ne ""} {
        set above [[[$load getInst] findITerm A] getNet]
      }
    }
    if {$above eq "" || $above in [dict values $tap_nets]} {
      break
    }
    set parent $above
  }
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

# the builder balances neither the trees behind gates against each other nor the trees of different taps, so
# the registers behind each gate and on each ungated leaf are delayed up to the mean of the reference tap's
# registers, which it balanced to the partitions' own
proc clock_group {iterm tap_names} {
  set net [$iterm getNet]
  set gate ""
  while {1} {
    if {[dict exists $tap_names [$net getName]]} {
      return [list [dict get $tap_names [$net getName]] $gate]
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gate]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq ""} {
        set gate $driver
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

if {[info exists clock_balance_reference]} {
  set tap_names {}
  dict for {tap net} $tap_nets {
    dict set tap_names [$net getName] $tap
  }
  # a partition's clock pin is balanced as the registers behind it: the pin's arrival plus the mean of the
  # shortest and longest insertion that its slow view gives
  proc view_insertion {master_name} {
    foreach lib $::env(SLOW_MACRO_LIB_FILES) {
      set file [open $lib]
      set text [read $file]
      close $file
      if {![regexp [string map [list @CELL@ $master_name] {cell \("?@CELL@"?\)}] $text]} {
        continue
      }
      set delays {}
      foreach kind {min max} {
        set pattern [string map [list @KIND@ $kind] {timing_type : @KIND@_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
        if {![regexp $pattern $text -> delay]} {
          error "no $kind clock tree path in the view of $master_name"
        }
        lappend delays $delay
      }
      puts "clock balance: $master_name inserts [join $delays { to }] ps behind its clock pin"
      return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
    }
    error "no slow view of $master_name"
  }

  set reference_pins {}
  set groups {}
  set partitions {}
  set insertions {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isBlock] && ![dict exists $tree_macro_pins [$master getName]]} {
      if {![dict exists $insertions [$master getName]]} {
        dict set insertions [$master getName] [view_insertion [$master getName]]
      }
      dict lappend partitions [list net [$iterm getNet]] $pin
      dict set partition_insertion [list net [$iterm getNet]] [dict get $insertions [$master getName]]
      continue
    }
    lassign [clock_group $iterm $tap_names] tap gate
    if {$tap eq $clock_balance_reference} {
      lappend reference_pins $pin
    } elseif {$tap ne "" && $gate ne ""} {
      dict lappend groups [list gate $gate] $pin
    } elseif {$tap ne ""} {
      dict lappend groups [list net [$iterm getNet]] $pin
    }
  }

  proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  proc net_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
    return ""
  }

  # delay goes in front of the gate, of the leaf buffer where it drives the group alone, or else of a copy of
  # the leaf buffer that takes the group's registers from a leaf that also feeds gates
  set heads {}
  dict for {key pins} $groups {
    lassign $key kind object
    if {$kind eq "gate"} {
      dict set heads $key [$object findITerm CLK]
      continue
    }
    set loads [lmap iterm [$object getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set driver [net_driver [lindex $loads 0]]
    if {[llength $loads] == [llength $pins]} {
      dict set heads $key [$driver findITerm A]
    } else {
      dict set heads $key [list $pins [[$driver getMaster] getName] $driver]
    }
  }

  proc delay_head {head} {
    if {[llength $head] == 1} {
      set buffer_cell $::clock_balance_buffer
      set loads [sta::db_to_sta_pin $head]
      set place [[$head getInst] getLocation]
    } else {
      lassign $head loads buffer_cell driver
      set place [$driver getLocation]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [lmap value $place {microns $value}] \
      -buffer_name clkdelay -net_name clkdelay_net
    set pin [expr {[llength $head] == 1 ? $head : [sta::sta_to_db_pin [lindex $loads 0]]}]
    return [[net_driver $pin] findITerm A]
  }

  # a group takes a buffer only where one step cannot carry it past the target, so that no group ends later
  # than the reference, which sets the insertion delay; a round leaves one step to the next, since a step's
  # delay varies with its load
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $reference_pins]
    set delayed 0
    set inserted 0
    dict for {key pins} $groups {
      set shortfall [expr {$target - [mean_arrival $pins]}]
      if {$shortfall < $clock_balance_step} {
        continue
      }
      set count [expr {max(1, int($shortfall / $clock_balance_step) - 1)}]
      for {set index 0} {$index < $count} {incr index} {
        dict set heads $key [delay_head [dict get $heads $key]]
      }
      incr delayed
      incr inserted $count
    }
    puts [format "clock balance, round %d: target %.1f ps, %d of %d groups delayed by %d buffers" $round $target \
      $delayed [dict size $groups] $inserted]
    if {!$delayed} {
      break
    }
  }

  # then the partitions' pins are delayed until their registers' mean comes within half a step of the top's
  # mean less the lead
  set top_pins [concat $reference_pins {*}[dict values $groups]]
  foreach key [dict keys $partitions] {
    set pins [dict get $partitions $key]
    set loads [lmap iterm [[lindex $key 1] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set driver [net_driver [lindex $loads 0]]
    if {[llength $loads] == [llength $pins]} {
      dict set heads $key [$driver findITerm A]
    } else {
      dict set heads $key [list $pins [[$driver getMaster] getName] $driver]
    }
  }
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $top_pins]
    set delayed 0
    dict for {key pins} $partitions {
      set arrival [expr {[mean_arrival $pins] + [dict get $partition_insertion $key]}]
      puts [format "clock balance, partitions, round %d: %s %.1f ps against the top's mean %.1f ps less %.1f ps" \
        $round [[lindex $key 1] getName] $arrival $target $clock_partition_lead]
      if {$target - $clock_partition_lead - $arrival > $clock_balance_step / 2.0} {
        dict set heads $key [delay_head [dict get $heads $key]]
        incr delayed
      }
    }
    if {!$delayed} {
      break
    }
  }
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

# a cell bus lane through the partition is a port-to-port path, whose hold window is only the spread of the
# clock's early and late latency at the budgets' reference register. every lane crosses several such repeaters in
# one cycle of the top, so the lanes take a smaller margin than the registers
set through_nets [get_nets -quiet -of_objects [get_ports -quiet cell_through_in*]]
if {[llength $through_nets]} {
  set_dont_touch $through_nets
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $through_nets]} {
  unset_dont_touch $through_nets
  repair_timing -hold -hold_margin $through_hold_margin
}
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage cts
source flow/report_stage.tcl
run_hook STAGE_HOOK

write_db $results/3_cts.odb
