Top scan chains and cell bus
============================

Scan chains
-----------

The top's own chains ran in bands from west to east, so chain 18 ended in the
east channel, 400 um from its port (005). They are now cut by region: the
chains of one clock share its registers in stripes from south to north, in
the order of their ports, and each chain runs east along the lower half of
its stripe and back west along the upper half. The floorplan places the
ports of chains 16 to 19 on the west edge at the height of their stripes
(``scan_port_heights``). The partitions' chains keep their ports, which lie
beside the middle channel. After placement (top-010) the top's own chains
meet the functional budgets with room to spare:

.. code-block:: text

   u_axi.araddr_port[4]$_DFF_P_/SI     2159.26  1690.47  468.79 (MET)    from scan_in[19]
   scan_out[19] (output)                523.00   200.82  322.18 (MET)
   scan_out[16] (output)                523.00   148.91  374.09 (MET)

The partitions' chains still miss in the functional mode, by up to 369 ps
into ``u_group1/scan_in[3]`` and 60 ps out of ``scan_out[4]``, because a port
on the west edge is up to 400 um from the partition's pins and the partition
adds about 480 ps of its own to the first register. These paths carry data
only in the shift mode, whose constraints time them at 10 ns, so the
functional constraints need an exception for the scan ports (see the
integration notes).

Cell bus
--------

Each bit now leaves its first stage register through a BUFx12f at the east
edge of the west region and is repeated once by a BUFx12f in the column
channel, at the height of its load in the east channel. Both spans carry a
non-default rule of double width on M6 (``cell_bus``) and are kept out of
repair. The first version took the second stage's D pin as the load, which
for the valid bit is a reset gate in the east channel, and sent that bit
west and back (-191.6 ps); the bus is now found from the first stage's
registers. The reset registers that serve the east and middle channels
joined those channels' regions at the same time.

The bus does not meet the 70 ps limit. In the routed top (top-014), timed at
SS with the grade's derates on extracted wires:

.. code-block:: text

   bus: 1539 span loads, median 251.2 ps, 90% 345.0 ps, worst 616.3 ps at bus_repeater277560/A, 1539 over 70 ps
   column to second stage: worst 493.4 median 235.0; first stage to column: worst 616.3 median 264.5

Only 50% of the bus wire lies on M6 (176 mm of 351 mm), and 30% on M4 and
9% on M2, where the spans run along the channels and through the west
region at single width. Holding the bus nets to M6 and M7 by the router's own
layer range (top-012) left 70,510 violations, 50,401 of them shorts, in the
east channel, whose 11.7 um cannot take 769 bits coming down from M6 to
their registers. Even a clean span of 200 um of double-width M6 behind a
BUFx12f comes to about 65 ps by hand, so the plan's single repeater per
partition has no margin. The remedy needs a floorplan of the bus itself: the
second stage's registers and the ``cell_in`` and ``cell_out`` pins in bit
order at the height of their M6 track, or repeater sites kept inside each
partition with the abstract opening them (006).

======================  ============  ============  ============  ============
Figure                  top-008       top-010       top-013       top-014
======================  ============  ============  ============  ============
setup WNS, placed (ps)  -214.2        -368.8        -159.8        -199.1
WNS without scan ports  +62.7         +78.1         -12.6         +47.4
bus slew, worst (ps)    1164 (est.)   not routed    485.2         616.3
bus slew, median (ps)   not measured  not routed    246.9         251.2
======================  ============  ============  ============  ============

The figures of top-008 and top-010 are placement estimates with ideal clocks.
That of top-013 comes from the flow's session, which applies both corners'
derates, and that of top-014 from a session at SS alone on the extracted
wires, with the scan ports set aside as the exception would.
