Top hold floor
==============

The third whole run (s-top-04) missed hold by 0.6 ps at FF on one scan hop of
the cell bus second stage, in both modes:

.. code-block:: text

   fail hold/func/FF: -0.000589 ns (at least 0), u_cell_stage2.g_slice[9].data[35]$_DFF_P_/QN to
        u_cell_stage2.g_slice[2].data[24]$_DFF_P_/SI; 1 of 17183 endpoints miss

The hold repair on the routed database had read +2.0 ps there, and it
buffers only the endpoints left within its floor of 2 ps. Sign-off read 2.6 ps
less on this hop, more than the 0.9 ps seen before. The floor is now 4 ps
(commit 6dee323). The repair of top-025 with it (top-eco-11) added 1,141
buffers at leftover endpoints in two rounds and read +3.4 ps at FF in the
functional mode and +3.8 ps in shift, with no router violation.

The sign-off command's slack, routing, clocks and electrical checks were then
run alone on top-eco-11 (``--only``, six jobs):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1900 pins over; worst bus_repeater277850/A 0.5006 ns (at most 0.07)

A DRC run alone on the same layout (eight jobs, 3,022 s) passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3022 s

The project's flat timing on top-eco-11 and lg-014 reads setup +26.6 ps and
hold +13.7 ps at SS, and setup +285.1 ps and hold -11.2 ps at FF, the latter
on the input ``cell_in[735]`` as on top-eco-10. The clocks check had not
finished when this was written, and no whole run has been made on
top-eco-11.
