Partition sign-off, tenth whole run
===================================

The tenth whole sign-off of ``cbfc_link_group`` ran on lg-022 from commit
0eab0ed, the commit from which the top's whole run s-top-08 ran too. lg-022
is the partition with two repeaters on each cell bus lane (runs/034), 770
lane ports each way, and the lanes' hold margin of 4 ps. It ran at eight
jobs beside the project's own checks at six threads, took 1,336 s and was
recorded (``--record``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 596 s
   PASS  electrical   13 of 13 items passed, 599 s
   PASS  slack        36 of 36 items passed, 601 s
   PASS  ir           2 of 2 items passed, 940 s
   PASS  sdc          22 of 22 items passed, 1336 s
   figures: ... synth_cells=42439 die_area_um2=17440 core_area_um2=16872 cell_area_um2=9095.1 power_mw=41.708 period_ns=1.111 setup_slack_ns=0.091225 hold_slack_ns=0.008711
   SIGNOFF PASS cbfc_link_group: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +91.2 ps at SS, on a lane from ``cell_through_in[415]`` to its
output against the budgets, and +101.0 ps between registers. Hold is +8.7 ps
at FF on a scan input, and the lanes' own hold at FF reads +40.5 ps. The
drop is 0.379% VDD and 0.381% VSS against 0.6%, the power 41.71 mW (40.03 mW
in s09, with 770 more BUFx24), the port registers within 24.5 ps of their
mean against 55.6 ps, and the worst data transition 62.6 ps. The die stays
at 17,440 um2 against the locked 17,441 um2. Coverage is 100% of lines and
95.7% of branches, and the mutant scores are 26 of 30 and 19 of 20 with the
survivors of s09. The bench prints 4 credits short after a one-sided reset of
the receiving peer and none after the recovery of both blocks.

Nothing failed or was left unchecked beyond the checks that do not apply.
