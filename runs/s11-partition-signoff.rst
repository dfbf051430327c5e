Partition sign-off, eleventh whole run
======================================

The eleventh whole sign-off of ``cbfc_link_group`` ran on lg-023 from commit
32ba3e2, the mended RTL of runs/036 with its bench, at eight jobs beside CI,
took 1,095 s and was recorded (``--record``). It says SIGNOFF FAIL: 28 checks
pass and gate-level simulation fails.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 642 s
   PASS  slack        36 of 36 items passed, 250 s
   PASS  ir           2 of 2 items passed, 905 s
   PASS  coverage     3 of 3 items passed, 747 s
   FAIL  gatesim      4 of 24 items passed, 976 s
   PASS  mutants      2 of 2 items passed, 1095 s
   SIGNOFF FAIL cbfc_link_group (not signed off): 28 passed; failed: gatesim

Setup is +80.2 ps at SS and hold +10.7 ps at FF. The drop is 0.379% VDD and
0.381% VSS against 0.6%, the power 41.83 mW. Coverage is 100% of lines and
95.8% of branches, and the mutant scores are 26 of 30 and 19 of 20.

The failing netlist runs all miss on the numbers of pair (8, 7) of group 0,
for example ``header kind 1 link 8 priority 7 value 3 seq 8623, expected ...
seq 1``. A netlist starts from random flops, and the block put out a restart
of (8, 7) with value 0 two cycles after power-up, before its reset had acted.
The bench's model learnt the pair's number from it, so it expected its later
fields to count from 0, while the pair's freed word held 8622. The RTL runs
start from known state and do not show this. The bench now drops the fields
and grants of its history and forgets the numbers learnt when the reset of its
bring-up has acted (commit 5abfbae). Rebuilt by hand on the synthesized
partition, the runs workload, core_reset then short_reset, and limits then
pass from seeds 1 and 2, except limits from seed 2, which misses
``grant_round_robin`` once (group 0, priority 0 granted link 0, expected 5),
a miss not yet explained. The whole run has not been repeated.
