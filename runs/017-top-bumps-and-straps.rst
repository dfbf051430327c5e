Top bumps and straps
====================

The drop of top-019 that runs/016 gives (3.24% on VDD, 2.56% on VSS) was
read by the drop check alone in a build folder that held no sign-off report
of the partition, so the four partitions were counted at 0 mW instead of
38.9 mW each. Their current enters the top's grid at their M5 pins, so that
figure understated the drop. Every figure below counts them.

The bump model was also too coarse. Each bump fed its M9 straps at one point
of strap width at the pad's centre row, while a 16 um pad touches each strap
under it over 16 um. The source lists now hold a point for every strap width
along the pad (commit 47fce20). With that model, top-020 read 2.28% on VDD
and 2.54% on VSS. The drop then lay in three places: the M9 strap under each
bump, which took the bump's whole current on 1.6 um of width; the die's edges,
up to 50 um from the nearest bump of one rail; and the column of cell bus
launch buffers below the bottom SRAM, where the top's M5 straps at 5.4 um
carry the rails' current.

Trials
------

Each trial redrew the grid of the routed top-020 with the flow's own grid
commands at new settings (the unchanged settings reproduce its supply wiring
exactly) and ran the sign-off's drop check alone, with the partitions' power.

==========================================================  =========  =========
grid and bumps                                              VDD        VSS
==========================================================  =========  =========
top-020: 1.6 um M8 and M9 at 12.96 um, bumps 50 um          2.278%     2.538%
M8 and M9 at 2.0 um                                         2.061%     2.287%
and M9 at a pitch of 6.48 um                                1.729%     1.911%
M8 and M9 at 1.92 um, M9 at 6.48 um, bumps 50 um, centred   1.791%     1.464%
the same with bumps 40 um, centred                          1.370%     1.486%
and the top's M5 straps at 2.7 um                           1.371%     1.368%
==========================================================  =========  =========

Fix
---

The flow now draws M8 and M9 at 1.92 um, under the layers' 2.0 um maximum
width, M9 at half the pitch of M8 so that each pad lands on two or three
straps of its net, and the top's M5 straps at 2.7 um as in the partition. The
bumps are 16 um pads on a 40 um grid for each rail, with VSS offset by half a
pitch both ways and the array centred on the die: 60 VDD and 55 VSS bumps,
against 36 of each before. The last trial passes the 1.4% share:

.. code-block:: text

   PASS  ir  2 of 2 items passed, 1070 s
   pass drop/VDD: 1.3711 % (at most 1.4), 9.6 mV at u_group3 (357.132, 157.68)
   pass drop/VSS: 1.3681 % (at most 1.4), 9.58 mV at u_group1 (357.132, 56.16)

The worst points are now the partitions' pins in the middle of each
partition, where the M8 straps leave room for the partition's clock band, at
9.6 mV against a share of 9.8 mV. The margin is small. The layout built with
these settings is recorded in runs.csv and judged by the next whole run; the
trials were not routed again, and their DRC was not run.

Layout
------

top-021 and top-eco-07 rebuilt top-020 and top-eco-06 from the committed
files; their DEF is identical. top-022 is the top built with the new grid.
Its supply wiring is identical to that of the last trial. After routing it
read WNS +56.9 ps, but hold -143.6 ps (against -27.2 ps in top-020): the
repair at global route found no room in the rows for the 100 ps or so that
the AXI inputs need, since they are timed against the mean arrival of their
registers with early launch and late capture. The hold repair on the routed
database now adds a buffer in front of each leftover endpoint in up to eight
rounds instead of three; the eighth found none left (top-eco-08):

=============================  ==========  ==========
figure                         top-eco-07  top-eco-08
=============================  ==========  ==========
WNS, SS, functional (ps)       +31.0       +57.0
hold, FF, functional (ps)      +1.8        +1.9
hold, FF, shift (ps)           +2.0        +2.0
router violations              0           0
cell area (um2)                80,470      80,368
=============================  ==========  ==========

Via stacks
----------

The second whole run (s-top-03) found 767 M6 markers of the rule on M6's
width across its direction (at most 640 nm) and 42 V7 enclosure markers, all
in the stacks from the M5 straps to M8. Each stack was as tall as the M8 strap
that it reaches, 20 or 21 cuts at a pitch of 0.078 um, so its M6 pad was
1.5 um tall, and its V7 array was one cut longer than the M7 pad below it. The
stacks now take at most eight cuts along the strap (0.6 um), in both grids.
That triples the stacks' resistance, and the drop check alone, on the same
trial layout as above, then read more. Pairs of 0.6 um M8 straps in place of
one 1.92 um strap, with a stack of eight cuts on each, did worse:

===================================================  =========  =========
stacks from M5 to M8                                 VDD        VSS
===================================================  =========  =========
20 cuts, one 1.92 um M8 strap (M6 pads too tall)     1.371%     1.368%
8 cuts, one 1.92 um M8 strap                         1.640%     1.644%
8 cuts on each of two 0.6 um M8 straps               1.710%     1.887%
===================================================  =========  =========

The flow keeps one 1.92 um strap and eight cuts. Its worst points are the
partitions' pins in the middle of each partition (11.5 mV), so the top's
share of the drop is missed by about 0.24 points until the partitions are
fed by more stacks, for example from M8 straps that the partition's own
floorplan leaves room for beside its clock band. Splitting the stacks into
single cuts would leave M6 pads under that layer's minimum area.
