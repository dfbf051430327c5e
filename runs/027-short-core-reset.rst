Short core reset
================

The run ``+test=short_reset`` pulses ``core_rst_n`` low for one cycle, 0 to
15 cycles after a grant of pair (13, 0). Once it joined the run lists of both
levels (commit 18c60fb), the partition's bench failed on the second pulse::

   cycle 1033: one-cycle core reset 1 cycles after a grant
   ERROR reset_idle cycle 1042: s_credit_out 000000000000000000000000000000000000000000000000 n_grant e8c5000000000000 in reset or clear
   %Error: cbfc_tb.sv:643: Assertion failed in cbfc_tb.outputs_idle_in_reset: 'assert' failed.

The grant ``e8c5`` is pair (13, 0) of group 0 with 197 credits left, at
``n_grant`` 8 cycles after the pulse, when the outputs must already be idle.

Cause
-----

The partition registers its ``core_rst_n`` pin and passes it through a reset
tree of three more edges to its units. Its outputs and ``clear_done`` follow
the pin register at once, and the units three edges later. A pulse of one
cycle has left the pin register before it reaches the picker, so a pick made
in those cycles is granted with no reset on either side of it, and leaves
while the banks are being cleared. A long reset holds the pin register until
the units are in reset, so none of the twelve other runs saw it.

Fix
---

The top's reset tree holds its middle branch, which drives the partition pins
and the group logic, low until 8 cycles after a reset began (commit 950880f,
``cbfc_top_reset``). A reset of 8 cycles or more passes unchanged, and the
west and east branches (control logic and cell bus) are not held. The
partition's RTL is unchanged, so the signed-off partition layout still
stands. The rule is stated in *Madtom-CBFC Interface*, section Core reset.

Result
------

Function runs of the sign-off command (``--only
lock,design,bench,coverage,mutants,gatesim,equiv``, four jobs). The
partition's final netlist is lg-018, copied from the current layouts.

==========================================  ===============  ===============
figure                                      18c60fb          950880f
==========================================  ===============  ===============
short_reset, partition bench                fail             pass
short_reset, top bench                      fail             pass
other twelve runs, both levels              pass             pass
partition coverage, lines / branches        \-               100% / 95.7%
partition mutants, all / control            \-               26/30, 19/20
partition gate-level runs (synth, lg-018)   \-               26 of 26 pass
partition equivalence (lg-018 to synth)     \-               pass
top coverage, lines / branches              \-               99.9% / 97.2%
top mutants, all / control                  \-               29/30, 19/20
top gate-level runs, synthesized netlist    \-               13 of 13 pass
top cells at synthesis (registers)          \-               20,984 (8,169)
four-state reset run (``make xcheck``)      \-               pass
==========================================  ===============  ===============

A four-state simulation of the top from commit 950880f, with core resets of
1, 2, 3, 8 and 20 cycles after ready had risen, gave ``s_ready`` high at the
259th rising edge after the first edge that sampled ``core_rst_n`` high, for
every width.

The top's gate-level runs on its final netlist and its equivalence could not
run, because no top layout has been built from commit 950880f, so both checks
end in an error for the missing ``6_eco.def``. The top's timing with the 8
added flops is not checked here. The top's mutant run could not try its
survivors for equivalence, because its proof step was killed for memory.
The design check fails on the run count (13 against at most 12), which
stands in the pending list.
