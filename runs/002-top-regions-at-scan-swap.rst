Top regions lost at the scan swap
=================================

The first top placement put the port, distribution and cell bus registers in
regions of the channels and the top's own logic in the west region. The
timing report then showed paths of thirty and more buffers between
neighbouring modules (``u_axi`` to the AXI read data port: -209 ps on a
flip-flop that sits beside its pin), with 81,467 cells after placement for
18,862 after synthesis.

The DEF showed why: only the 153 clock gates were still members of a region.
The scan swap rebuilds each register as a new instance of its scan twin, and
the new instance had no region, so every register was placed freely while
the logic around it was not.

The swap now carries the region over to the new register. The record that
follows (003) shows what the next run found.

====================  =============  =============
Figure                before         after
====================  =============  =============
registers in regions  0 of 7,952     7,952
WNS (ps)              -1,315         -638 (sign-off view)
cells after placement 81,467         24,019
====================  =============  =============
