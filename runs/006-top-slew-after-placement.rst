Top slew after placement
========================

The placed top (top-008) still breaks the 70 ps transition limit at 1,078
pins of 405 nets, after two rounds of electrical repair. The second round
was taken back because the rows near the nets had no free sites for its
buffers. Most misses are small:

=====================  =====
over the limit by      pins
=====================  =====
under 30 ps            1,000
30 to 100 ps           75
over 100 ps            3
=====================  =====

The three large ones are cell bus bits into the second stage, where no
repeater was placed in the column channel:

.. code-block:: text

   u_cell_stage2.g_slice[7].data[53]$_DFF_P_/D   70.00 1164.47 -1094.47 (VIOLATED)
   u_cell_stage2.g_slice[7].data[3]$_DFF_P_/D    70.00 1161.66 -1091.66 (VIOLATED)
   u_cell_stage2.g_slice[9].data[3]$_DFF_P_/D    70.00 1106.54 -1036.54 (VIOLATED)

The plan repeats the cell bus once, in the column channel, on the ground
that one partition width (about 140 um) of M6 stays within the slew limit.
The partition placed at 54% is 191.4 um wide, so each span from the column
channel is about 200 um. On M6 (11.9 ohm and 0.176 fF per um) that is 2.4 kilohm
and 35 fF, an Elmore delay near 50 ps behind a strong buffer and a far-end
transition above 70 ps, so one repeater per span is not enough even on M6.
The placement estimates use the platform's mean signal layer, which is about
three times as resistive as M6, and so ask for more repeaters still.

Nothing was changed for this yet. The choices are a taller and narrower
partition (the 2.2:1 outline of the plan sets the width), a wider M6 rule
for the bus, or repeater sites kept free inside each partition on the bus
path, with the abstract opening those sites. Until one is chosen the top's
electrical figures after placement are estimates that routing will change.
