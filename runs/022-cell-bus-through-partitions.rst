Cell bus through the partitions
===============================

The top's electrical check failed on 1,873 pins at SS in s-top-05. About
1,540 of them, counted by cell name in its report, were cell bus loads (worst
490 ps), whose spans crossed a whole 192 um partition on single-width M6,
which no wire or buffer of the kit can drive under 70 ps (runs/015). Under
them lay pins that the pending row had counted as the bus: 85 SRAM write data
pins tied low by one shared tie cell (249 ps), and about 245 others, mostly
repair buffers, hold cells and first-stage flops.

Change
------

Each partition now repeats the bits that cross it (commit 48e27f9). It has
385 lanes, ``cell_through_in`` to ``cell_through_out``, each through one
BUFx24 fixed at the middle of the partition, with M5 pins under the lane. The
lanes avoid the clock band and the stacks of the M8 straps; in the first
build they lay 0.142 um apart on average, with pins 0.384 um tall. At the top, each bit is launched by a BUFx24 in a strip
between the SRAMs and the partitions and taken on by a BUFx24 in the column
channel, all fixed on their lanes, so that every span is about 100 um. The
north row's spare lane carries a copy of the valid bit.

Runs
----

==========  ==========================================  =========  ======  ========
run         change                                      bus slew   misses  hold
                                                        (flow)     (flow)  (route)
==========  ==========================================  =========  ======  ========
top-028     before (lanes left to the router)           446.2 ps   1,824   -33.8 ps
top-029     lanes through the partitions                243.9 ps   1,146   -9.5 ps
top-030     launch buffers fixed on their lanes         stopped: no free site beside the SRAMs
top-031     a 3.78 um strip east of the SRAMs           263.1 ps   1,207   -2.5 ps
top-032     no double spacing on the lanes              52.0 ps    214     -99.8 ps
top-033     region widened by the strip, spare lane     53.3 ps    142     -1.4 ps
top-034     own tie cells, root stubs of the trunk      51.1 ps    23      -21.4 ps
==========  ==========================================  =========  ======  ========

- top-029: the legalizer moved the launch buffers up to 20 um off their
  lanes in the crowded region, and their spans detoured through the middle
  channel on M4 and M7.
- top-031: the lanes were routed as drawn, but the bus rule of double spacing
  took two tracks a lane, and 819 gcell edges overflowed at the partitions'
  pins, where the detours began again.
- top-032: with default spacing the bus met the limit, but the strip had
  taken room from the region, and hold repair found no rows near the AXI
  inputs (-103.5 ps).
- top-033: the region was widened by the strip (3.888 um), which moved the
  partitions and clock taps east by the same amount. The quick sign-off check
  of electrical then showed the two smaller classes alone (140 pins at SS).
- top-034: each constant input of an SRAM got a tie cell of its own beside
  its pin, and each long branch of the clock trunk a first buffer beside the
  root, which had driven four 100 um branches itself (78 to 95 ps at their
  ends). The routed hold repair also repairs transitions, before and after
  its hold cells.

The partition was built as lg-016 with the lanes' input nets kept from
repair, which left 385 through paths 24 ps short of hold, since such a path
takes the clock's early and late latency as its window. In lg-017 the input
nets are free, and hold repair filled them (+9.3 ps in the flow).

Lanes on tracks
---------------

A quick run of the command's electrical and slack checks on top-eco-15 read
140 pins over the limit at SS. 93 were the SRAM write data pins of the shared
tie cell, fixed in top-034. Of the cell bus loads only two failed (79.7 and
79.0 ps), both from the north-east partition into the second stage. Their
lanes had been laid by the router on adjacent M6 tracks, with a neighbour on
each side over 98 um (23.7 fF of coupling against about 13 fF on a spaced
lane). The pins now cover one top track in each row and the lanes take every
other track (commit 71ff245, partition lg-018), and the spans from the west
partitions to the column repeaters are kept from repair as the others are.

The first stage then sat far from its launch buffers, since ``cell_in`` was
placed by the pin placer, and its long nets and input hold cells cost setup
(-17.7 ps on a cell bus input in the quick run on top-eco-17). The ports now
sit at the heights of their lanes (commit 0cf738d). Two more findings came
from the quick runs:

- A second ``repair_design`` after hold repair in the routed ECO strung up
  to five buffers behind the hold cells of the cell bus inputs. It was
  replaced by sizing up buffers and inverters whose loads see over 56 ps.
  Sizing up scan flops as well raised the clock transition to 47.6 ps in
  the flow (top-eco-20, stopped).
- Taking one buffer from each west clock branch, to offset the root stubs,
  made the first stage's clock gates 12 ps late for their enable
  (``cell_in_valid``) at SS (top-eco-22). The buffers are back. A repeater
  halfway along every long single-load net (top-eco-24) added 574 cells and
  313 misses, and was taken back.

======================================  =============  ==============
figure                                  s-top-05       top-eco-23
======================================  =============  ==============
electrical, pins over 70 ps at SS       1,873          8
worst transition at SS                  490 ps         79.9 ps
cell bus loads over 70 ps               about 1,540    0
setup, SS (sign-off)                    +105.2 ps      +65.4 ps
hold, FF (sign-off)                     +0.6 ps        +3.2 ps
bus transition in the flow, worst       446.2 ps       45.0 ps
======================================  =============  ==============

The s-top-05 column is that run's report. The top-eco-23 column comes from
``signoff run --only electrical,slack`` before the whole run. The remaining
eight pins are five at the outputs of two first-stage SDFHx1 flops and their
loads, one behind a BUFx24 already at the largest size, and two single loads
behind BUFx16f drivers, which the flow reads at 48 and 53 ps and sign-off at
70.6 and 79.9 ps.
