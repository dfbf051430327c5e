Partition sign-off, twelfth whole run
=====================================

The twelfth whole sign-off of ``cbfc_link_group`` ran on lg-023 from commit
c220e7c, which adds to the commit of s11 the bench's fix for its round-robin
pointer and the bring-up text of the Interface. It ran at eight jobs beside
the project checks, took 1,017 s and was recorded (``--record``). It says
SIGNOFF PASS with 29 checks.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 100 s
   PASS  slack        36 of 36 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 476 s
   PASS  bench        15 of 15 items passed, 548 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  gatesim      24 of 24 items passed, 831 s
   PASS  ir           2 of 2 items passed, 894 s
   PASS  mutants      2 of 2 items passed, 997 s
   SIGNOFF PASS cbfc_link_group: 29 passed; not applicable: frozen, antenna, levels, faults, record

The layout and every figure are those of s11: setup +80.2 ps at SS, hold
+10.7 ps at FF, power 41.83 mW, 40,930 cells at synthesis, coverage 100% of
lines and 95.8% of branches, mutants 26 of 30 and 19 of 20. The record wrote
the same 18 figures, so runs/signoff.csv did not change.

The netlist runs that failed in s11 pass. Once the bench's model forgot the
numbers it had learnt before its reset acted (commit 5abfbae), one netlist run
still failed, limits from seed 2, with ``grant_round_robin cycle 3394: group 0
priority 0 granted link 0, expected 5``. The bench skips its pick check for
two edges after a limit write, and it also skipped the move of its model's
round-robin pointer there. A grant to link 5 at edge 3354 fell in that window,
so the model still pointed before link 5 when the picker had moved past it.
The model now moves its pointer on every grant (commit ba72fa1), and the check
itself is unchanged. The 48 netlist runs of the four inits on the
synthesized partition then passed outside sign-off, and the old bench failed
only this one. Why the RTL run of limits puts no grant in such a window at a
later pick of that priority was not traced.

=============================  ==============  ==============
netlist runs, four inits each  s11             s12
=============================  ==============  ==============
passed                         4 of 24 items   24 of 24 items
=============================  ==============  ==============

Surviving mutants, in this run's draw: ``clear_address[0]`` stuck at 1 and the
bank clear's end condition inverted (``cbfc_lg_bank_clear.sv``), the odd
returned bank's read enable stuck at 1, the reset's term in a request table's
grant write stuck at 1, and a bit of the grant's pair number stuck at 1 in
the counters. They are open.
