Surviving mutants of s12 and s-top-09
=====================================

The mutant check of s12 left five survivors at the partition and that of
s-top-09 three at the top. Each was planted by hand in a scratch copy of the
RTL, in the exact form of sign-off's mutated netlist, and run through all
twelve bench runs with the RTL's assertions off, as sign-off runs them.

=========================================================  ===============================
survivor                                                    outcome
=========================================================  ===============================
partition: bank clear ``clear_address[0]`` stuck at 1       no difference at the top's ports
partition: bank clear end condition inverted                no difference at the top's ports
partition: odd returned bank's read enable stuck at 1       no difference
partition: reset term of pair 13's grant write stuck at 1   no difference
partition: ``grant_pair[3]`` stuck at 1 in pair 32's hit    no difference
top: group 1's bank clear done stuck at 1                   no difference at the top's ports
top: group 0's return-meets-restore term stuck at 0         killed by the new step
top: group 1's picker idle count reset stuck at 1           no difference
=========================================================  ===============================

The killed mutant writes a restore and a return of one pair into the
counter at once. The bench had a restore meet only a stale header, and only
in group 3. A new step of the run ``order`` (commit 0a85590), in every
group, loses one header of pair (14, 5), lets a resync restore its credit
and sends a newer header of the pair on the next edge, then checks the
counter through the credits of four grants. On the mutant it fails with
``ERROR grant_credits_left cycle 1995: credits left of pair 117 is 6,
expected 3``, and it passes on the design in the RTL run and in the four
netlist runs of the synthesized partition.

The other seven are argued equivalent where the bench can observe them,
not proved. The partition's bank clear ends about 75 cycles after the reset,
inside the top's own 256-cycle SRAM clear, while the ready outputs are low
and the top passes no traffic, so the three clear mutants differ only at the
partition's own ports. The odd bank's data is used only for a valid field on
an odd link, when it is read anyway. The grant write and the idle count
differ only in the first cycles of a reset that lasts at least 8. The grant
bit touches pair 32 alone, whose eligibility stays high one cycle longer
while its link is busy for 15 cycles. A bench of the partition alone would
be needed to kill the clear mutants. Broader forms of the last two (every
pair, idle counts never reset) were also tried: the first is caught by
``limits`` and ``pairs``, and the second survives, since an idle count
saturates at 255 a few cycles after the ready outputs rise.

On the head, sign-off's bench, coverage, gate-level and mutant checks
(``--only``) give the partition the scores of s12 (26 of 30, 19 of 20, with
the same five survivors, 24 of 24 netlist runs). At the top the
same checks pass with 29 of 30 mutants caught (28 in s-top-09) and 19 of 20
control mutants, coverage 99.86% of lines and 97.23% of branches, and 24 of
24 netlist runs. The survivors there are group 1's bank clear done stuck at
1 and group 1's picker idle count reset stuck at 1, as above.
