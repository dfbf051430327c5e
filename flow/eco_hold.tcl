source flow/common.tcl
set ::clock_tree_built 1
read_stage $results/$::env(ECO_SOURCE).odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
run_hook NET_LAYERS_HOOK

# extracted wires at each corner
set corners $::env(CORNERS)
foreach corner $corners {
  read_spef -corner $corner $results/$::env(ECO_SOURCE).spef
}

# hold and setup by corner in the mode of this pass
proc report_slack {label} {
  foreach corner $::corners {
    foreach {side name} {min hold max setup} {
      set worst ""
      foreach path [sta::find_timing_paths -path_delay $side -corner [sta::find_corner $corner] -group_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "%s %s %s worst %.1f" $label $corner $name $worst]
    }
  }
  puts [format "%s hold violators %d setup violators %d" $label [sta::endpoint_violation_count min] \
    [sta::endpoint_violation_count max]]
}
report_slack before

remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set orients [$inst getName] [$inst getOrient]
}

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the tree's balance is judged on placement estimates, and on top-046 the routed cell bus stages came out 35 to
# 60 ps earlier than that, 117 ps before the top's latest register against the skew limit of 100 ps. in the
# functional pass a gate whose registers' mean lies more than clock_skew_aim before the latest register takes
# delay buffers in front of its clock pin, and an ungated register more than clock_skew_single before it takes a
# buffer of its own, before the hold repair sees the new arrivals
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set clock_skew_aim 90
set clock_skew_single 95
if {![string match *_shift.sdc $::env(SDC_FILE)] && [info exists clock_balance_buffer]} {
  set latest 0.0
  set gates [dict create]
  set ungated {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || ([$master isBlock] && ![dict exists $tree_macro_pins [$master getName]])} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set gate [clock_gate_of $iterm]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $arrival
    } else {
      lappend ungated [list $pin $arrival]
    }
  }
  set threshold [expr {$latest - $clock_skew_aim}]
  set inserted 0
  dict for {name arrivals} $gates {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean >= $threshold} {
      continue
    }
    set count [expr {max(1, int(($threshold - $mean) / $clock_balance_step + 0.5))}]
    set gate [$block findInst $name]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins [sta::db_to_sta_pin [$gate findITerm CLK]] \
        -location [lmap value [$gate getLocation] {microns $value}] -buffer_name clkdelay -net_name clkdelay_net
      incr inserted
    }
    puts [format "clock skew: gate %s, mean %.1f ps against %.1f ps, %d buffers" $name $mean $threshold $count]
  }
  foreach entry $ungated {
    lassign $entry pin arrival
    if {$arrival < $latest - $clock_skew_single} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins $pin \
        -location [lmap value [$inst getLocation] {microns $value}] -buffer_name clkdelay -net_name clkdelay_net
      incr inserted
      puts [format "clock skew: register %s at %.1f ps, 1 buffer" [get_full_name $pin] $arrival]
    }
  }
  puts [format "clock skew: latest register %.1f ps, %d delay buffers" $latest $inserted]
}

# transitions that the routed wires broke, then hold repair on the routed wires; cells stay where they are,
# setup is kept. the parasitics are sign-off's own, so a small margin serves: at 20 ps the repair buffered
# over a thousand nets, and the rows about the top region's clock band could not place them near their
# drivers (168 misses after the round against 62 before, top-eco-26)
repair_design -slew_margin 5

# a small margin: sign-off's slack matched this session's within a few picoseconds, and every spare buffer
# crowds the full rows that the router must reach again
set eco_hold_margin 4
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 40 -skip_cell_moves -skip_placing_again -verbose

# endpoints that the repair left within 4 ps get a buffer in front of the pin each round, where setup allows
# it; sign-off read up to 2.6 ps less hold than this session after extraction, and an sram data pin or an input
# timed against the mean arrival takes several rounds, since it needs 50 to 100 ps. an endpoint whose worst
# hold path starts at an input port keeps 28 ps: this session's two corners put the mean arrival, which the
# input delays follow, later than sign-off's one corner does, and with its own extraction sign-off read up to
# 21 ps less (cell_in[122] into the cell bus first stage on top-046, reference register 20 ps earlier and
# -4.9 ps against +13.0 ps at FF, with the 16 ps that had served before)
set eco_input_margin 28
# the shift pass keeps the common margin at inputs: there the functional pass's floor is already in place, and
# three more cells on each cell bus input cost 20 ps of setup in the functional mode at sign-off
if {[string match *_shift.sdc $::env(SDC_FILE)]} {
  set eco_input_margin $eco_hold_margin
}
# sram pins keep 10 ps: the worst hold at sign-off, 3.2 ps at FF, was an sram write data pin (s-top-06)
set eco_macro_margin 10
proc hold_leftovers {} {
  for {set round 1} {$round <= 8} {incr round} {
    set count 0
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max [expr {max($::eco_hold_margin, $::eco_input_margin, $::eco_macro_margin)}]] {
      set start [get_full_name [get_property $end startpoint]]
      set margin [expr {[string first / $start] < 0 ? $::eco_input_margin : $::eco_hold_margin}]
      set end_pin [sta::sta_to_db_pin [$end pin]]
      if {$end_pin ne "NULL" && [dict exists $::tree_macro_pins [[[$end_pin getInst] getMaster] getName]]} {
        set margin [expr {max($margin, $::eco_macro_margin)}]
      }
      if {[$end slack] * 1e12 >= $margin} {
        continue
      }
      set pin [get_full_name [$end pin]]
      if {[get_property [get_pins $pin] slack_max] > 50} {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name hold_eco \
          -net_name hold_eco_net
        incr count
      }
    }
    puts "hold buffers at leftover endpoints, round $round: $count"
    if {!$count} {
      break
    }
  }
}
hold_leftovers

# buffers and inverters whose loads see over 56 ps are sized up two steps, which adds no cell and moves none
# far; the hold cells then get another round. a second repair_design here strung buffers behind the hold
# cells of the cell bus inputs and cost 18 ps of setup at sign-off
set drive_steps {
  BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
}
set upsized 0
set unread 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)(x\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind size flavor] ||
      [string match clk* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set steps [dict get $drive_steps $kind]
  set index [lsearch -exact $steps $size]
  if {$index < 0 || $index == [llength $steps] - 1} {
    continue
  }
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        if {[catch {get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max} slew]} {
          incr unread
          continue
        }
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  if {$worst > 56.0} {
    set target [lindex $steps [expr {min($index + 2, [llength $steps] - 1)}]]
    $inst swapMaster [[ord::get_db] findMaster ${kind}${target}_$flavor]
    incr upsized
  }
}
puts "eco drivers sized up: $upsized, loads not read: $unread"
hold_leftovers

# only new, resized and moved cells may move while legalizing. the repair's own placement of a new buffer can
# shift a neighbour by a site, and a neighbour locked there overlapped it (two cells in the shift pass of top-046)
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] ||
      [dict get $masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
detailed_placement

# a sized cell that found no room near its site takes back its old size and site: an inverter sized up in the
# full strip beside the srams was legalized 15 um away, which left the register that drives it at 90 ps
# (top-eco-47)
set eco_move_limit 12.0
set reverted {}
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    continue
  }
  lassign [dict get $masters $name] master_name old_x old_y
  lassign [$inst getLocation] x y
  if {abs($x - $old_x) + abs($y - $old_y) > [dbu $eco_move_limit]} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    $inst setOrient [dict get $orients $name]
    $inst setLocation $old_x $old_y
    $inst setPlacementStatus LOCKED
    lappend reverted $inst
  }
}
if {[llength $reverted]} {
  detailed_placement
}
foreach inst [concat $locked $reverted] {
  $inst setPlacementStatus PLACED
}
puts "eco cells: [expr {[llength $changed]}] new or resized, [llength $reverted] sized cells moved over\
  $eco_move_limit um and put back"

# wires of every net at a changed cell are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco nets: [dict size $nets] routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

filler_placement $filler_cells
global_connect
check_placement

set stage eco_hold
run_hook STAGE_HOOK
write_db $results/$::env(ECO_RESULT).odb
write_def $results/$::env(ECO_RESULT).def
write_verilog -remove_cells [concat $filler_cells TAPCELL*] $results/$::env(ECO_RESULT).v

# parasitics as sign-off reads them: the written DEF, extracted in a session of its own
set ::env(EXTRACT_DEF) $results/$::env(ECO_RESULT).def
set ::env(EXTRACT_SPEF) $results/$::env(ECO_RESULT).spef
exec {*}$::env(EXTRACT_STAGE) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $results/$::env(ECO_RESULT).spef
}
report_slack after
source flow/report_stage.tcl
