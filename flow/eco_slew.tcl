source flow/common.tcl
set ::clock_tree_built 1
read_stage $results/$::env(ECO_SOURCE).odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
run_hook NET_LAYERS_HOOK
set corners $::env(CORNERS)
foreach corner $corners {
  read_spef -corner $corner $results/$::env(ECO_SOURCE).spef
}
set block [ord::get_db_block]

# parasitics as sign-off reads them: the written DEF, extracted in a session of its own
proc extract_written {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec {*}$::env(EXTRACT_STAGE) flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the hold rounds place their cells where the rows have room, which can leave a weak driver on a long wire;
# on the routed and extracted layout, each driver of a load over the limit less 4 ps is sized up two steps,
# registers too, since a buffer beside a register in the full rows of the top region was placed up to 20 um
# away (top-eco-28), and a strong driver gets a repeater halfway to its loads. the rerouted nets can leave
# new misses, so there are up to three rounds. clock buffers keep their sizes: sizing up the west trunk moved
# the launch clock of output ports and cost 5.9 ps of hold there (top-eco-30)
set slew_limit 66.0
set eco_move_limit 12.0
set drive_steps {
  BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
}

proc size_up {inst} {
  if {![regexp {^(BUF|INV)(x\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind size flavor]} {
    return 0
  }
  set steps [dict get $::drive_steps $kind]
  set index [lsearch -exact $steps $size]
  if {$index < 0 || $index == [llength $steps] - 1} {
    return 0
  }
  set target [lindex $steps [expr {min($index + 2, [llength $steps] - 1)}]]
  $inst swapMaster [[ord::get_db] findMaster ${kind}${target}_$flavor]
  return 1
}

set tried [dict create]

# the box of a net's driver and loads, by their cells' origins
proc net_box {driver loads} {
  lassign [$driver getLocation] x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach load $loads {
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [list $x_min $y_min $x_max $y_max]
}
set repeater_sites [dict create]
proc instance_name {inst} {
  if {[catch {get_full_name $inst} name]} {
    set name [$inst getName]
  }
  return $name
}
for {set round 1} {$round <= 5} {incr round} {
  set slow_nets {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $slew_limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      dict set slow_nets [$net getName] $net
    }
  }
  # a net is tried twice at most
  set given_up [dict keys [dict filter $tried script {name tries} {expr {$tries >= 2 && [dict exists $slow_nets $name]}}]]
  foreach name $given_up {
    dict unset slow_nets $name
  }
  if {![dict size $slow_nets]} {
    puts "eco slew, round $round: no net over $slew_limit ps that was tried less than twice; [llength $given_up] left: [lrange $given_up 0 9]"
    break
  }

  remove_fillers
  set masters [dict create]
  set orients [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set orients [$inst getName] [$inst getOrient]
  }
  global_route -start_incremental

  set sized 0
  set buffered 0
  set left {}
  foreach net [dict values $slow_nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    set rule [$net getNonDefaultRule]
    if {$driver eq "" || [$driver isDoNotTouch] || ($rule ne "NULL" && [$rule getName] eq "cell_bus")} {
      lappend left [$net getName]
      continue
    }
    set master_name [[$driver getMaster] getName]

    # a strong driver is slow at its loads only through the wire's own resistance: a repeater halves it
    # a net still slow after its driver was sized up is long, and takes a repeater halfway. a register that
    # found no room for a larger size drives a buffer beside it instead: its slow nets ran 20 um to an
    # inverter, and the strong repeater halfway found no site within the move limit in four rounds (top-eco-47).
    set tries [expr {[dict exists $tried [$net getName]] ? [dict get $tried [$net getName]] : 0}]
    dict set tried [$net getName] [expr {$tries + 1}]
    set register [string match SDF* $master_name]
    if {($tries && !$register) || ([regexp {^BUF(x\w+?)_} $master_name -> size] && $size in {x12 x12f x16f x24})} {
      set x 0
      set y 0
      foreach load $loads {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      lassign [$driver getLocation] driver_x driver_y
      set middle [list [expr {($driver_x + $x / [llength $loads]) / 2}] [expr {($driver_y + $y / [llength $loads]) / 2}]]
      set repeater [insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [lmap value $middle {microns $value}] -buffer_name slew_eco -net_name slew_eco_net]
      dict set repeater_sites [instance_name $repeater] [list {*}$middle [net_box $driver $loads]]
      incr buffered
      continue
    }
    if {!$tries && [size_up $driver]} {
      incr sized
      continue
    }
    # a register of the low threshold takes its twin of the lowest threshold first, which has the same footprint
    # and so stays where it is: in the full strip beside the srams a larger size was legalized 23 to 26 um away
    # (top-eco-49). the swap does not count as a try
    if {[regexp {^(SDF[HL]x[1-4])_ASAP7_75t_L$} $master_name -> cell]} {
      set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
      if {$twin ne "NULL"} {
        $driver swapMaster $twin
        dict set tried [$net getName] $tries
        incr sized
        continue
      }
    }
    if {!$tries && [regexp {^(SDF[HL])x([1-4])_(ASAP7_75t_\w+)$} $master_name -> kind size flavor] && $size < 4} {
      set stronger [[ord::get_db] findMaster ${kind}x[expr {min($size + 2, 4)}]_$flavor]
      if {$stronger ne "NULL"} {
        $driver swapMaster $stronger
        incr sized
        continue
      }
    }

    # a logic gate that cannot be sized drives its wire through a buffer beside it
    lassign [$driver getLocation] driver_x driver_y
    set repeater [insert_buffer -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [list [microns $driver_x] [microns $driver_y]] -buffer_name slew_eco -net_name slew_eco_net]
    dict set repeater_sites [instance_name $repeater] [list $driver_x $driver_y [net_box $driver $loads]]
    incr buffered
  }
  puts "eco slew, round $round: [dict size $slow_nets] nets over $slew_limit ps, $sized drivers sized up, $buffered repeaters,\
    [llength $left] left: [lrange $left 0 9]"

  # only new, resized and moved cells may move while legalizing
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

  # a sized cell that found no room near its site takes back its old size and site, and its net gets a
  # repeater in the next round. registers sized up in the full strip beside the srams were legalized 20 to
  # 50 um away, which slowed their own nets and took their clock pins to 58 ps (top-eco-39). a repeater
  # that found no room near its site is taken out again, since one 40 to 58 um away made its net slower, unless
  # it stands within 2 um of the box of its driver and loads, from where it still takes the wire off the driver:
  # in the full strip, buffers beside registers found their nearest sites 23 to 27 um away and were taken out
  # (top-eco-49), and one that landed 24 um away but between its register and loads was kept (top-eco-51)
  set reverted {}
  set removed {}
  foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      if {[dict exists $repeater_sites $name]} {
        lassign [dict get $repeater_sites $name] site_x site_y box
        lassign $box x_min y_min x_max y_max
        lassign [$inst getLocation] x y
        set grow [dbu 2]
        set inside [expr {$x >= $x_min - $grow && $x <= $x_max + $grow && $y >= $y_min - $grow && $y <= $y_max + $grow}]
        if {abs($x - $site_x) + abs($y - $site_y) > [dbu $eco_move_limit] && !$inside} {
          puts [format "eco slew, round %d: %s legalized %.1f um from its site, at %.1f %.1f outside %s, taken out" \
            $round $name [microns [expr {abs($x - $site_x) + abs($y - $site_y)}]] [microns $x] [microns $y] \
            [lmap value $box {microns $value}]]
          lappend removed $inst
        }
      }
      continue
    }
    lassign [dict get $masters $name] master_name old_x old_y
    lassign [$inst getLocation] x y
    set moved [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$moved > [dbu 2]} {
      puts "eco slew, round $round: $name moved [format %.1f [microns $moved]] um"
    }
    if {$moved > [dbu $eco_move_limit]} {
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      $inst setOrient [dict get $orients $name]
      $inst setLocation $old_x $old_y
      $inst setPlacementStatus LOCKED
      lappend reverted $inst
    }
  }
  set restored_nets {}
  if {[llength $removed]} {
    foreach inst $removed {
      lappend restored_nets [[[$inst findITerm A] getNet] getName]
    }
    remove_buffers [get_cells [lmap inst $removed {$inst getName}]]
    set kept {}
    foreach inst $changed {
      if {$inst ni $removed} {
        lappend kept $inst
      }
    }
    set changed $kept
  }
  if {[llength $reverted]} {
    detailed_placement
  }
  puts "eco slew, round $round: [llength $reverted] sized cells moved over $eco_move_limit um and were put back,\
    [llength $removed] repeaters taken out"
  foreach inst [concat $locked $reverted] {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $restored_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco slew, round $round: [llength $changed] cells changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_slew_drc.rpt -verbose 1

  filler_placement $filler_cells
  global_connect
  check_placement

  write_def $results/$::env(ECO_RESULT).def
  extract_written $results/$::env(ECO_RESULT).def $results/$::env(ECO_RESULT).spef
}

set stage eco_slew
run_hook STAGE_HOOK
write_db $results/$::env(ECO_RESULT).odb
write_def $results/$::env(ECO_RESULT).def
write_verilog -remove_cells [concat $filler_cells TAPCELL*] $results/$::env(ECO_RESULT).v
extract_written $results/$::env(ECO_RESULT).def $results/$::env(ECO_RESULT).spef
source flow/report_stage.tcl
