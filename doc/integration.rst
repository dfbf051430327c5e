Madtom-CBFC Integration Notes
=============================

The block is delivered as the routed top ``cbfc_top`` with its four copies of
the hardened partition ``cbfc_link_group``. ``make handoff`` collects the
views in ``build/handoff``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``cbfc_top.gds``, ``cbfc_link_group.gds``
     - layout of each level; the top's GDS holds the partitions' layout
   * - ``cbfc_top.def``, ``cbfc_link_group.def``
     - routed database of each level
   * - ``cbfc_link_group.lef``
     - abstract of the partition (M1 to M5 blocked, M6 blocked only over the
       clock band)
   * - ``cbfc_link_group_{slow,typical,fast}.lib``
     - timing model of the routed partition, one corner each
   * - ``cbfc_top.v``, ``cbfc_link_group.v``
     - final netlists
   * - ``cbfc_top.spef``, ``cbfc_link_group.spef``
     - extracted parasitics
   * - ``*_func.sdc``, ``*_shift.sdc``, ``grade.tcl``
     - constraints by mode, with the grade derates per corner
   * - ``*.pin_order.csv``
     - pin order of each level by edge, written by ``scripts/pin_order.py``
   * - ``*.clock_trunk.rpt``
     - clock trunk wire by layer, written by ``scripts/clock_trunk.py``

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

Partition timing model
----------------------

The partition's timing views are written from its routed layout, one corner
in each session, with the grade derates of that corner in force. The model's
setup and hold checks carry these derates. Its arcs, from ``core_clk`` to
each output and through each cell bus lane, are written without derates and
take the top's cell derate. An arc from ``core_clk`` is mostly the
partition's clock insertion (103 to 112 ps at FF of about 190 ps), which
flat timing derates as clock cells. The grade script therefore sets these
derates on the partition's library cell, which it finds by name once the
model is read:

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

A top timed with the model must read ``grade.tcl`` after the model. With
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

Bring-up
--------

After ``core_rst_n``, software waits for the ready bit, writes the limits and
clears restart hold once the peer has received a restart on every pair. The
procedure, the reset of one side alone and the order of requests that meet are
given in *Madtom-CBFC Interface*.
