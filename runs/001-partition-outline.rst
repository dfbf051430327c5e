Partition outline against placed area
=====================================

The first layout of ``cbfc_link_group`` (RTL with COUNT_WIDTH 14, 43,015 cells
and 8,846 registers from synthesis, 7,354.5 um2) sized the core from the
synthesized cell area, counted with the scan twins of the registers, with 5%
added for repair buffers. The placed design then filled 62.9% of the core
against the planned 54%.

The growth came from placement, not from scan. Timing-driven global
placement buffered and sized for slew, load and fanout (the 128-pin limit
nets, the tie cells behind the write masks, the scan enable) and added 23% to
the cell area, and the first repair used the kit's weakest cells (INVxp33,
HB1xp67), which synthesis had been barred from. The router's own lines are in
``tools/log_excerpts.rst``. The placement summary read:

.. code-block:: text

   placement: wns -15.7 tns -26.5 hold -10.2 utilization 62.9% area 9773.3 cells 63872 slvt 15.0%

The layout now bars the same weak cells as synthesis, and the outline takes
1.24 times the synthesized cell area (``place_area_growth``). The same RTL then
placed at 54.4%, and every later RTL has landed within 0.6 points of 54%.

=================  ==========  ==========
Figure             before      after
=================  ==========  ==========
utilization        62.9%       54.4%
core (um)          184.5x84.2  198.7x90.7
WNS / TNS (ps)     -15.7/-26.5 +10.3/0
area (um2)         9,773       9,801
=================  ==========  ==========

Unchecked here: routing congestion (the placer's estimate put its top 1% of
bins at 1.06 to 1.18 of the target), and hold, which placement does not
repair (about -10 ps before the clock tree).
