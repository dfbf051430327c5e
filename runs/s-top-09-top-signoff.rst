Top sign-off, eighth recorded whole run
=======================================

The eighth recorded whole sign-off of ``cbfc_top`` ran on top-046 and its
routed ECO top-eco-38, with the partition's lg-023 (signed off in s12), all
from commit c220e7c, the commit of s12. It ran at seven jobs beside a bench
task of four threads, took 2,117 s and was recorded (``--record``). All 30
checks that apply passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS 0.015143 ns, u_stats_high_flush.word_upper[0]$_DFF_P_/QN to u_stats_high_flush.sum_upper[54]$_DFF_P_/D
           hold/func/FF 0.00442 ns, u_stats_high_flush.count_delay1[0]$_DFF_P_/QN to ...count_delay1[2]$_DFF_P_/SI
   PASS  electrical   13 of 13 items passed
           slew/func/SS 0 pins over; worst load_slew247763/A 0.06517 ns (at most 0.07)
   PASS  ir           2 of 2 items passed, 1133 s
           drop/VDD 0.79243 % (at most 1.4), 5.55 mV at clkbuf_leaf_3_clknet_west_cells_2 (56.754, 77.49)
           drop/VSS 0.70986 % (at most 1.4), 4.97 mV at u_limit_high.u_ram (46.916, 30.624)
   PASS  gatesim      24 of 24 items passed, 1064 s
   PASS  clocks       13 of 13 items passed
           port_skew/func/SS/core_clk 0.030262 ns (at most 0.05555), 0 of 2150 port registers over
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  mutants      2 of 2 items passed, 2110 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cbfc_top: 30 passed; not applicable: frozen, antenna, faults, record

What changed since s-top-08: the three mends of runs/036 in both levels'
RTL, a new synthesis and layout of both (lg-023, top-046), and a routed ECO
that legalizes the cells it moves, keeps 28 ps of hold margin at the
partitions' inputs and puts balance buffers in front of early clock gates
(top-eco-38). The die is 469.152 x 213.840 um, 0.432 um narrower than
top-045, since the west region is sized from the synthesized top's cells.

==========================  ==========  ==========
figure                      s-top-08    s-top-09
==========================  ==========  ==========
checks passed               30          30
transition, pins over (SS)  0           0
worst transition (SS)       65.7 ps     65.2 ps
setup slack, SS (ps)        +52.2       +15.1
hold slack, FF (ps)         +4.5        +4.4
port skew, SS (ps)          24.9        30.3
clock slew, TT (ps)         24.7        23.7
drop, VDD / VSS             0.69/0.72%  0.79/0.71%
power (mW)                  203.5       203.9
cells at synthesis          20,959      20,970
gate-level runs passed      24 of 24    24 of 24
==========================  ==========  ==========

Setup at SS is +15.1 ps, on the carry of the statistics flush's upper sum
(s-top-08's worst path ran through the lanes into a second-stage clock gate).
Why the flush lost its margin in the new layout was not traced. The worst hold is +4.4 ps at FF on a scan path inside the same
flush, in both modes. Coverage is 99.86% of lines and 97.23% of branches, and
the mutant scores are 28 of 30 and 19 of 20. The survivors are the bank
clear's end condition stuck at 1 in group 1, the term of a return that meets
a restore stuck at 0 in the counters of group 0, and the reset of the
picker's idle counts stuck at 1 in group 1. They are open.

A run of the same layouts from commit 869d885 without ``--record``, before
the bench's round-robin fix, failed only gate-level simulation (22 of 24,
limits from seed 2 in both netlists, the miss of runs/s12), the record (the
setup figure moved by more than 2% of the period from s-top-08's) and the
levels check (the partition's report was that of s11).

The project's own checks on the same layouts (``make -k -j3 checks
NUM_THREADS=2``, run beside s12): flat timing at SS (setup +15.1 ps, hold
+17.5 ps) and FF (setup +242.1 ps, hold +1.6 ps) passes; the clock tree
script passes at each level (partition 56.9 ps of skew, top 94.0 ps) and
across the hierarchy (99.6 ps, insertion 473.5 to 573.0 ps); the trunk and
SLVT checks, the scan shift of all 24 chains and the four-state run pass.
``lane_coupling`` (4 loads over 70 ps, worst 86.5 ps, setup through the lanes
+47.7 ps) and ``model_vs_flat`` (486 of 504 inputs up to 1.2 ps) fail as
listed in ``signoff/pending``.
