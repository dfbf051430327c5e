Top clock taps by kind of sink
==============================

The top's tree spread over 345 ps after the tree was built (top-016), and
the insertion target of 595 ps was broken by the partitions, whose
registers lie 230 to 280 ps behind their clock pins (lg-014). The arrivals at
SS with placement parasitics, by region and by gating, showed where the
spread came from:

=====================  =========  ==========  ==========
sinks (top-016)        count      min (ps)    max (ps)
=====================  =========  ==========  ==========
partition clock pins   4          301         329
west, free registers   1469       446.1       453.2
west, gated registers  4956       506.1       646.4
east, gated registers  768        499.8       574.6
middle channel         357        579.0       584.8
south channel          448        573.6       579.3
north channel          160        535.1       538.5
=====================  =========  ==========  ==========

The partitions hung on the middle channel's tap below a tree of three levels
built for 357 registers, so their pins were reached late and unevenly. In
the west region the trees behind the cell bus gates (64 registers each,
spread over the region) reached their registers up to 100 ps after those
behind the statistics gates with 9 registers.

Trial
-----

A trial (top-017) gave each kind of sink its own tap: the partitions two
direct taps with no tree, placed between each pair of clock pins; the cell
bus gates, the statistics flag gates and the other gates taps of their own
with chains of different length; and a pass after the tree that puts a BUFx4
in front of every gate whose registers are reached before 475 ps, in up to
four rounds (57 and then 12 gates took one). The settings and the code of the
trial were:

.. code-block:: diff

   diff --git a/flow/cbfc_top_settings.tcl b/flow/cbfc_top_settings.tcl
   index 0fdba23..3535fb2 100644
   --- a/flow/cbfc_top_settings.tcl
   +++ b/flow/cbfc_top_settings.tcl
   @@ -48,14 +48,37 @@ set clock_root_buffer BUFx16f_ASAP7_75t_L
    set clock_max_skew 60
    set clock_max_slew 30
    set clock_root_path {58.0 106.92 156.0 106.92 254.0 106.92}
   -# the taps' chains carry extra buffers where a region's tree is shallower than the partitions' own
   +# a tap per region and per kind of sink: the partitions' pins are driven directly, well ahead of the top's
   +# registers, since the partitions' own trees take 230 to 280 ps; gates with shallow trees start later, and
   +# the chains carry extra buffers where a tap's tree is shallow
    set clock_taps {
   -  west {141.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92}
   +  west {141.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92 28.0 106.92}
   +  west_gates {141.0 106.92 28.0 106.92}
   +  flag_gates {141.0 106.92 28.0 106.92 28.0 106.92}
   +  cell_gates {141.0 106.92}
      east {355.0 106.92 456.0 106.92 456.0 106.92 456.0 106.92}
   +  east_ungated {355.0 106.92 456.0 106.92 456.0 106.92 456.0 106.92 456.0 106.92 456.0 106.92 456.0 106.92 456.0 106.92 456.0 106.92}
      south {254.0 5.4 254.0 5.4 254.0 5.4 254.0 5.4 254.0 5.4 254.0 5.4 254.0 5.4}
      north {254.0 208.4 254.0 208.4 254.0 208.4 254.0 208.4 254.0 208.4 254.0 208.4 254.0 208.4 254.0 208.4}
   -  middle {254.0 106.92}
   +  middle {254.0 106.92 254.0 106.92 254.0 106.92 254.0 106.92 254.0 106.92}
   +  partitions_west {254.0 106.92 254.0 106.92}
   +  partitions_east {254.0 106.92 254.0 106.92}
    }
   +set clock_tap_sinks {
   +  partitions_west {u_group[02]} *
   +  partitions_east {u_group[13]} *
   +  east u_cell_stage2.* ICG*
   +  east_ungated u_cell_stage2.* *
   +  east_ungated u_reset.*east* *
   +  cell_gates u_cell_stage1.* ICG*
   +  flag_gates *u_flag_gate* ICG*
   +  west_gates * ICG*
   +}
   +set clock_direct_taps {partitions_west partitions_east}
   +# gates whose registers are reached before this get delay buffers
   +set clock_balance_floor 475
   +set clock_balance_rounds 4
   +set clock_delay_buffer BUFx4_ASAP7_75t_L
    set tree_macro_pins {fakeram_256x64 {clk}}
    set clock_macro_buffer BUFx12f_ASAP7_75t_L
    set hold_margin 12

.. code-block:: diff

   diff --git a/flow/cts.tcl b/flow/cts.tcl
   index e3a58cf..7279004 100644
   --- a/flow/cts.tcl
   +++ b/flow/cts.tcl
   @@ -49,9 +49,38 @@ if {[info exists clock_root_path]} {
        lappend clock_nets [[dict get $tap_nets $region] getName]
      }
      foreach iterm $sinks {
   -    set region [[$iterm getInst] getRegion]
   -    set region [expr {$region eq "NULL" ? "middle" : [$region getName]}]
   -    $iterm connect [dict get $tap_nets $region]
   +    set inst [$iterm getInst]
   +    set region [$inst getRegion]
   +    set tap [expr {$region eq "NULL" ? "middle" : [$region getName]}]
   +    if {[info exists clock_tap_sinks]} {
   +      foreach {name instances masters} $clock_tap_sinks {
   +        if {[string match $instances [$inst getName]] && [string match $masters [[$inst getMaster] getName]]} {
   +          set tap $name
   +          break
   +        }
   +      }
   +    }
   +    $iterm connect [dict get $tap_nets $tap]
   +  }
   +
   +  # a direct tap drives its few sinks without a tree, from the middle of their pins
   +  if {[info exists clock_direct_taps]} {
   +    foreach tap $clock_direct_taps {
   +      set net [dict get $tap_nets $tap]
   +      set clock_nets [lsearch -all -inline -not -exact $clock_nets [$net getName]]
   +      set xs {}
   +      set ys {}
   +      foreach iterm [$net getITerms] {
   +        if {[$iterm isOutputSignal]} {
   +          set driver [$iterm getInst]
   +        } else {
   +          set box [$iterm getBBox]
   +          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
   +          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
   +        }
   +      }
   +      $driver setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
   +    }
      }
      foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
   @@ -257,6 +286,57 @@ foreach {iterm old_net} $detached {
      $buffer setPlacementStatus PLACED
      puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: clock from [$parent getName] beside [$nearest getName]"
    }
   +# gates whose registers the clock reaches early get delay buffers at their clock input, a few picoseconds a
   +# round, so that shallow gated trees meet the deep ones and the free branches within the skew target
   +proc latest_behind {gate} {
   +  set latest ""
   +  set nets [list [[$gate findITerm GCLK] getNet]]
   +  while {[llength $nets]} {
   +    set nets [lassign $nets net]
   +    foreach iterm [$net getITerms] {
   +      if {[$iterm isOutputSignal]} {
   +        continue
   +      }
   +      set inst [$iterm getInst]
   +      if {[string match BUF* [[$inst getMaster] getName]]} {
   +        lappend nets [[$inst findITerm Y] getNet]
   +        continue
   +      }
   +      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
   +      set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] rise max]
   +      if {$path ne "NULL"} {
   +        set arrival [sta::time_sta_ui [$path arrival]]
   +        if {$latest eq "" || $arrival > $latest} {
   +          set latest $arrival
   +        }
   +      }
   +    }
   +  }
   +  return $latest
   +}
   +
   +if {[info exists clock_balance_floor]} {
   +  set gates [lsearch -all -inline -glob -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] ICG*]
   +  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
   +    estimate_parasitics -placement
   +    set delayed 0
   +    foreach gate $gates {
   +      set inst [lindex $gate 0]
   +      set latest [latest_behind $inst]
   +      if {$latest ne "" && $latest < $clock_balance_floor} {
   +        lassign [$inst getLocation] x y
   +        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
   +          -location [list [microns $x] [microns $y]] -buffer_name clkdelay -net_name clkdelay_net
   +        incr delayed
   +      }
   +    }
   +    puts "clock balance, round $round: $delayed gates delayed"
   +    if {!$delayed} {
   +      break
   +    }
   +  }
   +}
   +
    global_connect
    join_regions
    detailed_placement

Result
------

After the tree the top's registers lay between 480.7 and 567.9 ps and the
partitions' pins at 270 ps. Routed, the top's own registers spread over
107.0 ps (434.9 to 541.9 ps) by the project's clock tree script, against 345
ps before. But the flow's hold repair after the tree met 5,657 endpoints
short by up to 104 ps, mostly scan hops between differently gated groups in
the statistics and cell bus slices, and inputs timed against the mean
arrival, whose early reference and late capture differ by about 20% of the
latency under the grade's derates. It ran out of room in the rows
and left -99.2 ps. The hold repair on the routed database then
added 3,740 buffers (margin 10 ps) or 1,181 (margin 4 ps), and in both cases
the router stopped with 266 and 703 violations that it could no longer
reduce, so no parasitics could be extracted.

=============================  ==========  ==========
figure                         top-016     top-017
=============================  ==========  ==========
WNS after route, SS (ps)       +23.6       +90.9
hold after route (ps)          -19.7       -99.2
top registers, spread (ps)     352.7 (a)   107.0
insertion, top level (ps)      616.1 (a)   541.9
hold ECO                       routes      does not route
=============================  ==========  ==========

(a) the stage report's figure, which counts the partitions' clock pins.

The top was therefore built again with the tree of top-016 (top-018, the same
layout), and the trial is not in the flow. Taps by kind of sink need room for
the hold buffers that the closer clocks of different gated groups call for,
so the top's rows and channels must grow before this tree can be used.
