Top sign-off, second whole run
==============================

The second whole sign-off of ``cbfc_top`` ran on top-021 and top-eco-07 (the
same layout as top-020 and top-eco-06, rebuilt from commit d23bc11) with the
configuration of commit 47fce20, in which each bump feeds its straps over the
whole length of its pad. The partition lg-014 stood in as a hardened block by
its views, and its own run s06 gave its power and its verdict. The run took
7,100 s at four jobs and was recorded (``--record``, runs/signoff.csv). 25
checks passed, among them slack in both modes at every corner, gatesim,
mutants (29 of 30, control 19 of 20), levels, lvs, routing, equivalence,
coverage and power.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.278 % (at most 1.4), 15.9 mV at u_group3 (357.132, 157.68)
           fail drop/VSS: 2.538 % (at most 1.4), 17.8 mV at bus_launch277385 (42.984, 6.48)
   OPEN  drc          3 of 5 items passed
           fail rule/M6.W.2: 767 of 'Max. vertical width of M6 : 640nm' at (10.43, 160.85) in cbfc_top ...
           fail rule/V7.M7.EN.1: 42 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                at (18.64, 77.59) in cbfc_top ...
   OPEN  clocks       10 of 13 items passed
           fail port_skew/func/SS/core_clk: 0.16058 ns (at most 0.05555), u_cell_stage2.valid_out$_SDFF_PP0_/CLK
                at 0.3245, mean 0.4851; 512 of 2150 port registers over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1891 pins over; worst bus_repeater277588/A 0.4963 ns (at most 0.07)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row cbfc_top:record: remove the row
   SIGNOFF FAIL cbfc_top (not signed off): 25 passed; failed: record; open: ir, drc, clocks, electrical

The record check failed only because the pending list still held the row for
the missing record, which this run wrote. The row is removed.

Since s-top-02, the V6 spacing markers are gone, hold passes (+0.7 ps at FF),
and gatesim and mutants pass. DRC now shows two rules in the same via stacks
from the M5 straps to M8. Their M6 and M7 pads are as tall as the M8 strap
they reach (1.5 um), while M6 takes at most 640 nm across its direction, and
the V7 array is one cut longer than the M7 pad below it, so its end cuts have
no enclosure. The static drop is read with the partitions' power and the new
source model; runs/017 gives its cause and the grid that passes it.

==========================  ==========  ==========
figure                      s-top-02    s-top-03
==========================  ==========  ==========
checks passed               21          25
setup slack, SS (ps)        +27.8       +56.2
hold slack, FF (ps)         -0.8        +0.7
drop, VDD / VSS             7.25/6.93%  2.28/2.54%
power (mW)                  198.2       198.2
port registers over         582 of 2150 512 of 2150
data pins over 70 ps        1,843       1,891
DRC markers judged          14,000      809
mutants caught              21 of 30    29 of 30
==========================  ==========  ==========

The drop of s-top-02 was read with one feed point a bump; the two runs' drop
figures differ in the model as well as in the grid.
