Top sign-off, fifth recorded whole run
======================================

The fifth recorded whole sign-off of ``cbfc_top`` ran on top-037 and
top-eco-23, with the partition's lg-018 (signed off in s08), all from commit
0cf738d: the cell bus through the partitions of runs/022, the lanes on the
top's tracks, the ports at their lanes' heights and the routed ECO that sizes
up slow drivers. It ran at eight jobs, took 3,853 s and was recorded
(``--record``). 28 checks passed; the only open check is electrical, on eight
pins that are not on the cell bus, which stands in ``signoff/pending``.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 779 s
           fail slew/func/SS: 8 pins over; worst load_slew267546/A 0.07986 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 782 s
           hold/func/FF 0.003223 ns (at least 0), u_stats_high_flush.sum_upper[1]$_DFF_P_/QN to u_stats_high.u_ram/wd_in[10]
   PASS  ir           2 of 2 items passed, 1616 s
           drop/VDD 0.77729 % (at most 1.4), 5.44 mV at clkbuf_leaf_3_u_cell_stage1__0005_ (60.102, 78.57)
           drop/VSS 0.719 % (at most 1.4), 5.03 mV at u_limit_high.u_ram (47.348, 30.624)
   PASS  mutants      2 of 2 items passed, 3373 s
   PASS  drc          3 of 3 items passed, 3460 s
   PASS  clocks       13 of 13 items passed, 3849 s
           port_skew/func/SS/core_clk 0.046427 ns (at most 0.05555), ... 0 of 2150 port registers over
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cbfc_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The cell bus, whose 1,540 or so loads failed in s-top-05, has no load over
the limit. The eight pins left are five at the outputs of two first-stage
scan flops (SDFHx1) and their loads, one behind a BUFx24 and two behind
BUFx16f drivers on long single-load nets. The port skew rose from 19.7 to
46.4 ps against 55.6 ps, on the second stage (``g_slice[3].data[58]``, 46 ps
before the mean): the margin is thin there. The worst hold is +3.2 ps at FF
on an SRAM write data pin. The mutant survivors are one over all modules
(12) and one in control logic (109).

==========================  ==========  ==========
figure                      s-top-05    s-top-06
==========================  ==========  ==========
checks passed               28          28
transition, pins over (SS)  1,873       8
worst transition (SS)       490 ps      79.9 ps
setup slack, SS (ps)        +105.2      +65.4
hold slack, FF (ps)         +0.6        +3.2
port skew, SS (ps)          19.7        46.4
clock skew, sign-off (ps)   47.6        76.6
clock latency (ps)          523.4       502.4
drop, VDD / VSS             0.84/1.10%  0.78/0.72%
power (mW)                  197.5       196.9
cells at synthesis          19,455      21,006
==========================  ==========  ==========

The project's own scripts on the same layouts: the clock tree script passes
at each level (top skew 81.1 ps and insertion 570.9 ps, partition 65.9 and
277.7 ps) and fails across the hierarchy (129.6 ps, pending row
``clock_tree``); flat timing passes at SS (setup +54.2 ps, hold +19.3 ps) and
FF (setup +244.6 ps, hold +1.9 ps); the clock trunk is 98.9% on M6-M7 at the
top and 97.6% on M5-M6 in the partition; the SLVT share is 1.2%; scan shift
passes through 4 and 20 chains; the four-state run passes.
