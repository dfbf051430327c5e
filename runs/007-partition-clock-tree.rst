Partition clock tree and its trunk layers
=========================================

The first clock tree of ``cbfc_link_group`` (lg-009) left the four register
files on the tree builder's macro tree, and hanging their clock pins on the
nearest leaf of the register tree instead loaded that leaf with 50 fF. The
leaf's registers and the register files then saw a clock slew of 138 ps:

.. code-block:: text

   u_returned_odd.u_macro/rclk            45.00  138.28  -93.28 (VIOLATED)
   u_return_decoder.recent_word[2][13]$_DFF_P_/CLK   45.00  124.83  -79.83 (VIOLATED)

Each register file clock pin now gets a buffer of its own, driven from the
net above the nearest leaf, so that the register files sit at the registers'
depth. With the tree's slew aim lowered to 30 ps this left no clock pin over
45 ps (lg-010), and the design routed without a violation. The clock trunk
check then found that the router had treated the trunk layers as a wish:

.. code-block:: text

   clock trunk: 45.9% of 3265.7 um on M5-M6, limit 95%

Lifting the M6 blockage outside the clock band gave 88.5%, so the blockage
was only part of the cause. Horizontal trunk wire went to M4 wherever a
buffer and its loads stood apart, and the M6 band lies across the middle of
the partition only. The tree is now rebuilt around the band (lg-011 to lg-013):

- every buffer that drives other buffers moves to the band's middle row at
  its own x and becomes a BUFx12, and the root follows the pin (BUFx16f,
  with twice the input load, brought the band nets to 55 ps in lg-013's
  first try);
- every other cell of the tree, and each clock gate, moves to the x of the
  cell that drives it, so that it is reached on M5 straight from the band;
- a band buffer's loads are split by side, by distance from the band and in
  groups of four, each group with a twin buffer, which keeps the long
  vertical nets under 45 ps;
- clock gates drive their registers directly (resized to ICGx5) instead of
  through a buffer placed off the band, except a gate whose tree is deeper
  than one buffer;
- the route stage holds every trunk net to M5 and M6 by the router's own
  per-net layer range (``tools/net_layers.tcl``).

========================  =========  =========  =========
Figure                    lg-009     lg-010     lg-013
========================  =========  =========  =========
trunk wire on M5-M6       not routed 45.9%      97.5%
clock slew, worst (ps)    138.3      29.9       43.4
arrival spread (ps)       75.0       21.8       52.7
insertion, late SS (ps)   292.6      240.7      270.5
WNS after route (ps)      not routed +45.3      +71.0
hold after route (ps)     not routed +9.8       +10.6
router violations         not routed 0          0
========================  =========  =========  =========

The spread grew from 22 to 53 ps because the leaves now hang at different
distances below the band. It stays within the 100 ps target. Slews,
insertion and spread come from the flow's own session, which loads the slow
and fast corners together and so applies both corners' derates. The trunk
share is measured by ``scripts/clock_trunk.py`` on the routed DEF.
