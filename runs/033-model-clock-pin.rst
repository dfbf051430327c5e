Partition model against flat timing at the clock pin
====================================================

The model-against-flat check fails on one class: setup at the partition's
inputs at SS reads 0.9 to 1.3 ps more slack with the model than flat on 500
of 504 pins, against its tolerance of 1.0 ps (runs/026). This run takes one
pin apart term by term to find the cause.

Inputs
------

The layouts of commit 2e0045e (top-eco-31 with lg-019), rebuilt from that
commit into a folder of their own, with the check's own extraction. The
baseline read the recorded figures exactly: worst input slack 286.1 ps with
the model and 284.9 ps flat, largest difference +1.27 ps, 500 pins over
1.0 ps. Each path was reported in ``sta`` with
``report_checks -format full_clock_expanded -fields {slew cap input_pin net}``
and the leaf drivers with ``report_dcalc``, one thread a session.

Cause
-----

On ``u_group0/credit_in[17]`` (falling data, rising capture) the model reads
728.15 ps and flat timing 727.05 ps, 1.10 ps apart:

==============================================  =========  =========  ==========
term (ps)                                       model      flat       difference
==============================================  =========  =========  ==========
data arrival at the partition                   633.53     633.60     -0.07
top clock path to the partition's leaf driver   1346.17    1346.17    0
leaf driver ``clkbuf_leaf_0_clknet_middle_0``   21.76      20.86      +0.90
its effective load (total 14.19 fF in both)     12.98 fF   10.93 fF
check at the boundary                           -7.65      -7.85      +0.20
uncertainty and CRPR                            -33/33.25  -33/33.25  0
==============================================  =========  =========  ==========

The data side and the top's driver of the data pin agree: the model's pin
capacitance of 0.75 fF already holds the short wire to the first buffer, so
the data pin's load is the same 4.38 fF both ways. The derates agree too,
since the 1.13 on the partition cell acts on its arcs and not on its checks.

The difference is the partition's clock pin. Its port net is one straight
run of 871 ohm from the pin on the north edge to the root buffer in the clock
band at the middle of the partition, with 5.54 fF of wire, about half of it
behind that resistance. The model puts that capacitance on the pin as one
lumped load of 6.68 fF. Flat timing sees the network, whose pi model is
12.22 fF, 0.43 kohm and 2.55 fF against 14.47 fF, 0.14 kohm and 0.30 fF with
the model, so the top's leaf driver sees 2.05 fF less effective load flat
and is 0.90 ps faster at SS early. The model's checks still count the wire's
delay from an ideal port, so the wire's capacitance counts twice. Every input
check captures through ``core_clk``, which is why 500 of 504 pins move by
about the same amount, and the other classes, which launch on that clock,
take it as pessimism and read less with the model.

Trial
-----

Copies of the slow and fast views with 0.6 fF less capacitance on
``core_clk`` made the whole check pass (inputs at SS +0.7 ps at most, no
class above flat; 0.45 fF left +0.97 ps). That value is fitted to this
layout rather than derived, since a lower pin load also sharpens the clock
slew into the check, so it was not taken into the flow.

Fix
---

The fix at the cause is a clock buffer at the partition's clock pin, so that
the pin carries one gate and the run to the band lies behind a driver in both
views. It adds a buffer's delay to the partition's insertion, which the
top's balance then has to absorb under its 595 ps limit, with the top's
latest registers at 578.7 ps (s-top-07). It was not made, and
``model_vs_flat`` stays in the pending list with this cause.

Not checked
-----------

The typical view, hold at SS, setup at FF and the shift mode, and the leaf
drivers of the other copies beyond ``u_group3``, which shows the same
effective load. Why the difference was +0.59 ps on the layouts of commit
0cf738d was not found.
