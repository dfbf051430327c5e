Partition sign-off, fifteenth whole run
=======================================

The fifteenth whole sign-off of ``cbfc_link_group`` ran on lg-024 from commit
9b84786, which changed the top's clock tree and routed ECO (run record 041).
The partition's layout is lg-024 rebuilt by that commit, the same bytes as
the layout of s14. It ran at eight jobs beside a CI run of four cores and the
project's checks, took 1,905 s and was recorded (``--record``). It says
SIGNOFF PASS with 29 checks.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 391 s
   PASS  electrical   13 of 13 items passed, 861 s
   PASS  slack        36 of 36 items passed, 866 s
   PASS  gatesim      24 of 24 items passed, 1091 s
   PASS  mutants      2 of 2 items passed, 1246 s
   PASS  clocks       10 of 10 items passed, 1903 s
   SIGNOFF PASS cbfc_link_group: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal those of s14: setup +82.9 ps at SS, hold +10.2 ps at FF,
static drop 0.380% at worst, power 41.51 mW, 41,140 cells at synthesis, lines
and branches 100% / 95.0%, mutants 26 of 30 and 19 of 20, data grants 3.5554
and 3.5516 per ns. The five surviving mutants are those of s14.
