Partition sign-off, ninth whole run
===================================

The ninth whole sign-off of ``cbfc_link_group`` ran on lg-019 from commit
2cc3b62, the commit from which the top's whole run s-top-07 ran too. lg-019
is lg-018 with its parasitics extracted from the DEF at the final stage
(runs/023); its layout stream is unchanged (sha256 a7da3744...). The run
list holds twelve runs, among them the joined cases ``core_reset`` then
``short_reset`` and ``restart`` then ``rx_reset`` (runs/027, runs/028). It ran
at four jobs, took 3,244 s and was recorded (``--record``).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1786 s
   PASS  coverage     3 of 3 items passed, 2120 s
   PASS  ir           2 of 2 items passed, 2320 s
   PASS  drc          3 of 3 items passed, 2936 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=40687 die_area_um2=17440 ... power_mw=40.025 period_ns=1.111 setup_slack_ns=0.086889 hold_slack_ns=0.009275
   SIGNOFF PASS cbfc_link_group: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against s08 two checks more pass: ``rebuilt``, on the committed pin order and
clock trunk report, and ``goals``, the die area of 17,440 um2 against the
locked 17,441 um2. Setup (+86.9 ps at SS) and hold (+9.3 ps at FF) are those
of s08, since the layout is the same. The drop is 0.379% VDD and 0.381% VSS,
the power 40.03 mW, the port registers within 18.2 ps of their mean against
55.6 ps, and the worst data transition 55.3 ps. Coverage is 100% of lines and
95.7% of branches, and the mutant scores are 26 of 30 and 19 of 20 with the
survivors of s08. The bench prints 4 credits short after a one-sided reset of
the receiving peer and none after the recovery of both blocks.

Nothing failed or was left unchecked beyond the checks that do not apply.
