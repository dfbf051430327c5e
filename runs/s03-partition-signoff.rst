Partition sign-off, third whole run
===================================

The third whole sign-off of ``cbfc_link_group`` ran on run lg-013 (routed
with port buffers and the clock-tree mark in every later stage). Slack,
clocks, electrical, sdc, constrained, exceptions, routing, drc, lvs, equiv,
rtl and power passed. It ended in SIGNOFF FAIL on two causes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 686 s
   FAIL  bench        13 of 14 items passed, 1625 s
           fail run/test=stale: BENCH FAIL, after: ERROR sequence_restart_turn cycle 3173:
           flag of link 41, whose second restart was out of turn is 0, expected 1
   FAIL  ir           0 of 2 items passed, 2073 s
           fail drop/VDD: 0.64057 % (at most 0.6), 4.48 mV at u_freed_even.u_macro (187.186, 15.024)
           fail drop/VSS: 0.75714 % (at most 0.6), 5.3 mV at u_freed_even.u_macro (187.186, 15.024)
   figures: bench_gcells_per_s=3.6004 synth_cells=40371 power_mw=39.465
            setup_slack_ns=0.083548 hold_slack_ns=0.010619

The bench failure is in the top's sequence check, which the partition's
bench runs through: a restart that follows a restart on the same link was
never held to the priority rotation, so a lost restart raised no flag. The
check was added to the RTL (commit 75d7476), and the same failure took the
coverage, mutants and gatesim checks with it, since each needs every run to
pass.

The drop peaks at the freed banks in the east end. The partition's M5 straps
(0.12 um wide, 5.4 um apart) and the ideal feed over the block pins leave the
macros' corner 0.04 to 0.16 points over the partition's share of 0.6%. Wider
straps over the bank ends, or a closer pitch there, are the fix. It was not
made in this session, so ``ir`` stays open.

=========================  ==========  ==========
figure                     run 1       run 3
=========================  ==========  ==========
setup slack, func SS       -162 ps     +83.5 ps
hold slack                 +10.4 ps    +10.6 ps
static drop VDD / VSS      not run     0.64 / 0.76%
checks passed              19          22
=========================  ==========  ==========
