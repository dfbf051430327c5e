Cell bus lanes with coupling counted twice
==========================================

The 770 cell bus lanes cross the partitions on one M6 track each, with one
free track between lanes, and every span of about 100 um is driven by a
BUFx24. All lanes switch on the same edge from equal drivers over equal
spans, so a lane can see both neighbours switch against it. Sign-off grounds
the coupling capacitance once, so its figures hold for quiet neighbours. The lane coupling check (``make lane-coupling``,
``scripts/lane_coupling.tcl``) times the top with its four partitions flat at
SS with every coupling capacitor counted twice. It checks the transition at
every load of a lane net (the four top spans, the partitions' lanes and the
second stage's fan-out) against 70 ps, and the setup slack of every path
through the lanes, from the first stage to the second, against 0.

Inputs
------

The runs read the layouts of commit 0cf738d (top-eco-23 with lg-018). Both
levels' parasitics are extracted from their DEF by ``flow/extract.tcl``, and
the top's file is identical to sign-off's own SS extraction apart from its
date line. The timer's ``read_spef -coupling_reduction_factor`` changed
nothing here: a lane span read 12.53 fF and the same slew with a factor of 1
or 4, with or without ``-reduce`` or ``-keep_capacitive_coupling``. The check
therefore reads copies of the SPEF files in which every coupling capacitor is
scaled (``scripts/scale_coupling.py``). Scaled by 4, the same span read
37.51 fF, which is its 4.19 fF to ground plus four times its 8.33 fF of
coupling.

Result
------

======================================  ==========  ==========  ============
figure (SS, flat)                       once        twice       four times
======================================  ==========  ==========  ============
lane loads over 70 ps (of 7,710)        0           850         2,987
worst lane transition                   59.1 ps     106.9 ps    201.6 ps
worst setup through the lanes           +248.3 ps   +149.4 ps   -33.9 ps
setup endpoints failing (of 781)        0           0           5
check                                   PASS        FAIL        FAIL
======================================  ==========  ==========  ============

All three runs are ``make lane-coupling`` at commit dcb9ff4 with
``LANE_COUPLING`` set to 1, 2 and 4, one thread each, about 12 minutes a run.

With the coupling counted twice the check fails on 850 of the 7,710 lane
loads, by up to 36.9 ps. Every kind of span has misses:

=============================================  ===========  ===========================
span                                           worst, once  worst and loads over, twice
=============================================  ===========  ===========================
launch strip to ``u_group0`` (south-west)      55.2 ps      99.6 ps, 45
launch strip to ``u_group2`` (north-west)      53.5 ps      95.5 ps, 32
``u_group0`` to the column repeaters           55.3 ps      91.1 ps, 278
``u_group2`` to the column repeaters           55.2 ps      93.8 ps, 277
column repeaters to ``u_group1`` (south-east)  54.9 ps      97.6 ps, 28
column repeaters to ``u_group3`` (north-east)  57.6 ps      104.5 ps, 21
``u_group1`` to the second stage               59.1 ps      106.9 ps, 75
``u_group3`` to the second stage               53.0 ps      88.8 ps, 94
=============================================  ===========  ===========================

The partitions' own lane nets (the hold buffers and the middle repeater) stay
at 23.3 ps, and the second stage's fan-out at 44.6 ps. Setup through the
lanes keeps +149.4 ps, so the coupling costs about 99 ps of delay on the
worst path but no setup miss. The report of the run with the coupling counted
twice begins::

  transition at lane loads, limit 70 ps: 7710 loads, 850 over
      106.9 ps  u_cell_stage2._0969_/A          out of u_group1
      104.5 ps  u_group3/hold27018/A            into u_group3
       99.6 ps  u_group0/hold26610/A            into u_group0
       97.8 ps  u_group3/hold27402/A            into u_group3

The worst setup path is the valid bit through ``u_group2`` and ``u_group3``
into a second-stage clock gate.

Known-bad input
---------------

The check was seen to fail on a known-bad input: the same layouts with
every coupling capacitor counted four times. That is about the coupling of
lanes on adjacent tracks counted twice (23.7 fF against about 13 fF for a
spaced lane, runs/022), and adjacent lanes already failed at 79.7 ps with
their coupling counted once. The check printed 2,987 loads over the limit
and five setup misses, and exited 1.

Not checked
-----------

Hold through the lanes with neighbours switching the same way, which speeds
a lane up, was not checked, nor was the FF corner. The factor of 2 is the
usual bound for a victim whose two aggressors switch against it at the same
time. It does not model the timing window of the aggressors or their slew,
so the misses are a bound, not a prediction. The choice among a second
repeater in each partition, wider spacing and shield tracks is left open,
and the miss stands in ``signoff/pending`` as ``lane_coupling``.
