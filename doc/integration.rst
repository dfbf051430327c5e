Madtom-CBFC Integration Notes
=============================

The block is delivered as the routed top ``cbfc_top`` with its four copies of
the hardened partition ``cbfc_link_group``. The top is taken at its signed-off
stage, after the hold repair on the routed layout (``6_eco``), and the
partition at its final stage (``5_final``). ``make handoff`` builds both levels
and writes their views into one folder for each level, ``build/handoff/cbfc_top``
and ``build/handoff/cbfc_link_group``. None of the views is committed. The pin
orders and the clock trunk reports are also committed under ``doc/``.

Views
-----

Each file name begins with its level (``cbfc_top`` or ``cbfc_link_group``).

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 12 24

   * - File
     - Level
     - Corners
     - Modes
     - Content
   * - ``LEVEL.odb``
     - both
     - none
     - none
     - routed database in the router's own format
   * - ``LEVEL.def``
     - both
     - none
     - none
     - the same layout as DEF, for other tools
   * - ``LEVEL.gds``
     - both
     - none
     - none
     - layout stream; the top's holds the four partitions at their places
   * - ``LEVEL.lef``
     - both
     - none
     - none
     - abstract for the level above
   * - ``LEVEL_CORNER.lib``
     - both
     - slow, typical, fast
     - func
     - timing model, one corner a file
   * - ``LEVEL.v``
     - both
     - none
     - none
     - final netlist without supply pins, fillers and taps left out
   * - ``LEVEL.pg.v``
     - both
     - none
     - none
     - final netlist with supply pins and every cell
   * - ``LEVEL_CORNER.spef``
     - both
     - slow, typical, fast
     - none
     - extracted parasitics
   * - ``LEVEL_MODE_CORNER.sdc``
     - both
     - slow, typical, fast
     - func, shift
     - constraints with every value resolved
   * - ``LEVEL_pin_order.csv``
     - both
     - none
     - none
     - pin order, as committed in ``doc/pin_orders``
   * - ``LEVEL_clock_trunk.rpt``
     - both
     - none
     - none
     - clock trunk wire by layer, as committed in ``doc/clock_trunk``

The corners slow, typical and fast use the kit's SS, TT and FF libraries.
The constraints of the slow and fast corners carry the grade's derates.

Layout and abstracts
--------------------

The top's stream contains the partition's layout as a cell of its own, placed
four times. ``make handoff`` checks that each copy stands at its place and
orientation in the top's DEF (the south row R0, the north row MX) and that the
cell equals the partition's own stream.

The partition's abstract closes M1 to M5 over its outline and M6 over the
clock band only, so that the top's cell bus lanes cross it on M6. Its supply
pins are its M5 straps, given as segments between the top's M8 straps. The
top's abstract closes every layer that the top uses. Its supply pins are the
full M9 straps of each net, where the chip's bumps land.

Timing models
-------------

The partition's models are the views with which the top was built and signed
off. The top's models are written the same way from the routed top, with the
partitions by their own models, one corner in each session. Both are written
in the functional mode with ``scan_en`` held low, from the constraints without
the port drivers, because the model would count a driver into its arcs. The
top's model leaves out the setup exception on ``scan_out``, so it is slightly
tighter than the top's constraints at those outputs.

Parasitics
----------

The parasitics come from the extraction that sign-off uses, read back from the
routed DEF (``flow/extract.tcl``). ASAP7 has a single set of extraction rules,
so sign-off times every corner with the same parasitics. The three files of a
level therefore hold one extraction under three names, for tools that expect a
file per corner. The top's parasitics end at the partitions' pins. For flat
timing, each copy of the partition takes the partition's file under its
instance name (``u_group0`` to ``u_group3``).

Constraints
-----------

The project's constraints (``constraints/``) are Tcl that reads the corner and
mode from the environment and sources other files. The hand-off constraints
are written from a timing session on the routed layout after those have been
read, one file for each mode and corner, so they read without the project's
files. A file is needed for each corner because the derates differ by corner:
the slow corner adds the late aging derate on every cell, and the fast corner
the derate on clock cells. Every port budget is taken against a register's
clock pin (``-reference_pin``), chosen at the mean clock arrival of the layout,
so the files apply to this layout's netlist only. The clocks are propagated.
Times are in ps and capacitances in fF, as in the kit's libraries. The written
files carry no comments, so the reasons for the exceptions stand in the
project's constraints.

``make handoff`` reads each file back in a timing session with nothing but
the netlist, the libraries and the parasitics. The file must read without a
message and give the same worst and total setup and hold slack, and the same
unconstrained endpoints, as the project's constraints in the same session.

Reading the views
-----------------

The top is placed in the chip from ``cbfc_top.lef``, ``cbfc_top.gds`` and the
top's timing models. For timing at the chip level with the block flat, read
the kit's libraries and those of the SRAMs at one corner, both netlists
(``cbfc_link_group.v`` first, then ``cbfc_top.v``), link ``cbfc_top``, read
the top's parasitics, then the partition's parasitics once for each copy with
``read_spef -path u_groupN``, and last the top's constraints of that mode and
corner. For hierarchical timing of the top alone, read the partition's model
in place of its netlist and parasitics. The constraints are read after the
parasitics, because the reference pins of the port budgets follow the clock
arrival that the parasitics give.

Pin orders
----------

``doc/pin_orders/LEVEL.csv`` gives every signal pin of a level with its edge,
its order along that edge, its layer and its position along the edge in um,
as placed in the routed DEF. The order runs from west to east on the north and
south edges, and from south to north on the east and west edges. The
partition's cell bus lane pins lie inside its outline and are listed under
``inside`` by height. The clock trunk reports in ``doc/clock_trunk`` give the
wire of the nets that drive clock buffers, by layer, with the share on the
trunk layers of the level (M6 and M7 at the top, M5 and M6 in the partition)
against the specification's 95%.

Both are written by ``scripts/pin_order.py`` and ``scripts/clock_trunk.py``,
whose first line names the generator. ``make pin-orders clock-trunk-reports``
rebuilds them from the routed layouts in ``build/`` and copies them into
``doc/``, and the sign-off configuration of each level compares the committed
copies with the ones built from the layout that it judges.

Pins and edges
--------------

The top's AXI4-Lite port, resets, ``aclk_phase``, scan pins and
``cell_in`` are on the west edge, ``cell_out`` on the east edge, the link
layer's fields and releases on the south edge and the scheduler's requests
and grants on the north edge. Every functional input and output is registered
beside its pin. Each ``cell_in`` and ``cell_out`` pin sits at the height of
its bit's lane across the partitions. The partition's pins are all on one
edge, which faces the middle channel in every copy (the south row is placed
R0, the north row MX), except its 770 cell bus lane pins. These lie on M5 in
eight columns at the middle of the partition, each under one M6 track of the
top, and the top's lanes must reach them on that track.

Clocks and modes
----------------

``core_clk`` is the only clock input. ``aclk_phase`` must be high in the
``core_clk`` cycle that ends with a rising edge of the chip's AXI clock, so
that the AXI clock made inside the top falls on the chip's AXI edges. The
sign-off modes are ``func`` and ``shift``. Shift runs at 100 MHz with
``scan_en`` high, and every clock gate is then open. The 20 scan chains run
from ``scan_in[k]`` to ``scan_out[k]``, 16 of them through the partitions.

Power
-----

The top's grid is fed from bumps of 16 um on a 40 um grid for each rail, with
the VSS bumps offset by half a pitch in both directions and the array centred
on the die (60 VDD and 55 VSS bumps). Each pad lands on two or three M9 straps
of its net.
The static drop is shared as 1.4% at the top and 0.6% inside each partition.
Each ``fakeregfile_64x64`` is counted at 1.2 mW and each ``fakeram_256x64``
at 2.0 mW. The SRAM timing views are typical only, so paths through them are
estimates.

Bring-up
--------

After ``core_rst_n``, software waits for the ready bit, writes the limits and
clears restart hold once the peer has received a restart on every pair. The
procedure, the reset of one side alone and the order of requests that meet are
given in *Madtom-CBFC Interface*.
