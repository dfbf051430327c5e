Partition port budgets after the clock tree
===========================================

The routed partition of lg-011 reported +38.7 ps of setup slack in the flow,
and sign-off's slack check (``--only slack,electrical,clocks``) failed it:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.16174 ns (at least 0), core_rst_n to u_input_register.resync_q[7]$_DFF_P_/D;
         173 of 16948 endpoints miss, by 9.906 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed

The failing paths all start at input ports and run through up to twenty
hold buffers (``hold29180`` to ``hold30687``). The clock tree stage read the
constraints again with the tree marked as built, so that its port budgets
counted from the mean clock arrival (about 210 ps at SS). The route and final
stages read the constraints without that mark, so their input delays counted
from a clock edge at 0. Hold repair after global routing then saw every input
path about 200 ps early and padded it, and the setup report of those stages
could not see what the padding cost.

Both stages now mark the tree as built before reading the constraints, as the
timing views already did. On lg-012 the slack check then passed, and the
electrical check failed instead, because the padding had hidden ports that
drive logic directly:

.. code-block:: text

   fail port_buffers: 6 ports meet logic with no buffer or pad between: credit_in[46], credit_in[47],
        limit_in[23], release_in[15], request_in[23] and 1 more

Placement now puts a buffer on every port (``buffer_ports``) before its
electrical repair (lg-013). The sign-off run on lg-013 was not made, because
a full sign-off run of the partition was in progress.

=================================  ==========  ==========  ==========
Figure                             lg-011      lg-012      lg-013
=================================  ==========  ==========  ==========
WNS after route, flow (ps)         +38.7       +37.5       +71.0
WNS, sign-off func SS (ps)         -161.7      +48.7       not run
hold after route, flow (ps)        +10.3       +9.4        +10.6
hold, sign-off (ps)                +10.4       +9.9        not run
sign-off electrical                pass        port fail   not run
sign-off clocks                    pass        pass        not run
=================================  ==========  ==========  ==========
