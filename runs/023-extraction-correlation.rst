Parasitics of the flow against sign-off's
=========================================

Two single-load nets of the top read 48 and 53 ps of transition at their load
in the flow and 70.6 and 79.9 ps in sign-off (s-top-06, top-eco-23). Both are
long straight runs: ``load_slew267545`` drives a BUFx2 94 um away on one layer
and ``load_slew267278`` one 95 um away.

Cause
-----

Read in one session with the same netlist, libraries and constraints, the
flow's parasitics gave 53.1 ps at ``load_slew267546/A`` and sign-off's own
gave 79.9 ps, so the gap lies in the parasitics and not in the timer. Both
files have the same capacitance on the net (24.1 and 25.0 fF) and the same
resistance (1,379 and 1,386 ohm), but the router's extraction in the routing
session cuts the run at every routing cell, 31 resistors of about 48 ohm with
the capacitance spread along them, while sign-off's extraction of the DEF keeps
one resistor of 1,116 ohm from bend to bend with the capacitance at its two
ends. The far end of a long run then sees most of its coupling capacitance
behind the whole resistance.

Extracting the written DEF in a session of its own with OpenROAD's extractor
and the kit's via resistances (the router's extraction of the same DEF still
cut the run) gave a file equal to sign-off's ``SS.spef`` line for line, apart
from its date. The final stage and each pass of the routed ECO now write their
parasitics that way (``flow/extract.tcl``), so the repair, the stage reports,
the partition's timing views and the project's flat timing read what sign-off
reads.

Sample
------

Transition at the worst load of each net, the router's parasitics against
sign-off's, on top-eco-23. The first twelve are the top's signal nets of
highest resistance, the last two the failing nets.

=================================  ============  ============
net                                flow (ps)     sign-off (ps)
=================================  ============  ============
net266305                          79.0          79.1
u_axi._169_                        41.8          40.8
net271176                          52.8          51.0
net266285                          63.8          61.8
net266293                          68.5          68.6
net266301                          56.1          55.2
net269352                          26.8          25.9
net266310                          60.9          61.1
g_group[2].u_sequence_check._0147_ 27.4          26.9
net266289                          62.9          63.5
net269272                          27.0          26.0
net270574                          30.5          30.2
net267545                          53.1          79.9
net267278                          48.4          70.6
=================================  ============  ============

Over all 103,017 input pins of the top, 96,806 read within 2 ps, 2,605 read
more than 2 ps less in sign-off, 3,156 read 2 to 10 ps more, 448 read 10 to
20 ps more and two read over 20 ps more. Nets with bends and several loads
agree; the gap is on long straight runs. With the flow's parasitics 4 pins
were over 70 ps, with sign-off's 6.

What changed with it
--------------------

With sign-off's parasitics the routed ECO found more to repair. At a slew
margin of 20 ps its first pass buffered over a thousand nets, most of them in
the rows around the top region's clock band, where the legalizer found room
for the new cells only some distance from their drivers: that layout
(top-eco-26, on top-039) left 168 transition misses in the flow's own report against 62
before the ECO. The margin is now 5 ps, since it had covered the extraction gap,
and a last pass sizes up or buffers the drivers of loads still over 66 ps on
the routed and extracted layout.

Not checked here: per-layer resistance and capacitance, which agree by
construction since both extractions use the kit's rule file, and the
partition's parasitics against a partition sign-off run.
