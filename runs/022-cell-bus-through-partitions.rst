Cell bus through the partitions
===============================

The top's electrical check failed on 1,874 pins at SS in s-top-05. Most of
them were the cell bus loads (worst 490 ps), whose spans crossed a whole
192 um partition on single-width M6, which no wire or buffer of the kit can
drive under 70 ps (runs/015). Under them lay two smaller classes that the
pending row had counted as the bus: 93 SRAM write data pins tied low by one
shared tie cell (249 ps), and some fifty nets 1 to 45 ps over the limit.

Change
------

Each partition now repeats the bits that cross it (commit 48e27f9). It has
385 lanes, ``cell_through_in`` to ``cell_through_out``, each through one
BUFx24 fixed at the middle of the partition, with M5 pins under the lane. The
lanes avoid the clock band and the stacks of the M8 straps and lie 0.142 um
apart on average. At the top, each bit is launched by a BUFx24 in a strip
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
