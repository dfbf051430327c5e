Top sign-off, ninth recorded whole run
======================================

The ninth recorded whole sign-off of ``cbfc_top`` ran on top-051 and its
routed ECO top-eco-46, with the partition's lg-024 (signed off in s14), from
commit b63290f. It differs from the commit of s14 only in the text of the
Specification, the design review and the run records. It ran at eight jobs
beside a CI run of four cores, took 1,937 s and was recorded (``--record``).
All 30 checks that apply passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 438 s
   PASS  bench        15 of 15 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 1329 s
   PASS  clocks       13 of 13 items passed, 1936 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cbfc_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s-top-09 (top-eco-38, lg-023)
     - s-top-10 (top-eco-46, lg-024)
   * - Setup slack, SS
     - +15.1 ps, statistics flush carry
     - +84.0 ps, ``cell_in[304]`` into the first cell bus stage
   * - Hold slack, FF
     - +4.4 ps, scan path
     - +4.5 ps, scan path ``s_credit_out[71]`` to ``s_credit_out[91]``
   * - Worst data transition
     - 65.2 ps
     - 65.6 ps
   * - Worst register clock transition, TT
     - not recorded
     - 21.4 ps
   * - Port registers off the mean, SS
     - 30.3 ps
     - 31.9 ps, none over 55.6 ps
   * - Static drop, VDD / VSS
     - 0.792% / 0.710%
     - 0.643% / 0.684%
   * - Power
     - 203.9 mW
     - 202.6 mW
   * - Lines / branches covered
     - 99.86% / 97.23%
     - 99.86% / 96.88%
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Data grants per ns, ``workload`` / ``loaded``
     - 3.5145 / none
     - 3.5554 / 3.5516

The surviving mutants are the bank clear's end condition (survivor 12) and
the reset of the picker's idle counts (survivor 97), both among the seven that
run record 038 argued equivalent at the top's ports. The command noted that it
did not try them for equivalence, since its synthesis step was killed
(``yosys exited with -9``), so neither is proved.

Not checked here: ``make signoff`` as one command, and a clean clone rebuilt
with the release bars.
