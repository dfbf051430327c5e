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
