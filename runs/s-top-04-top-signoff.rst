Top sign-off, third whole run
=============================

The third whole sign-off of ``cbfc_top`` ran on top-025 and top-eco-10, built
from commit a2a2a6e with the upper grid, bump array and via stacks of
runs/017 and the clock balance of runs/018, with the configuration of commit
f20a2a0. It took 5,055 s at eight jobs and was recorded (``--record``). 26
checks passed, among them drc, clocks, gatesim, mutants, lvs, routing and
levels.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  clocks       13 of 13 items passed
           port_skew/func/SS/core_clk 0.03741 ns (at most 0.05555), ... 0 of 2150 port registers over
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000589 ns (at least 0), u_cell_stage2.g_slice[9].data[35]$_DFF_P_/QN to
                u_cell_stage2.g_slice[2].data[24]$_DFF_P_/SI; 1 of 17183 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.6399 % (at most 1.4), 11.5 mV at u_group3 (357.132, 157.68)
           fail drop/VSS: 1.6449 % (at most 1.4), 11.5 mV at u_group1 (357.132, 56.16)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1905 pins over; worst bus_repeater277588/A 0.4881 ns (at most 0.07)
   SIGNOFF FAIL cbfc_top (not signed off): 26 passed; failed: slack; open: ir, electrical

The DRC markers of s-top-03 are gone with the shorter stacks, and the port
registers now lie within 37.4 ps of the mean at SS. One scan hop in the cell
bus second stage misses hold by 0.6 ps at FF in both modes: the flow read
+2.0 ps on the same layout, and the hold repair on the routed database
buffers only endpoints left within 2 ps. The drop is as the trial of runs/017
predicted for stacks of eight cuts.

==========================  ==========  ==========
figure                      s-top-03    s-top-04
==========================  ==========  ==========
checks passed               25          26
setup slack, SS (ps)        +56.2       +77.1
hold slack, FF (ps)         +0.7        -0.6
port skew, SS (ps)          160.6       37.4
clock skew, sign-off (ps)   259.3       65.2
clock latency (ps)          491.1       535.8
drop, VDD / VSS             2.28/2.54%  1.64/1.64%
power (mW)                  198.2       197.8
DRC markers judged          809         0
data pins over 70 ps        1,891       1,905
==========================  ==========  ==========
