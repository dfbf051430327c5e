Top clock chains and input hold
===============================

The project's clock tree script read an insertion delay of 599.9 ps against
595 ps at the top and across the hierarchy on top-eco-10, and a skew of
114.8 ps against 100 ps across the hierarchy. The balance of runs/018 delays
every group of registers up to the mean arrival of the middle tap's
registers, on placement estimates.

Cause
-----

Two steps, each read on the routed top with the script's arrivals grouped by
tap (SS, ps):

- On top-eco-11, the latest registers were the row counters' gated groups,
  about 20 ps behind the reference tap, and one SRAM whose clock buffer sat
  33 um from its leaf's driver. The row tap chain lost one buffer, and each
  SRAM's clock buffer now hangs from the driver one level above its nearest
  leaf, never a tap's net, so that the balance brings it to the reference
  (commit ea976d3). Built as top-027 with top-eco-12, the insertion stayed at
  600.0 ps, now on other groups:

  ===============================  =====  ======  =====
  group (top-eco-12)               min    mean    max
  ===============================  =====  ======  =====
  middle tap (the reference)       545.2  552.2   557.5
  west, ungated                    584.9  589.1   600.0
  north                            586.9  590.7   593.0
  east (cell bus second stage)     530.4  552.7   588.4
  west, cell bus first stage       542.2  563.9   584.8
  west, row gates                  535.1  553.0   578.3
  south                            560.7  564.0   567.7
  ===============================  =====  ======  =====

- The balance targeted 588.1 ps on placement estimates, but once routed the
  middle tap's registers arrived 36 ps earlier (552.2 ps), since its tree is
  mostly wire, while the chains of buffers at one spot keep their delay. The
  groups on long chains therefore ended late. The west chain lost two
  buffers, north two, east one and the cell bus first stage one (commit
  061bb43, ``clock_taps``), built as top-028.

Result
------

======================================  =============  =============
figure                                  top-eco-12     top-eco-14
======================================  =============  =============
clock tree script, top: insertion       600.0 ps       584.6 ps
clock tree script, top: skew            69.6 ps        49.2 ps
clock tree script, flat: insertion      600.0 ps       584.6 ps
clock tree script, flat: skew           112.3 ps       96.3 ps
setup after routing (flow)              +61.9 ps       +85.4 ps
======================================  =============  =============

Input hold
----------

With the shorter chains (top-028, repaired as top-eco-13), the command's
slack check alone (``--only slack,clocks``, four jobs) read hold misses at
FF from the cell bus inputs into the first stage:

.. code-block:: text

   fail hold/func/FF: -0.007589 ns (at least 0), cell_in[623] to u_cell_stage1.g_slice[9].data[47]$_DFF_P_/D;
        52 of 17183 endpoints miss, by 0.1195 ns in all
   fail hold/shift/FF: -0.008508 ns (at least 0), cell_in[623] to u_cell_stage1.g_slice[9].data[47]$_DFF_P_/D;
        62 of 17183 endpoints miss, by 0.1725 ns in all

The routed hold repair's own session read +2.8 ps on the same path. The
input counts from the mean clock arrival through a reference register: the
repair's session took one at 290.1 ps at FF, the command one at 296.2 ps, and
its extraction put the capturing register's clock at 360.0 ps against
343.8 ps. The repair now keeps 16 ps on every endpoint whose worst hold path
starts at an input port, and 4 ps on the rest (commit 5fc7e2d,
``flow/eco_hold.tcl``), built as top-eco-14. On
top-eco-14 the command's slack and clocks checks alone (eight jobs) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 228 s
   PASS  clocks       13 of 13 items passed, 2941 s
   figures: period_ns=1.111 setup_slack_ns=0.1052 hold_slack_ns=0.000629

The hold margin left by the command is 0.6 ps; the whole run is s-top-05.
