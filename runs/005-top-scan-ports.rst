Top scan ports in the functional mode
=====================================

After the region changes (004) every top path that misses setup in the
functional mode starts or ends at a scan port. The functional constraints
give ``scan_in`` and ``scan_out`` the 555 ps budget of the other west pins,
so a chain of a partition, which runs from the west edge to the partition's
pins in the middle channel and back, has about 450 ps of wire and repeaters
for about 25 ps of room. The top's own chain 18 ends at a second cell bus
stage register in the east channel, 400 um from its port.

.. code-block:: text

   Startpoint: u_cell_stage2.g_slice[11].data[37]$_DFF_P_   Endpoint: scan_out[18]   -214.2
   Startpoint: scan_in[4] (input port clocked by core_clk)   Endpoint: u_group1       -161.5
   Startpoint: u_group1                                      Endpoint: scan_out[4]    -149.4
   Startpoint: scan_in[6] (input port clocked by core_clk)   Endpoint: u_group1         -1.5

These paths carry data only in the shift mode, whose constraints time them at
10 ns, and in the functional mode the scan enable is low at every register.
With the scan ports set aside the top meets setup with +62.7 ps, worst at
``s_credit_out[80]``, and the statistics sums (``u_stats_*_flush.sum_upper``)
have +81 ps. The partition's timing model still holds a setup check on
``scan_in`` (about 317 ps inside the partition), because the scan flip-flop's
check on its scan input does not depend on the scan enable.

No change was made to the flow for this. The functional constraints of the
top need a reasoned exception for the scan ports (the shift mode covers
them), or a budget that follows from the floorplan. Until then the top's
placed figure with the scan ports is -214.2 ps against the goal of -56 ps.

==========================  ==========
Figure (top-008)            value
==========================  ==========
WNS, sign-off view          -214.2 ps
TNS, sign-off view          -1,284 ps
WNS, scan ports set aside   +62.7 ps
hold before the clock tree  -8.0 ps
==========================  ==========
