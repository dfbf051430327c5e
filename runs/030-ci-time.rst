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

The parts now run two at a time on ``CI_CORES`` cores, each pinned to at
most half of them. The top's function run starts first, and beside it the
layout, its checks and the early runs go in turn, then the partition's
function run, which prerequisites hold back since make does not keep to the
order of its goals once a job waits. The partition is placed once, at one
thread under the stage checks, and every check of its layout reads that
placement. The top's early run reads early views of the placed partition
(``make early-views``), written with ideal clocks and parasitics estimated
from placement where the top's sign-off configuration reads the views.
Sign-off lists a level's synthesized netlist among a function run's inputs
when it is there, so each function run starts after its level's synthesis
has finished writing it.

The top's early run on the early views reads (commit f1d08a6):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 122 s
   PASS  constrained  19 of 19 items passed, 122 s
   PASS  sdc          22 of 22 items passed, 125 s
   figures: timed_endpoints=20180 exceptions=4 excepted_endpoints=32

Its ``constrained`` check passes ``views`` (no cell or macro on a signal net
without a Liberty view). With the slow view taken away, the same run fails
on every check with ``there is no file
build/cbfc_link_group/views/cbfc_link_group_slow.lib``.

One clean ``make ci`` from a clone of commit f1d08a6, at the default
``CI_CORES=4``, passed every part in 31.2 minutes. The times below are wall
times. Before, each target ran alone. After, two parts ran at a time with
two cores each.

=================================  ======================  ====================
part                               before (d60e649)        after (f1d08a6)
=================================  ======================  ====================
synthesis, partition               16 s, 4 threads         18 s, 1 thread
synthesis, top                     not in CI               6 s, 1 thread
floorplan and placement            35 s and 41 s in        70 s, once,
                                   ci-flow, 40 s in early  1 thread
floorplan and scan check           7 s                     under 10 s
equivalence                        49 s, 4 threads         51 s, 1 thread
early, partition                   306 s, six sessions     540 s, ``-j 2``
                                   at once
early views, four sessions         none                    25 s
early, top                         not in CI               125 s, ``-j 2``
function, partition                542 s, ``-j 4``         1029 s, ``-j 2``
function, top                      1150 s, ``-j 4``        1712 s, ``-j 2``
``make ci``                        2207 s, the four        1870 s
                                   targets in turn
processor time                     6705 s                  6422 s
=================================  ======================  ====================

Before, ``ci-flow`` took 149 s and ``early-cbfc_link_group`` 367 s in
all. The machine carried other work during both runs (load average 12 to 17
on 15 cores), so single times can move by some percent. Coverage and the
mutant scores came out as before at both levels (partition 100% lines,
95.7% branches, 26 of 30 and 19 of 20 mutants; top 99.9%, 97.2%, 29 of 30
and 19 of 20).

An earlier split (commit de90235) gave the top's function run half the
cores, the partition's a quarter, and the rest to one-thread jobs for the
layout and early runs. Its clean ``make ci`` took 1833 s, with the
partition's function run at one core (1812 s) setting its end. The two
splits take the same time at four cores, and the one kept has the simpler
bound. Sign-off's runs go above their ``-j`` for short spells: sampled every
15 s, the run's own processes used 3.4 cores on average and up to 5.2.

A second clean ``make ci`` at commit c93fac3, which differs only in
removing nothing before the run, passed in 1849 s (30.8 minutes). Its top's
function run took 1015 s against 1712 s in the run above, and the
partition's 909 s, which then set the end behind the layout and early runs
(573 s for the partition's early run, 134 s for the top's). The spread comes
from the other work on the machine.

At four cores the processor time alone needs about 27 minutes. ``.ci/run``
gives eight cores, which puts each function run and each early run at
``-j 4`` (the function runs took 1150 s and 542 s alone at ``-j 4``
before). That count was not run here, so its time is an estimate of about
20 minutes from the figures above.
