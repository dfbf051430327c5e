CI time
=======

``make ci`` took about 38 minutes from a clean clone. Each of its targets
was timed alone at commit d60e649, in an empty build folder, at four threads
and ``SIGNOFF_JOBS=4``. The two function runs of the sign-off command took
three quarters of the time. The partition was placed three times: once by
``early-cbfc_link_group`` without the stage checks, once by ``ci-flow``
under them, and once more when ``ci-flow`` called the floorplan check from a
make without ``CI_FLOW``. The content stamps of the floorplan and placement
hold ``CI_FLOW``, so that call placed the partition again, and the floorplan
check and equivalence read a placement that the stage checks had never
seen. The early run had no core count and ran all six of its timing
sessions at once. The top's early run was not in CI, because it needs the
partition's views, which only the routed partition gave.

The parts now run side by side on ``CI_CORES`` cores. The top's function
run gets half of them, the partition's a quarter, and the rest run the
layout, its checks and the early runs as jobs of one thread. The partition
is placed once, at one thread under the stage checks, and every check of its
layout reads that placement. The top's early run reads early views of the
placed partition (``make early-views``), written with ideal clocks and
parasitics estimated from placement where the top's sign-off configuration
reads the views. Sign-off lists a level's synthesized netlist among a
function run's inputs when it is there, so each function run starts after
its level's synthesis has finished writing it.

The top's early run on the early views reads:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 146 s
   PASS  constrained  19 of 19 items passed, 146 s
   PASS  sdc          22 of 22 items passed, 148 s
   figures: timed_endpoints=20180 exceptions=4 excepted_endpoints=32

Its ``constrained`` check passes ``views`` (no cell or macro on a signal net
without a Liberty view). With the slow view taken away, the same run fails
on every check with ``there is no file
build/cbfc_link_group/views/cbfc_link_group_slow.lib``.

One clean ``make ci`` from a clone of commit de90235, at the default
``CI_CORES=4``, passed every part in 30.5 minutes. The times below are wall
times. Before, each target ran alone. After, the parts overlapped, and the
function runs had fewer cores each.

=================================  ======================  ====================
part                               before (d60e649)        after (de90235)
=================================  ======================  ====================
synthesis, partition               16 s, 4 threads         18 s, 1 thread
synthesis, top                     not in CI               7 s, 1 thread
floorplan and placement            35 s and 41 s in        89 s, once,
                                   ci-flow, 40 s in early  1 thread
floorplan and scan check           7 s                     7 s
equivalence                        49 s, 4 threads         54 s, 1 thread
early, partition                   306 s, six sessions     762 s, ``-j 1``
                                   at once
early views, four sessions         none                    27 s
early, top                         not in CI               148 s, ``-j 1``
function, partition                542 s, ``-j 4``         1812 s, ``-j 1``
function, top                      1150 s, ``-j 4``        1673 s, ``-j 2``
``make ci``                        2207 s, the four        1833 s
                                   targets in turn
processor time                     6705 s                  6185 s
=================================  ======================  ====================

Before, ``ci-flow`` took 149 s and ``early-cbfc_link_group`` 367 s in
all. The machine carried other
work during both runs (load average 12 to 17 on 15 cores), so single times
can move by some percent.

At four cores the processor time alone needs about 26 minutes, and the
partition's function run at one core set the end of this run. ``.ci/run``
gives eight cores, which puts the top's function run at ``-j 4`` (1150 s
alone before), the partition's at ``-j 2`` and two layout jobs side by side.
That split was not run here, so its time is an estimate of about 20 minutes
from the figures above.
