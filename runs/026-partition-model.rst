Partition model against flat timing
===================================

The top is signed off with each partition as its timing model. The model is
written from the routed partition, one corner in each session, with the
grade derates of that corner loaded. The model-against-flat check
(``make model-vs-flat``, ``scripts/model_vs_flat.tcl``) times the top twice
at SS for setup and at FF for hold: with the model, as sign-off does, and
flat with the four partitions' netlists and parasitics, as flat timing does.
It compares the slack of three classes of register path across a partition's
boundary:

- top registers to partition inputs, by partition pin (the model's own check
  against the worst flat path that enters by that pin),
- partition outputs to top registers, by endpoint,
- the cell bus lanes through the partitions, by second-stage endpoint.

It fails where the model's slack is above the flat slack by more than 1 ps,
and where a pin or endpoint is found at one level only. Paths from or to a
top port are left out: their budgets count from the mean clock arrival at
the registers, which flat timing takes over the partitions' registers too,
so ``scan_in`` reads about 19 ps more hold slack and ``scan_out`` about
15 ps less with the model, whatever the model holds.

Cause
-----

On the layouts of commit 0cf738d (top-eco-23 with lg-018) and the views of
that snapshot, the model's checks matched flat timing to about a picosecond.
Setup at the inputs at SS differed by at most +0.59 ps. A fast view written
again from the same layout with the derates removed just before the model
is written has the hold check of ``credit_in[17]`` at 46.3 ps where the view with
derates has 61.4 ps, so the checks carry the derates. Its arc from
``core_clk`` to ``grant_out[0]`` is the same in both (190.2 ps at the
smallest load), so the arcs carry none and take the top's cell derate.

That derate is the data cells' (0.95 early at FF). In flat timing the
partition's clock insertion, which is 103 to 112 ps of such an arc, takes
the clock cells' aging derate (0.92 early). Every one of the 352 register
endpoints fed by partition outputs read 2.7 to 4.4 ps more hold slack with
the model than flat. Two smaller differences remain, which are not derates:
the lanes' arcs read up to 3.5 ps faster than flat at SS (35 endpoints over
1 ps, among them the valid bit's), and the hold checks at the inputs up to
1.2 ps smaller at FF. Views written again from the parasitics of
``flow/extract.tcl`` closed the second but left the lanes at 3.3 ps and
raised setup at the inputs to 1.2 ps, so the views were left as they are.

Fix
---

The top's constraints set derates on the partition's library cell, once the
model is read (commit b62e1ec in the grade script; later in
``partition_model.tcl``, a file that only the top's constraints read, so that
the partition's own constraints and layout stay as they were): at SS 4% more
late derate on its cell delays
(1.13), at FF the clock cells' 0.92 early and 1.08 late, and at FF 1.02 early
on its checks, which raises every hold check at its inputs by 2%. Flat
timing has no such library cell, so it is unchanged. The integration notes
give the table.

Result
------

====================  =====================  =====================  =====================
class (corner)        worst model / flat,    largest difference     largest difference
                      before                 before (paths over     after (paths over
                                             1 ps)                  1 ps)
====================  =====================  =====================  =====================
inputs (SS setup)     +308.9 / +309.1 ps     +0.6 ps (0 of 504)     +0.6 ps (0 of 504)
outputs (SS setup)    +334.9 / +337.2 ps     -0.7 ps (0 of 352)     -15.0 ps (0 of 352)
lanes (SS setup)      +256.1 / +254.4 ps     +3.5 ps (35 of 781)    -4.6 ps (0 of 781)
inputs (FF hold)      +51.6 / +51.3 ps       +1.2 ps (2 of 504)     -0.3 ps (0 of 504)
outputs (FF hold)     +10.2 / +6.9 ps        +4.4 ps (352 of 352)   -1.4 ps (0 of 352)
lanes (FF hold)       +159.2 / +159.2 ps     +0.2 ps (0 of 781)     -3.0 ps (0 of 781)
check                                        FAIL                   PASS
====================  =====================  =====================  =====================

The difference is the model's slack less the flat slack. After the fix the
worst model slacks are +308.9, +319.2 and +246.2 ps at SS and +50.0, +4.6 and
+156.1 ps at FF. Both runs read the same flat sessions, which the fix does
not touch: ``make -j2 model-vs-flat`` at commit b62e1ec (about 52 minutes,
most of it in the two flat sessions), and for the state before, the model's
sessions with the grade script of commit cac0832 compared with those flat
sessions. The run before was the check's first failing run, and it stopped
on a fault of its own report, which commit d7b6f27 mends; the figures above
are from the mended report.

The run before the fix reported, at FF::

  outputs, fast corner, hold: 352 pins or endpoints, 352 with the model above flat by over 1.0 ps
    pin or endpoint                                  model      flat difference
    u_north_ports.n_grant[47]$_DFF_P_/D               10.2       6.9       3.3
    u_north_ports.n_grant[40]$_DFF_P_/D               19.1      15.6       3.6

and at SS::

  lanes, slow corner, setup: 781 pins or endpoints, 35 with the model above flat by over 1.0 ps
    u_cell_stage2.g_slice[0].data[6]$_DFF_P_/D       518.6     515.1       3.5
    u_cell_stage2.g_slice[6].data[7]$_DFF_P_/D       480.5     477.1       3.4
    u_cell_stage2.g_slice[0].u_gate.u_icg/ENA        256.2     254.4       1.8

Four bits of ``limit_in`` in each copy have no timed path at either level,
and ``scan_en`` is held by case analysis.

Not checked
-----------

The comparison covers setup at SS and hold at FF in the functional mode.
Hold at SS, setup at FF and the shift mode were not compared, though the
derates apply there too. The fix was not run through sign-off's own timing
checks, whose ``sdc`` check judges derates on instances, since no layout of
this working copy was built. The top's hold repair will see the
partition's outputs up to 5.7 ps worse at FF than before.

On the signed-off layouts
-------------------------

``make model-vs-flat`` on top-eco-31 with lg-019 (commit 9c120d1 for the
check, the layouts of commit 2cc3b62), with the derates in the top's own
constraints file::

  model against flat: slow inputs worst model 286.1 ps, worst flat 284.9 ps, largest difference +1.3 ps
  model against flat: slow outputs worst model 354.3 ps, worst flat 371.2 ps, largest difference -15.6 ps
  model against flat: slow lanes worst model 218.5 ps, worst flat 226.4 ps, largest difference -4.8 ps
  model against flat: fast inputs worst model 30.9 ps, worst flat 33.6 ps, largest difference -2.3 ps
  model against flat: fast outputs worst model 21.2 ps, worst flat 23.2 ps, largest difference -1.4 ps
  model against flat: fast lanes worst model 156.6 ps, worst flat 160.2 ps, largest difference -3.5 ps
  model against flat: FAIL: model slack above flat slack, or paths found at one level only

Hold at FF and the outputs and lanes at SS read less slack with the model than
flat on every endpoint. Setup at the partition's inputs at SS reads 1.2 to
1.3 ps more with the model on 500 of 504 pins, against the tolerance of 1.0 ps
(0.6 ps on the layouts of commit 0cf738d). The slack there is 285 ps or more.
A 1% late derate on the partition cell's checks at SS would cover it. It was
not made, because a change of the top's constraints rebuilds the top's layout,
which had by then gone into its whole sign-off run; the miss stands in the
pending list as ``model_vs_flat``.
