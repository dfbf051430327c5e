Top repairs and the region boxes
================================

Once every cell of the top had a region, the placer had no room left for the
buffers that its own timing repair adds, because these belong to no region
and the regions covered nearly the whole free area. The electrical repair
that followed left 6,433 drivers over the slew limit and reported no room
for buffers (``tools/log_excerpts.rst``).

Three changes followed, one run each:

1. Global placement adds no buffers when the floorplan has regions, and the
   cells that repairs add join the region nearest to where they were put
   before legalization. A first version that joined only the region under
   the cell sent buffers placed over a partition to the column channel and
   strung long chains of them (-903 ps).
2. The column channel between the partition columns became a region of its
   own, for repeaters.
3. Cells of the top module itself, which no module path names, join the
   region where most of their neighbours are. Putting them all in the west
   region had taken the inverter behind ``cell_out_valid`` from the east
   channel to the west end and back (-1,339 ps).

========  ============================  ===========  ===========
Run       change                        WNS (ps)     TNS (ps)
========  ============================  ===========  ===========
top-003   all cells in regions          -707         -246,782
top-004   no gpl buffers, join under    -903         -90,201
top-005   top glue to the west region   -1,339       -197,073
top-006   column region, join nearest   -490         -2,267
top-007   glue by neighbours            -214         -1,284
========  ============================  ===========  ===========

After top-007 every path that misses starts or ends at a scan port (see 005).
With the scan ports set aside the worst functional path has +62.7 ps
(``s_credit_out[80]``), and the statistics sums have +81 ps.
