Top cells named by module
=========================

With the registers in their regions, the top still missed by 638 ps, and half
of its combinational cells stood in the 11.7 um channel between the two
partition columns, up to 200 um from their registers (a 64-bit statistics
sum: the flip-flop at x 52 um, the gate that drives it at x 257 um).

Synthesis had flattened the top, so combinational cells had names such as
``_21505_`` with no module path, and no region could claim them. The placer
keeps cells outside a region out of its area, so all of them went to the one
area that no region covered.

The top is now synthesized with its module hierarchy kept for the names only
(``KEEP_HIERARCHY=1``: logic is still optimized across the borders and the
netlist is written flat), so that every cell carries its module's path and
the floorplan can give it a region.
