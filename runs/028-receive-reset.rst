Receive-side core reset
=======================

The run ``+test=rx_reset`` resets the core of the receiving peer of group 1 in
mid-traffic, once at least 4 credits are pending there. The peer then stays in
restart hold while the block confirms its restarts by registers, as given in
*Madtom-CBFC Integration Notes*, section Resets and bring-up. It shares a run
with the restart case (``+test=restart +then=rx_reset``).

First version
-------------

The first version (commit 91ccb7d) checked that, after the bring-up and a
drain, every counter of group 1 was back at its limit (``rx_reset_whole``) and
that each pair of group 1 was granted exactly its limit with the peers holding
their returns (``rx_reset_full_limit``). It failed at both levels. Group 1 was
4 credits short, exactly the credits pending at the peer when its core was
reset, and every other credit was accounted for (``credits_conserved``
passed). At commit 91ccb7d three pairs of limit 16 were granted 15, 15 and 14
cells. The same bench at commit 048bea6, after the partitions' reset was
stretched, loses one credit on each of four pairs::

   cycle 8919: 4 credits pending at the peer
   ERROR rx_reset_whole cycle 12765: counter of pair 131 after the bring-up is 15, expected 16
   ERROR rx_reset_whole cycle 12765: counter of pair 140 after the bring-up is 15, expected 16
   ERROR rx_reset_whole cycle 12765: counter of pair 149 after the bring-up is 15, expected 16
   ERROR rx_reset_whole cycle 12765: counter of pair 158 after the bring-up is 15, expected 16
   FIGURE rx_reset_credits_short 4
   ERROR rx_reset_full_limit cycle 13965: grants of pair 131 without returns is 15, expected 16

Cause
-----

The checks asserted an outcome that the specification rules out. Credits that
were pending at a side when its core was reset are lost to the peer's
counters, and no resync brings them back, because both words restart from the
same count (*Madtom-CBFC Specification*, section Restart). The block behaved
as specified. A one-sided reset cannot bring the pair back whole.

Fix
---

The run keeps the one-sided reset and its bring-up, and now checks the
specified loss. After the drain, each pair is short of its limit by exactly
the credits that were pending for it at the peer's reset, and every other pair
of every group is at its limit (``rx_reset_loss``). With the peers holding
their returns, each pair of group 1 is granted its limit less those credits,
and every other pair its limit (``rx_reset_loss_grants``, ``full_limit``).

The run then performs the recovery that brings the link back whole. Requests
and releases stop, and the block's core and the cores of the peers of all four
groups are reset together, because a core reset of the block resets every
group. Each side confirms the other's restarts, both leave restart hold, and
the limits are written at once. After a drain every counter is at its limit
(``rx_reset_whole``), and every pair is granted exactly its limit without
returns (``rx_reset_full_limit``, ``full_limit``). The RTL is unchanged. The
integration notes give both procedures and state the loss.

Result
------

Function runs of the sign-off command (``--only
lock,design,bench,coverage,mutants``, four jobs) at commit 76dd4e5, top level
(``so_fn_top``)::

   PASS  bench        15 of 15 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 1093 s

The run ``test=restart,then=rx_reset`` prints::

   cycle 8850: 4 credits pending at the peer
   FIGURE rx_reset_credits_short 4
   cycle 14473: core reset of the block and its peers
   cycle 15150: restart confirmation at both blocks
   FIGURE rx_reset_credits_short_after_recovery 0
   CHECK rx_reset_loss            513
   CHECK rx_reset_loss_grants     8
   CHECK rx_reset_whole           512
   CHECK rx_reset_full_limit      8
   BENCH PASS

=============================================  ===============  ===============
figure                                         91ccb7d          76dd4e5
=============================================  ===============  ===============
runs in each level's list                      13               12
top bench, runs passing                        rx_reset fails   12 of 12
partition bench, runs passing                  rx_reset fails   12 of 12
top bench, all runs together                   not recorded     21.9 s
partition bench, all runs together             not recorded     22.9 s
credits short after the one-sided reset        4 (check fails)  4 (as specified)
credits short after the reset of both blocks   not run          0
top coverage, lines / branches                 not run          99.9% / 97.2%
top mutants, all / control                     not run          29/30, 19/20
partition coverage, lines / branches           not run          100% / 95.7%
partition mutants, all / control               not run          26/30, 19/20
=============================================  ===============  ===============

The top's mutant survivors are 12 and 109, the same as in s-top-06. The
partition's run (``so_fn_lg``, same commit) passes its twelve bench runs with
the same two rx_reset figures (4 and 0), its coverage and its mutants::

   PASS  bench        15 of 15 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 518 s

The partition's survivors are 7, 9, 19, 29 and 91, the same as in s08.

The new checks were seen to fail on a bad input. A temporary copy of the
bench, built in the simulator outside the sign-off command, drops the peer's
buffered cells and held headers at the one-sided reset as well, and resets
only the peers in the recovery, with the block left running. The run ends in
BENCH FAIL::

   ERROR rx_reset_loss cycle 12765: credits short against those pending at the peer's reset is 12, expected 4
   ERROR rx_reset_loss_grants cycle 13965: grants of pair 131 without returns is 12, expected 15
   ERROR rx_reset_whole cycle 25375: counter of pair 131 after the recovery is 10, expected 16
   ERROR rx_reset_full_limit cycle 26575: grants of pair 131 without returns is 10, expected 16
   CHECK rx_reset_loss            513     FAILED 5
   CHECK rx_reset_loss_grants     8       FAILED 4
   CHECK rx_reset_whole           512     FAILED 16
   CHECK rx_reset_full_limit      8       FAILED 4

The committed bench is unchanged by that copy. The core_reset run, joined with
short_reset, passes with all 16 one-cycle resets of the second
case, and its ready time was checked 19 times in the top's run. Gate-level
runs, equivalence and the layouts were not run here, because neither the RTL
nor the flow changed.
