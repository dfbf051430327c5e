Top clock tree
==============

The tree builder, run from the clock port on the west edge (top-011), gave a
tree 9 to 18 buffers deep whose cells landed in the channels far from where
it had put them, since the rows between the partitions are full (the tree
builder's messages are in ``tools/log_excerpts.rst``). Its latency ran from
285.1 to 494.5 ps, a skew of 209.5 ps.

The partitions' clock pins were reached at 151 ps and the second cell bus
stage at 684 ps. The trunk is now placed by hand (``clock_root_path``,
``clock_taps``): three buffers along the middle channel from the port to the
root at the crossing of the column channel, and from the root a chain to a
tap in each region. A region's tap takes the clock pins of that region's
cells, and the partitions' pins hang on the middle channel's tap. The tree
builder then works below each tap and each clock gate only, inside one
region. The taps of the south and north channels, whose trees are shallow,
carry six and seven extra buffers, and those of the west region and the east
channel two, so that their means come near the partitions' registers
(about 540 ps late at SS):

============  =========  =========  =========
Region        min (ps)   mean (ps)  max (ps)
============  =========  =========  =========
west          442.5      533.7      624.2
east          371.4      539.9      570.0
middle        541.1      542.1      545.9
north         512.7      516.1      518.0
south         525.7      527.2      530.0
============  =========  =========  =========

These are placement estimates of the late arrival at every register and
clock gate clock pin. The means now agree within 30 ps, but the west region
spreads over 180 ps, between its ungated registers and those behind the
cell bus and statistics clock gates, whose trees the builder does not
balance against the rest. Letting the gates drive their registers directly,
as in the partition, put 449 ps of slew on the cell bus slices of 64
registers, so the gates keep their trees.

The trunk keeps to its layers: 99.1% of 17,674 um lies on M6 and M7
(top-013). The rest of the figures do not meet the targets:

=========================  ==========  ==========  ==========
Figure                     top-011     top-013     top-014
=========================  ==========  ==========  ==========
insertion, late SS (ps)    627.9       600.9       586.2
arrival spread (ps)        312.6       312.7       305.4
WNS after route (ps)       -527.6      -69.8       -112.0
hold after route (ps)      -455.5      -26.8       -24.8
router violations          0          0           0
=========================  ==========  ==========  ==========

top-011 read its port budgets without the tree after global routing (008),
so its route figures are not comparable. In top-013 and top-014 every setup
miss is a path of a partition's scan chain (see 009). Hold misses by up to
27 ps on scan paths between registers of differently gated slices and at
``n_request``. The arrival spread of about 305 ps breaks the skew target of
100 ps, insertion (586 ps in top-014) is at the 595 ps limit, and the port
registers' window (sign-off's clocks check) was not run at the top. The next step is a tap per
clock gate group in the west region, with the ungated leaves delayed to the
gated ones, and sign-off's clocks check on the routed top.
