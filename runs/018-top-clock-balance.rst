Top clock balance
=================

Every whole run of the top failed the port-skew check: at every corner the
registers on port paths must lie within 5% of the period (55.6 ps) of the
mean clock arrival of the top's registers. s-top-03 read 160.6 ps at SS, with
``u_cell_stage2.valid_out`` 160 ps early and 512 of 2,150 port registers over.
The project's clock-tree script read a skew of 275.6 ps and an insertion
delay of 608.7 ps on the same kind of layout (limits 100 and 595 ps).

Cause
-----

The mean is taken over all 8,005 top registers on ``core_clk``, and 4,800 of
them lie behind the west region's clock gates. The tree builder balances each
tap's tree and each gate's tree only within itself, so nothing lines up the
gated trees with each other, with the ungated leaves or with the other taps.
Mid arrivals on a trial of the top (SS, FF, in ps):

======================================  ==========  ==========
group                                   SS          FF
======================================  ==========  ==========
mean of all registers                   462.4       283.7
east, ungated (``valid_out``, resets)   308 to 309  193
west, ungated (1,469 registers)         375 to 386  232 to 243
west, flag gates                        429 to 466  264 to 288
west, row gates                         458 to 489  281 to 302
cell bus first stage, 12 slices         485 to 558  298 to 342
cell bus second stage, 12 slices        435 to 501  267 to 306
south, north, middle channels           465 to 514  281 to 303
======================================  ==========  ==========

The gated trees of the west region add 50 to 180 ps to its tap. The cell bus
slices take three to six levels, since each slice's registers lie at both
ends of the die with the gate at mid-height. In the east channel, the tap's
two-level tree drives twelve gates and three ungated registers, which arrive
about 150 ps early.

Fix
---

- The west region's gates hang on taps of their own, branched off the west
  chain after its long leg: cell bus gates behind four buffers, row gates and
  the AXI gate behind three, flag gates behind seven. The ungated west chain
  grows from 4 to 12 buffers, east from 4 to 6, south from 7 to 10 and north
  from 8 to 11 (``clock_taps``, ``clock_tap_branches``, ``clock_tap_sinks``).
- After the tree, the registers behind each gate and on each ungated leaf
  (SRAMs included) form a group, and every group is delayed up to the mean
  arrival of the middle tap's registers, which the builder balances to the
  partitions' own. A BUFx4 goes in front of the gate or the leaf buffer, or in
  front of a copy of the leaf buffer that takes only the group's registers.
  A buffer is added only where one 30 ps step cannot carry the group past the
  target, so that no group ends later than the reference.

On the trial, routed and repaired, the sign-off command's ``clocks`` and
``slack`` checks alone (``--only``) read:

==========================================  ===================  ============
figure                                      before               trial
==========================================  ===================  ============
port skew, SS (sign-off)                    160.6 ps, 512 over   22.8 ps, 0
port skew, TT (sign-off)                    119.6 ps, 325 over   16.9 ps, 0
port skew, FF (sign-off)                    97.6 ps, 65 over     15.3 ps, 0
clock tree script: skew / insertion         275.6 / 608.7 ps     45.7 / 591.9
clock tree script, flat: skew / insertion   not run              89.7 / 591.9
setup / hold (sign-off)                     +56.2 / +0.7 ps      +93.7 / +1.7
hold after route (flow)                     -27.2 ps             -106.7 ps
==========================================  ===================  ============

The "before" column is s-top-03 for the sign-off figures and the trial's own
starting layout for the script's. The insertion delay keeps 3 ps of margin in
the project's script. The balance is set on placement estimates, and routing
moved groups by up to about 20 ps against each other. The hold repair after
the tree ran out of room in the rows on the AXI inputs, and the repair on the
routed database closed it with about 3,240 buffers in the functional pass.
The flow builds it together with the via stacks of runs/017 as top-025. The
tree builder's balance delayed 12 of 254 groups by 21 buffers in the first
round, and 6 more in two rounds after it. After routing, top-025 read WNS
+58.9 ps and hold -13.3 ps, and after the repair on the routed database
(top-eco-10) +58.5 ps and +2.0 ps in both modes, with no router violation.
