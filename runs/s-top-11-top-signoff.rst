Top sign-off, tenth recorded whole run
======================================

The tenth recorded whole sign-off of ``cbfc_top`` ran on top-055 and its
routed ECO top-eco-51 (run record 041), with the partition's lg-024 (signed
off again in s15), from commit 9b84786, the commit of s15. It ran at eight
jobs after s15, beside the last of the project's checks, took 2,378 s and was
recorded (``--record``). All 30 checks that apply passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 445 s
   PASS  slack        36 of 36 items passed, 447 s
   PASS  gatesim      24 of 24 items passed, 1247 s
   PASS  clocks       13 of 13 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 2290 s
   PASS  mutants      2 of 2 items passed, 2378 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cbfc_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s-top-10 (top-eco-46, lg-024)
     - s-top-11 (top-eco-51, lg-024)
   * - Setup slack, SS
     - +84.0 ps, ``cell_in[304]`` into the first cell bus stage
     - +59.3 ps, ``cell_in_valid`` into a first-stage clock gate's enable
   * - Hold slack, FF
     - +4.5 ps, scan path ``s_credit_out[71]`` to ``s_credit_out[91]``
     - +4.4 ps, scan path between two event counters' flag counts
   * - Worst data transition, SS
     - 65.6 ps
     - 69.1 ps, at ``u_south_ports.s_credit_out[188]``'s register input
   * - Worst register clock transition, TT
     - 21.4 ps
     - 21.5 ps
   * - Port registers off the mean, SS
     - 31.9 ps, none over 55.6 ps
     - 26.9 ps, none over 55.6 ps
   * - Static drop, VDD / VSS
     - 0.643% / 0.684%
     - 0.643% / 0.685%
   * - Power
     - 202.6 mW
     - 202.7 mW
   * - Lines / branches covered
     - 99.86% / 96.88%
     - 99.86% / 96.88%
   * - Mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Data grants per ns, ``workload`` / ``loaded``
     - 3.5554 / 3.5516
     - 3.5554 / 3.5516

The electrical check reads the data limit of 70 ps; it passed on top-eco-46
with eight clock pins over the 45 ps limit on clock paths, which run record
041 found and removed. On top-eco-51 no clock pin is over 45 ps at any corner
in either mode (run record 041's timing sessions: 43.2 ps at SS at worst).

The worst data transition, 69.1 ps, is 0.9 ps inside the limit. It lies on
one of the 94 um nets from a buffer in the middle channel to a south port
register that the slew pass left between 66 and 70 ps after two tries, whose
repeater found a site only 17.8 um away, in the east channel; the flow read the
same 69.1 ps.

The surviving mutants are those of s-top-10: the bank clear's end condition
(survivor 12) and the reset of the picker's idle counts (survivor 97), both
among the seven that run record 038 argued equivalent at the top's ports and
neither proved.

Not checked here: ``make signoff`` as one command, and a clean clone rebuilt
with the release bars.
