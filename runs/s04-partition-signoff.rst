Partition sign-off, fourth whole run
====================================

The fourth whole sign-off of ``cbfc_link_group`` ran on the same layout as
s03 (run lg-013), with the top's turn check of repeated restarts in the RTL
(commit 75d7476) and the bench of commit 1396b6a. It was recorded with
``--record`` into ``runs/signoff.csv``. 25 checks passed, among them bench,
coverage, gatesim, slack, clocks, electrical, routing, drc, lvs, equiv, rtl
and power. Two failed.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2225 s
           fail drop/VDD: 0.64057 % (at most 0.6), 4.48 mV at u_freed_even.u_macro (187.186, 15.024)
           fail drop/VSS: 0.75714 % (at most 0.6), 5.3 mV at u_freed_even.u_macro (187.186, 15.024)
   FAIL  mutants      0 of 2 items passed, 2234 s
           fail all: 40 % (at least 85), 12 of 30 caught (0 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)
   SIGNOFF FAIL cbfc_link_group (not signed off): 25 passed; failed: mutants, ir

The drop is unchanged from s03 (see there). The surviving mutants show where
the bench looks too little. Several change which pair a grant decrements
(``grant_pair`` bits inverted or stuck in ``write_grant`` and ``grant_hit``),
the request table's add and grant data, and eligibility. The bench's limits
are large enough that the credits-left field of most grants saturates at
255, so a grant on the wrong pair shows only much later, if ever. Runs with
limits of a few credits per pair, checked grant by grant, are the next
change. Others touch the limit clock gates' enables, the idle time of credit
cells and the bank clear's last address, which no run distinguishes yet. The
list is in ``build/signoff/cbfc_link_group/mutants/mutants.csv`` of the run.

=========================  ==========  ==========
figure                     s03         s04
=========================  ==========  ==========
checks passed              22          25
bench runs passed          13 of 14    14 of 14
mutants caught, all        not run     12 of 30
mutants caught, control    not run     13 of 20
=========================  ==========  ==========
