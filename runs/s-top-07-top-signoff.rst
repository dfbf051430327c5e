Top sign-off, sixth recorded whole run
======================================

The sixth recorded whole sign-off of ``cbfc_top`` ran on top-042 and its routed
ECO top-eco-31, with the partition's lg-019 (signed off in s09), all from
commit 2cc3b62, the commit of s09. It ran at eight jobs, took 3,905 s and was
recorded (``--record``). All 30 checks that apply passed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1439 s
           drop/VDD 0.819 % (at most 1.4), 5.73 mV at clkbuf_leaf_1_clknet_west_cells_2 (56.97, 77.49)
           drop/VSS 0.71329 % (at most 1.4), 4.99 mV at u_limit_high.u_ram (46.916, 30.624)
   PASS  mutants      2 of 2 items passed, 3751 s
   PASS  clocks       13 of 13 items passed, 3888 s
           port_skew/func/SS/core_clk 0.037904 ns (at most 0.05555), ... 0 of 2150 port registers over
   PASS  electrical   13 of 13 items passed
           slew/func/SS 0 pins over; worst bus_repeater252640/A 0.06693 ns (at most 0.07)
   PASS  slack        36 of 36 items passed
           setup/func/SS 0.044043 ns, u_stats_low_flush.word_upper[0]$_DFF_P_/QN to u_stats_low_flush.sum_upper[54]$_DFF_P_/D
           hold/func/FF 0.004385 ns, g_group[1].u_event_counters.g_link[14].row_count[22]$_DFF_P_/QN to ...row_count[4]$_DFF_P_/SI
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cbfc_top: 30 passed; not applicable: frozen, antenna, faults, record

What changed since s-top-06: the flow reads sign-off's own parasitics
(runs/023), the routed ECO has a last pass for slow loads, the route stage
repairs transitions with a 20 ps margin, the tracks beside the cell bus lanes
are closed to other nets, the partition pins are balanced by their registers'
arrival (runs/024), the partition's model is derated per corner in the top's
constraints (runs/026), and the top holds the partitions' reset for at least
8 cycles (runs/027). The die is 469.152 x 213.840 um (100,324 um2, under the
locked 100,416 um2), 0.432 um narrower than top-037, since the synthesized top
is 30 cells smaller and the west region is sized from its cells.

==========================  ==========  ==========
figure                      s-top-06    s-top-07
==========================  ==========  ==========
checks passed               28          30
transition, pins over (SS)  8           0
worst transition (SS)       79.9 ps     66.9 ps
setup slack, SS (ps)        +65.4       +44.0
hold slack, FF (ps)         +3.2        +4.4
port skew, SS (ps)          46.4        37.9
clock slew, TT (ps)         not noted   22.1
drop, VDD / VSS             0.78/0.72%  0.82/0.71%
power (mW)                  196.9       196.9
cells at synthesis          21,006      20,976
==========================  ==========  ==========

Setup at SS is +44.0 ps, on the statistics flush adder, 21 ps less than in
s-top-06; the flow reads the same paths with sign-off's parasitics now. The
worst hold is +4.4 ps at FF on a scan path between two event counters, in
the shift and the functional modes alike. The worst transition is 66.9 ps at a
cell bus repeater. Coverage is 99.86% of lines and 97.15% of branches, and the
mutant scores are 29 of 30 and 19 of 20, with the survivors of s-top-06.

The project's own checks on the same layouts: flat timing at SS (setup
+44.0 ps, hold +15.1 ps) and FF (setup +231.9 ps, hold +4.4 ps) passes; the
clock tree script passes at each level and across the hierarchy (88.2 ps of
skew, insertion up to 578.7 ps); the clock trunk is 98.8% on M6-M7 and 97.6%
on M5-M6 in the partition; the SLVT share is 1.2%; scan shift passes through 4
and 20 chains; the four-state run passes. Two of them fail and stand in the
pending list: the lane coupling check (536 lane loads over 70 ps with the
coupling counted twice, runs/025) and the model against flat timing (1.3 ps
against 1.0 ps at the partition's inputs at SS, runs/026).
