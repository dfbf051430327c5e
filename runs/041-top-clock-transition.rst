Clock transition at the top
===========================

The Specification's targets limit clock transition to 45 ps, and the top's
constraints set that limit on every clock path. On top-eco-46 eight pins of
the top's clock network were over it at SS, and one also at TT and FF. The
slew pass's own report listed them (``limit_misses 8``, run record 040), but
nothing failed on them, and sign-off's electrical check passed. The partition
had none.

.. code-block:: text

   clkbuf_west_1/A                                45.00   51.98   -6.98 (VIOLATED)
   clkbuf_0_u_cell_stage1__0002_/A                45.00   47.91   -2.91 (VIOLATED)
   u_cell_stage1.g_slice[1].u_gate.u_icg/GCLK     45.00   47.85   -2.85 (VIOLATED)
   clkbuf_root_0/A                                45.00   47.74   -2.74 (VIOLATED)
   clkbuf_0_u_cell_stage1__0005_/A                45.00   47.06   -2.06 (VIOLATED)
   u_cell_stage1.g_slice[4].u_gate.u_icg/GCLK     45.00   47.02   -2.02 (VIOLATED)
   clkbuf_0_u_cell_stage1__0006_/A                45.00   46.80   -1.80 (VIOLATED)
   u_cell_stage1.g_slice[5].u_gate.u_icg/GCLK     45.00   46.75   -1.75 (VIOLATED)

Causes
------

Read on top-eco-46 with its extracted parasitics:

- ``clkbuf_west_1/A``: the west chain's first step ran 112 um from the buffer
  beside the root to the one at 145 um, 1,697 ohm and 13.9 fF. The chain's
  other steps of 58 to 101 um read 24 to 37 ps.
- ``clkbuf_root_0/A``: the port ``core_clk`` drove the first root buffer 66
  um away through the constraints' driving cell, a BUFx4. The two steps after
  it, 94 and 97 um, read 35.3 and 37.4 ps, so the three root buffers could not
  move nearer the port without longer steps behind them.
- The gates: every clock gate of the top was the smallest, ICGx1, and the tree
  builder hangs a strong buffer, placed among the gate's registers, on each
  gate's output. Three gates of the first cell bus stage read 46.7 to 47.9
  ps; the two whose buffers were measured had them 10 um away. The other 150
  gates read 30.9 to 44.3 ps.

Trials from the clock tree
--------------------------

Each trial ran in a copy of the tree from the clock tree stage to the final
stage, whose report reads the written layout's extracted parasitics. The
partition was not touched; its layout is the same as lg-024, byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree
     - Clock pins over 45 ps, final stage
     - Setup, flow
     - Latest register
   * - top-052
     - root buffers at 40, 149 and 258 um; west chain buffer at 172 um; gates
       ICGx2
     - ``clkbuf_root_2/A`` 45.1 ps (109 um step); west chain and gates clear
     - +42.0 ps
     - 569.1 ps
   * - top-053
     - top-052 with the trunk's nets at twice the width and spacing on M6-M7
     - ``clkbuf_root_2/A`` 47.0 ps: the wider wire added more capacitance
       than the lower resistance saved
     - +74.4 ps
     - 565.5 ps
   * - top-054
     - root buffers at 24, 102, 180 and 258 um; west chain buffer at 172 um;
       gates ICGx2
     - a flag gate 29 um from its tree buffer, 47.5 ps at the gate and 48.2
       ps at the buffer; root and west chain clear (39.6 ps at most)
     - +28.1 ps
     - 572.6 ps
   * - top-055
     - top-054 with each gate's tree buffer moved beside the gate
     - none
     - +39.3 ps
     - 580.7 ps

The fourth root buffer adds a stage to every clock path, but the shorter
steps, the faster gates and the balance, which delays every group to the
middle tap's registers, left the latest register at 580.7 ps in the final
stage, within the 595 ps insertion target. top-055 is the layout of this
change; the trunk rule of top-053 was not kept.

Routed ECO
----------

The first ECO on top-055 (top-eco-47) left nine data pins over 70 ps on three
nets, all driven by registers of the full strip beside the SRAMs (100% of the
row length there). The hold pass had sized up an inverter on each net, and the
legalizer had placed it 15 um away, above the SRAM, so each register
then drove 20 um; the slew pass's larger registers and repeaters found no
site within 12 um and were put back or taken out, and it repeated that round
four times. The changes, each run on top-055:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Data pins over 70 ps
   * - top-eco-47
     - the ECO of top-eco-46
     - 9, up to 90.5 ps
   * - top-eco-48
     - slew pass: a register whose larger size found no room drives a buffer
       beside it; a net is tried twice at most
     - 9
   * - top-eco-49
     - hold pass: a cell that it sized up and the legalizer moved over 12 um
       gets its old size and site back (9 cells)
     - 7, up to 83.8 ps
   * - top-eco-50
     - slew pass: a repeater inside its net's box, grown by 2 um, is kept; the
       three of the register nets landed 1 to 11 um outside that box, in the
       middle channel, and were taken out
     - 7
   * - top-eco-51
     - slew pass: a register of the low threshold takes its twin of the lowest
       threshold, the same footprint, in place, before a larger size
     - none

top-eco-51 ends with setup +40.4 ps and hold +3.7 ps in the flow's two
corners, no pin over a limit, four nets between 66 and 70 ps that the slew
pass left after two tries, and no router violation.

Checks on top-eco-51 with lg-024
--------------------------------

A timing session of its own at each of SS, TT and FF, in each mode, read the
ECO's extracted parasitics and the checks of transition, capacitance and
fanout. It reported no violation at any corner in either mode. The worst input
transition on the clock network was 43.2 ps at SS
(``clkbuf_macro_u_stats_low_u_ram_clk/A``, an SRAM's clock buffer), 38.5 ps at
TT and 38.4 ps at FF. The same session on lg-024 with the partition's
constraints reported no violation either; its worst clock input was 43.0 ps at
SS, at a clock gate's clock pin. That session's script is a working script and is not
kept in the repository; the slew pass's report of the flow, which counts the
same misses at SS and FF, is.

``make -k -j3 checks`` on the same layouts:

.. code-block:: text

   clock tree: cbfc_top core_clk, 8113 registers, insertion 500.5 to 580.8 ps, skew 80.3 ps
   clock tree: flat core_clk, 41149 registers, insertion 490.7 to 580.8 ps, skew 90.1 ps
   flat timing: slow corner, worst setup 67.6 ps, worst hold 19.5 ps
   flat timing: fast corner, worst setup 239.1 ps, worst hold 4.4 ps
   lane coupling: coupling x2, worst lane transition 84.6 ps (1 over 70), worst setup through the lanes +99.0 ps (0 failing)
   slvt share: 1.5% of 308659 cells, limit 32%
   scan shift: 4 chains passed
   scan shift: 20 chains passed

The clock trunk report is 98.6% of 11,248 um on M6-M7, and no pin moved in
the top's pin order.

Not checked here: the four nets left between 66 and 70 ps were not traced;
the SLVT registers' leakage was not summed on its own (sign-off's power figure
includes it).
