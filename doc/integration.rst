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
R0, the north row MX), except its 1,540 cell bus lane pins. These lie on M5 in
eight columns at each of the two lane repeaters, at 32.3% and 67.7% of the
partition's width, each under one M6 track of the top, and the top's lanes
must reach them on that track.

Clocks and modes
----------------

``core_clk`` is the only clock input. ``aclk_phase`` must be high in the
``core_clk`` cycle that ends with a rising edge of the chip's AXI clock, so
that the AXI clock made inside the top falls on the chip's AXI edges. The
sign-off modes are ``func`` and ``shift``. Shift runs at 100 MHz with
``scan_en`` high, and every clock gate is then open. The 20 scan chains run
from ``scan_in[k]`` to ``scan_out[k]``, 16 of them through the partitions.

Partition timing model
----------------------

The partition's timing views are written from its routed layout, one corner
in each session, with the grade derates of that corner in force. The model's
setup and hold checks carry these derates. Its arcs, from ``core_clk`` to
each output and through each cell bus lane, are written without derates and
take the top's cell derate. An arc from ``core_clk`` is mostly the
partition's clock insertion (103 to 112 ps at FF of about 190 ps), which
flat timing derates as clock cells. The top's constraints therefore set
these derates on the partition's library cell, which they find by name once
the model is read (``partition_model.tcl``, read after ``grade.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Corner
     - Derate on ``cbfc_link_group``
     - Covers
   * - SS
     - 1.13 late on cell delays (the grade's 1.09 and 0.04)
     - lane arcs up to 3.5 ps faster in the model than in flat timing
   * - FF
     - 0.92 early and 1.08 late on cell delays
     - the clock cells' aging derate on the partition's clock insertion, up
       to 4.4 ps of hold on paths from the partition's outputs
   * - FF
     - 1.02 early on checks
     - hold checks at the partition's inputs up to 1.2 ps smaller than in
       flat timing

A top timed with the model must read ``partition_model.tcl`` after
``grade.tcl`` and after the model. In a session that loads both corners, as
the router's repair stages do, the fast corner's late derate replaces the slow
one's, so those stages read the partition's arcs at SS with 1.09 in place of
1.13; sign-off and every single-corner session read 1.13. With
these derates, no register path across a partition's boundary has more
slack with the model than in flat timing, except for setup at SS at the
inputs, within 0.6 ps. ``make model-vs-flat`` checks this against a
tolerance of 1 ps. Paths from a top port into a partition (``scan_in``)
read about 19 ps more hold slack at the top than flat, because the port's
budget counts from the mean arrival at the top's registers, which flat timing
takes over the partitions' registers too.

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

Resets and bring-up
-------------------

The block has two synchronous, active-low resets, ``core_rst_n`` on
``core_clk`` and ``axi_rst_n`` on ``axi_clk``. Either can be asserted alone.
Each takes effect D edges after its port and ends D edges after the port rises
(*Madtom-CBFC Interface*, section Resets). ``core_rst_n`` has no minimum
width: the top holds the partitions' reset for at least 8 cycles after a
reset begins, so a pulse of one cycle resets the whole block.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Cleared or stopped
     - Kept
   * - ``core_rst_n``
     - All credit state (counters, limits, eligibility, request tables,
       pending counts, picker, resync timers and sequence checks) and the
       configuration registers. When the reset ends, each partition clears its
       banks (64 cycles) and the top its SRAMs (256 cycles). Every group is in
       restart hold. Until the clears have finished, ``s_ready`` and
       ``n_ready`` are low, fields, releases and requests are ignored and the
       AXI port accepts no transfer. Cells at ``cell_in`` are dropped while the
       reset is in effect.
     - The AXI channel logic. A response already offered is held until it is
       taken, and any other transfer accepted before the reset completes with
       SLVERR (a read with data 0). The cell bus passes cells again from the
       cycle after the reset ends.
   * - ``axi_rst_n``
     - The AXI4-Lite channels. All AXI outputs are 0, and an outstanding
       response is dropped. A write accepted before the reset is performed in
       full or not at all.
     - Credit state, configuration, limits and statistics. Credit traffic and
       the cell bus go on undisturbed. ``axi_rst_n`` has no minimum width. A
       transfer offered at the earliest point that AXI allows after
       ``axi_rst_n`` rises (its valid first high at the second ``axi_clk``
       edge that samples the reset high) waits until the reset has ended and
       is then accepted as usual, provided the core is ready.

After ``axi_rst_n`` alone, software repeats every transfer whose response it
did not receive. A repeated limit or register write leaves the same state as a
single one. A repeated SEQ_FLAG write can also clear a flag raised in between.

The link layer must hold the releases that fall due while ``s_ready`` is low
and send them once it is high, because releases sent before are ignored and
their credits would never reach the peer.

Bringing a link back after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The blocks at the two ends of a link keep matching cumulative counts for every
pair. A core reset of one of them clears its counts, and restart hold brings
the two back into step. The reset side below is the block whose core was reset,
and the peer is the block at the other end of its links, which keeps running.
Software brings each group of the reset side back as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - Step
     - Block
     - Action
   * - 1
     - reset side
     - Read STATUS until it reads 1. No transfer is accepted before the clears
       have finished.
   * - 2
     - reset side
     - Write IDLE_TIME, RESYNC_INTERVAL and RESYNC_DEADLINE where their reset
       values do not suit. RESYNC_INTERVAL must not be 0, because the restarts
       travel in resync cells. A short interval (4, say) brings the restarts
       round sooner.
   * - 3
     - peer
     - For each link of the group, write 1 to the link's SEQ_FLAG bit, wait
       1 us and read the link's restart count (STATS kind 5). Read the count
       again until it has grown by at least 8, then read the SEQ_FLAG bit. If
       the bit is set, repeat this step for the link. The peer's
       RESYNC_DEADLINE must be at least the reset side's RESYNC_INTERVAL + 32,
       or the deadline raises the flag in every window and this step never
       ends.
   * - 4
     - reset side
     - Write 0 to the group's CONTROL bit. Headers and credit cells then carry
       the pending credits, numbered on from the number that the restarts
       carried.
   * - 5
     - reset side
     - Write the limits. If the peer was reset at the same time, write them
       once this block has confirmed the peer's restarts as in step 3, as in
       the procedure for bringing a link back whole below. Otherwise keep them
       at 0 until the peer reports its receive
       buffers of the link empty and the link's clip count (STATS kind 4) on
       the reset side has not grown for the peer's IDLE_TIME plus one round
       trip of the link, then write them. Credit cells must be on at the peer
       during the wait (its IDLE_TIME not 0), or its pending credits for cells
       sent before the reset come back only with its next headers, after the
       limits are written, and are counted a second time. Before the limits
       are written, a resync of every pair must have arrived since the wait
       ended, so that a credit cell lost in the drain is restored while the
       limit is still 0. Write 1 to the link's SEQ_FLAG bit on the reset side,
       wait 9 x 16 x RESYNC_DEADLINE cycles and read the bit. If it is set,
       repeat the wait from the write.
   * - 6
     - reset side
     - Write RESYNC_INTERVAL back if step 2 changed it.

The wait of step 3 lets earlier events reach the statistics SRAM, so only
restarts sent after this reset are counted. Eight restarts with a clear flag
are consecutive priorities, one on each pair. The peer's sequence check takes
the first restart that follows ordinary resyncs on a link without raising its
flag. When the reset side is reset again while its restarts are still going
round, the first restart of the new rotation follows a restart, and it raises
the flag when its priority is out of turn. A flag set in step 3 means that a
restart was out of turn or a deadline window passed without a resync while the
reset side was down. Step 3 is then repeated, and the next eight restarts are
in turn. With a clear flag over nine deadline windows (step 5), each of the
eight whole windows had a resync, in consecutive priorities, so every pair has
had one. The peer needs no other action, and
software never sets a CONTROL bit on a running link.

Credits lost by a reset
~~~~~~~~~~~~~~~~~~~~~~~

A core reset of one block alone loses credits. The credits that the
reset side had freed and not yet returned (its pending counts), and any of its
fields launched before the reset that reach the peer after its restart (they
are stale there), are lost to the peer's counters. No resync returns them,
because both words restart from a count of 0 (*Madtom-CBFC Specification*,
section Restart). After the procedure above
each pair of the link holds that many credits fewer at the peer than its
limit, and the peer can have that many fewer cells outstanding on the pair.
Every other credit is kept. The loss stays until the link is reset as below.

Bringing a link back whole
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software gives a link all its credits back by resetting the cores of both
blocks together, so that every counter is rebuilt from its limit.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - Step
     - Block
     - Action
   * - 1
     - both
     - Stop requests and releases on the link, then assert ``core_rst_n`` of
       both blocks so that the two resets overlap. The cells in the receive
       buffers and the pending credits of both blocks are dropped.
   * - 2
     - both
     - Read STATUS until it reads 1, and set a short RESYNC_INTERVAL.
   * - 3
     - both
     - Confirm the other block's restarts as in step 3 above, for every link
       of the group. Each block is then the peer of the other.
   * - 4
     - both
     - Write 0 to the group's CONTROL bit once the other block has confirmed
       this block's restarts.
   * - 5
     - both
     - Write the limits at once, because both buffers are empty, and write
       RESYNC_INTERVAL back.

A core reset of a block resets every group, so every link of the block is
reset this way or brought up by the procedure above, with its own loss.

The testbench run ``rx_reset`` resets the core of the receiving peer of group 1
in mid-traffic and follows steps 3 and 4 of the first procedure. It checks that
each pair is short by exactly the credits that were pending for it at the
peer, and granted exactly that many fewer cells than its limit without
returns, while every other pair is whole. The run then resets the block and
the peers of all four groups together and follows the second procedure. Every
counter is then at its limit, and every pair is granted exactly its limit
without returns.

Known misses
------------

- With the coupling between cell bus lanes counted twice, as all lanes
  switching against their neighbours would give, 1 lane load is over 70 ps
  at SS (84.6 ps on top-eco-51), and setup through the lanes holds at +99.0
  ps. On an earlier layout (top-eco-38) such loads were on lanes that the
  router took off their own tracks; this one was not traced. Sign-off counts
  the coupling once and passes.
- Setup at the partition's inputs at SS reads about 1 ps more slack with
  the partition's model than in flat timing (up to 1.2 ps), where the slack
  is 337 ps or more (top-eco-51). The model puts the wire of the partition's clock pin as lumped load
  on the pin, where flat timing sees it behind its resistance, so the top's
  driver of that pin reads slower with the model.
- A core reset of the receiving side of a link alone loses the credits pending
  there. The pair comes back whole only when both blocks are reset together,
  as given above.
- The SRAM and register file views are typical only, so paths through them
  are estimates at SS and FF.
