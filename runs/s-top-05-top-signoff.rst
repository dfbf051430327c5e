Top sign-off, fourth recorded whole run
=======================================

The fourth recorded whole sign-off of ``cbfc_top`` ran on top-028 and
top-eco-14, with the partition's lg-015 (signed off in s07), all built from an
empty build folder at commit 0ee68c9: the segmented supply pins of runs/020,
the clock chains and input hold floor of runs/021. It ran from that commit at
eight jobs, took 4,067 s and was recorded (``--record``). 28 checks passed; the
only open check is electrical, on the cell bus, which stands in
``signoff/pending``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 809 s
   PASS  ir           2 of 2 items passed, 1392 s
           drop/VDD: 0.84243 % (at most 1.4), 5.9 mV at bus_launch277729 (46.548, 207.09)
           drop/VSS: 1.0959 % (at most 1.4), 7.67 mV at bus_launch277647 (50.274, 7.56)
   PASS  mutants      2 of 2 items passed, 3449 s
   PASS  drc          3 of 3 items passed, 3516 s
   PASS  clocks       13 of 13 items passed, 4062 s
           port_skew/func/SS/core_clk 0.019685 ns (at most 0.05555), ... 0 of 2150 port registers over
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  electrical   7 of 13 items passed, 805 s
           fail slew/func/SS: 1873 pins over; worst bus_repeater277610/A 0.4897 ns (at most 0.07)
   SIGNOFF OPEN cbfc_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

A first start of this run at commit 5fc7e2d was stopped after 20 minutes:
its drop check passed and so failed the pending row for the drop, which had
nothing left under it. The row was removed (commit 0ee68c9) and the run
started again.

The worst hold is +0.6 ps at FF in both modes, on a scan hop of the cell bus
second stage (``g_slice[3].data[14]`` to ``g_slice[11].data[13]``); the
routed hold repair read +3.3 ps in its own session, so the margin on
register-to-register hops at FF is thin. The drop's worst points are now the
cell bus launch cells at the die's north and south edges, no longer the
partitions' pins; the trial of runs/020 read 0.86%, before the segments inside
the clock band were merged.

==========================  ==========  ==========
figure                      s-top-04    s-top-05
==========================  ==========  ==========
checks passed               26          28
setup slack, SS (ps)        +77.1       +105.2
hold slack, FF (ps)         -0.6        +0.6
port skew, SS (ps)          37.4        19.7
clock skew, sign-off (ps)   65.2        47.6
clock latency (ps)          535.8       523.4
drop, VDD / VSS             1.64/1.64%  0.84/1.10%
power (mW)                  197.8       197.5
mutants, all / control      29/30 19/20 29/30 19/20
line / branch coverage      99.9/97.1%  99.9/97.2%
data pins over 70 ps, SS    1,905       1,873
==========================  ==========  ==========
