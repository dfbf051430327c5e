Top with the func-mode scan exception
=====================================

Run top-014 missed setup only on the partitions' scan chains: ``scan_in[4]``
to ``scan_in[15]`` reached the east partitions 369 ps late, and
``scan_out[4]`` to ``scan_out[15]`` left them 112 ps late, against the 555 ps
port budgets of func mode. In func mode no scan flop takes its scan input,
and scan_out carries no functional data, so setup from ``scan_in`` and to
``scan_out`` was made false there, with hold kept and shift mode timing the
ports at 10 ns (commit 1f09e4e).

Run top-015 rebuilt the top from synthesis with that constraint.

==================  ===========  ===========
figure              top-014      top-015
==================  ===========  ===========
placed WNS          -199.1 ps    +53.1 ps
routed WNS          -112.0 ps    +30.3 ps
routed TNS          -644.7 ps    0 ps
routed hold         -24.8 ps     -15.2 ps
clock spread        305.4 ps     353.9 ps
insertion           586.2 ps     624.0 ps
worst bus slew      616 ps       468.4 ps
router DRC          0            0
==================  ===========  ===========

The figures are the flow's own, with slow and fast loaded together. A quick
sign-off run (slack, electrical, size, structure) on top-015 confirmed setup
and found 249 hold misses at SS and 988 at FF, worst -19 ps, all on scan hops
between gated clock branches, and 1,806 pins over the 70 ps transition limit,
worst 421 ps on the cell bus. The clock spread and insertion grew, and are
open. The hold misses went to the ECO of run 011.
