Clock skew across the hierarchy
===============================

On top-eco-23 with lg-018 the clock tree script read 129.6 ps of skew across
the hierarchy against 100 ps: the partitions' registers arrived from 441.3 ps
and the top's up to 570.9 ps. Each level alone passed.

Cause
-----

Flat timing of that layout placed the top's 8,165 registers between 490 and
571 ps and the partitions' 33,036 between 441 and 540 ps, in two groups about
30 ps apart: the partitions on one leaf buffer of the middle tap
(``u_group0``, ``u_group2``) came earlier than those on the other. The top's
balance step delayed every group of its own registers to the mean of the
middle tap's registers, but left the partition clock pins out, so the
partitions' registers followed their pins by their own insertion (169 to
240 ps in the slow view) from wherever the tree builder had put the pins.
The plan's budget, which gave the pins and the top's registers one window,
could not meet 100 ps (design review, T1).

Fix
---

The balance step now takes each leaf net of the partition pins as a group.
Its arrival is the pins' mean arrival plus the mean of the shortest and
longest insertion that the partition's slow view gives (``min_clock_tree_path``
and ``max_clock_tree_path``, 168.9 and 240.3 ps), and buffers go ahead of its
leaf buffer until that arrival is within half a step (15 ps) of the top's
register mean less 25 ps. The lead covers the derate that flat timing gives
the partition's own tree and the view leaves out, and the router's timer,
which reads the top's tree about 15 ps later against the partitions than
sign-off's does.

The first version aimed at the top's mean itself (top-039). With sign-off's
parasitics (runs/023), which read the long trunk runs slower, flat timing of
its ECO (top-eco-25) put the top's registers at 523 to 599 ps and the
partitions' at 541 to 614 ps: 91 ps of skew, but 614 ps of insertion against
595 ps. The lead of 25 ps and one buffer fewer ahead of the row counters'
gates, whose registers were the top's latest, brought both within the limits.

The router's log of top-042::

  clock balance: cbfc_link_group inserts 168.89 to 240.31 ps behind its clock pin
  clock balance, partitions, round 1: clknet_leaf_0_clknet_middle_0 474.6 ps against the top's mean 545.4 ps less 25.0 ps
  clock balance, partitions, round 1: clknet_leaf_1_clknet_middle_0 503.8 ps against the top's mean 545.4 ps less 25.0 ps
  clock balance, partitions, round 3: clknet_leaf_0_clknet_middle_0 529.9 ps against the top's mean 545.3 ps less 25.0 ps
  clock balance, partitions, round 3: clknet_leaf_1_clknet_middle_0 532.2 ps against the top's mean 545.3 ps less 25.0 ps

Result
------

The clock tree script on top-eco-31 with lg-019, whose parasitics are
sign-off's own::

  clock tree: flat core_clk, 41209 registers, insertion 490.6 to 578.7 ps, skew 88.2 ps
  clock tree: flat axi_clk, 156 registers, insertion 510.2 to 513.7 ps, skew 3.6 ps
  clock tree: PASS
  clock tree: cbfc_top core_clk, 8173 registers, insertion 490.6 to 578.7 ps, skew 88.2 ps
  clock tree: cbfc_link_group core_clk, 8259 registers, insertion 212.6 to 279.8 ps, skew 67.1 ps

===============================  ==========================  ==========================
figure                           top-eco-23, lg-018          top-eco-31, lg-019
===============================  ==========================  ==========================
skew across the hierarchy        129.6 ps                    88.2 ps
latest register                  570.9 ps                    578.7 ps
partitions' registers            from 441.3 ps               inside the top's range
top's own skew                   81.1 ps                     88.2 ps
partition's own skew             65.9 ps                     67.1 ps
===============================  ==========================  ==========================

The partitions' registers now lie inside the range of the top's, so the skew
across the hierarchy is the top's own, 88.2 ps, over the aim of 85 ps that
would leave room for a later ECO. The top's own spread comes from its balance
step, which leaves each group up to one step (30 ps) short of its target, and
from the trees behind the row counters' gates. The first figures are on the
flow's own parasitics and the second on sign-off's, which read the long trunk
runs slower, so the two columns differ in that as well.

Not checked here: hold across the hierarchy at FF is in the flat timing run of
the same layouts; the partition pins were not moved later than the top's
mean less the lead.
