Partition sign-off, seventh whole run
=====================================

The seventh whole sign-off of ``cbfc_link_group`` ran on lg-015, the
partition rebuilt from an empty build folder with the stream writer of commit
67f14ea, which leaves time stamps out. It ran from commit 609bd0a at four
jobs, took 2,462 s and was recorded with ``--record``. Its figures equal those
of s06 in ``runs/signoff.csv``: the layout is the same as lg-014 (setup
+23.7 ps and hold +10.9 ps in the flow), and only the stream's digest is new,
which the top's levels check needs a passing run for.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 919 s
   PASS  ir           2 of 2 items passed, 1657 s
   PASS  drc          3 of 3 items passed, 2158 s
   PASS  mutants      2 of 2 items passed, 2462 s
   figures: ... synth_cells=40371 ... power_mw=38.945 period_ns=1.111 setup_slack_ns=0.034097 hold_slack_ns=0.010909
   SIGNOFF PASS cbfc_link_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant survivors are the four of s06 (7, 9, 19 and 29 over all modules,
91 in control logic).
