Launch strip room for the routed ECO
====================================

The mended idle count changed the partition's picker, so both levels were
laid out again from synthesis. The partition (lg-024) closed as before. The
top took a new synthesis, because it reads the partition's timing views, and
the pin placer moved 213 of the partition's pins, so its placement differed
from top-046 throughout.

Cause
-----

The strip between the SRAM column and the partitions holds the cell bus
launch buffers, the first cell bus stage's registers and their hold buffers.
After the route of top-047 it was 77% full (2,758 of 3,583 um of row length,
launch buffers 1,247 um, hold buffers 492 um). The functional hold pass of
the routed ECO put 596 buffers at leftover endpoints, and 168 cells found no
site within 12 rows and were placed up to 30.6 um away, across the SRAMs. The slew pass then sized up
the registers that drove the long nets, and the legalizer moved those
registers 20 to 50 um, into the west region, which made their own nets and
their clock leaves longer. Each of its five rounds left more nets over the
limit than it fixed::

    eco slew, round 1: 34 nets over 66.0 ps, 27 drivers sized up, 7 repeaters, 0 left:
    [WARNING DPL-9537] On the routed layout 31 cell(s) moved over 12 rows, slew_eco242966 by 45.8 um
    ...
    eco_slew: wns 20.8 tns 0.0 hold 3.9 insertion 581.0 spread 300.0 clock_slew 58.3 ... limit_misses 98

Fix
---

The SRAM column stands 2.16 um further west, within the same region width, so
the strip is 7.1 um wide instead of 5.0 um. The slew pass also puts a sized
cell back at its old size and site when the legalizer moved it over 12 um, and
takes out a repeater that it moved as far. With 1.08 um of room, nine nets
were still left over 66 ps (top-eco-44), and their registers found a site for
a larger size only 24 to 33 um away (top-eco-45). The two slew pass changes
did no work on top-eco-46, whose hold passes left no net over 66 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan and slew pass
     - Setup, flow
     - Hold, flow
     - Limit misses
     - Register clock slew
     - Insertion
   * - top-eco-39
     - as release 1.2
     - +20.8 ps
     - +3.9 ps
     - 98
     - 58.3 ps
     - 581.0 ps
   * - top-eco-40
     - SRAMs 1.08 um west
     - +39.0 ps
     - +4.0 ps
     - 47
     - 57.4 ps
     - 608.8 ps
   * - top-eco-44
     - 1.08 um, far cells put back or taken out
     - +39.2 ps
     - +4.0 ps
     - 28 (sign-off: 21 pins over 70 ps at SS)
     - 28.3 ps
     - 605.9 ps
   * - top-eco-46
     - 2.16 um, far cells put back or taken out
     - +63.9 ps
     - +3.9 ps
     - 8, all on clock nets, 45 to 52 ps
     - 29.1 ps
     - 584.1 ps

Sign-off's slack and electrical checks on top-eco-46 with lg-024 pass, with
``--only`` (SIGNOFF PARTIAL), and the same checks on lg-024 pass at +82.9 ps
setup and +10.2 ps hold. The whole sign-off of both levels is recorded
separately.

Not checked here: the flow's figures above are its own, at two corners. The
insertion delay of top-048 (602 to 609 ps, over the 595 ps target) was not
traced, since the wider strip brought it back. The hold passes still place
some cells far from their pins (33 cells up to 17.4 um in the functional pass
of top-eco-46).
