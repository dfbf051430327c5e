Top sign-off, seventh recorded whole run
========================================

The seventh recorded whole sign-off of ``cbfc_top`` ran on top-045 and its
routed ECO top-eco-34, with the partition's lg-022 (signed off in s10), all
from commit 0eab0ed, the commit of s10. It ran at eight jobs, took 2,097 s
and was recorded (``--record``). All 30 checks that apply passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 153 s
           setup/func/SS 0.05221 ns, u_cell_stage1.valid_out$_SDFF_PP0_/QN to u_cell_stage2.g_slice[0].u_gate.u_icg/ENA
           hold/func/FF 0.004507 ns, g_group[3].u_event_counters.g_link[0].row_count[39]$_DFF_P_/QN to ...row_count[39]$_DFF_P_/SI
   PASS  electrical   13 of 13 items passed, 152 s
           slew/func/SS 0 pins over; worst _11521_/A 0.06572 ns (at most 0.07)
   PASS  ir           2 of 2 items passed, 892 s
           drop/VDD 0.69343 % (at most 1.4), 4.85 mV at clkbuf_0_u_cell_stage1__0011_ (57.51, 129.87)
           drop/VSS 0.71743 % (at most 1.4), 5.02 mV at u_limit_high.u_ram (47.348, 30.624)
   PASS  clocks       13 of 13 items passed, 1787 s
           port_skew/func/SS/core_clk 0.024941 ns (at most 0.05555), ... 0 of 2150 port registers over
   PASS  mutants      2 of 2 items passed, 2097 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cbfc_top: 30 passed; not applicable: frozen, antenna, faults, record

What changed since s-top-07: each partition repeats every cell bus lane
twice and the top joins the repeaters over it (runs/034), the spans after
the east partitions end on their lanes in a buffer at the east channel's
edge, and the routed slew ECO buffers the gates that it cannot size. The die
is 469.584 x 213.840 um (100,416 um2, the locked outline), 0.432 um wider
than top-042, since the west region is sized from the synthesized top's
cells.

==========================  ==========  ==========
figure                      s-top-07    s-top-08
==========================  ==========  ==========
checks passed               30          30
transition, pins over (SS)  0           0
worst transition (SS)       66.9 ps     65.7 ps
setup slack, SS (ps)        +44.0       +52.2
hold slack, FF (ps)         +4.4        +4.5
port skew, SS (ps)          37.9        24.9
clock slew, TT (ps)         22.1        24.7
drop, VDD / VSS             0.82/0.71%  0.69/0.72%
power (mW)                  196.9       203.5
cells at synthesis          20,976      20,959
==========================  ==========  ==========

Setup at SS is +52.2 ps, on the valid bit through the lanes into a second
stage clock gate, which now crosses four repeaters in the partitions. The
worst hold is +4.5 ps at FF on a scan path between two event counters, in
both modes. Coverage is 99.86% of lines and 97.15% of branches, and the
mutant scores are 29 of 30 and 19 of 20, with the survivors of s-top-07. The
power rose by 6.6 mW with 3,080 more lane repeaters in the partitions and 768 more receivers in the east channel.

The project's own checks on the same layouts (``make -k -j3 checks
NUM_THREADS=2``, run beside s10): flat timing at SS (setup +56.2 ps, hold
+20.4 ps) and FF (setup +230.8 ps, hold +4.5 ps) passes; the clock tree
script passes at each level (partition 61.8 ps of skew, top 78.9 ps) and
across the hierarchy (91.3 ps, insertion 481.5 to 572.8 ps); the clock trunk
is 98.9% on M6-M7 and 97.6% on M5-M6 in the partition; the SLVT share is
1.5%; scan shift passes through 4 and 20 chains; the four-state run passes.
Two of them fail and stand in the pending list: the lane coupling check (4
lane loads over 70 ps with the coupling counted twice, worst 87.1 ps,
runs/034) and the model against flat timing (up to 1.3 ps against 1.0 ps at
the partition's inputs at SS, runs/033).
