Clean clone of a11ec44: release runs of both levels
===================================================

A clean clone of commit a11ec44, beside the project's folder and with an
empty build folder of its own, was built with ``make all NUM_THREADS=8`` in
11 min 27 s (exit 0). The layouts are byte-equal to those that s10 and
s-top-08 signed off from commit 0eab0ed: ``cbfc_link_group/5_final.gds``
33ba2134b52983a3 and ``cbfc_top/6_eco.gds`` 233c655b700a8f39 (sha256, first
16 digits). The commits after 0eab0ed change documents, the pending list and
the floorplan check only. ``make pin-orders clock-trunk-reports`` there left
the committed copies unchanged.

Partition, with the release bars
--------------------------------

``signoff run signoff/cbfc_link_group.toml --release -j 8`` took 25 min 0 s,
beside a CI run at four cores::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      2 of 2 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS cbfc_link_group: 30 passed; not applicable: frozen, antenna, levels, faults

The record check finds the figures of s10 within its bounds.

Top, with the release bars
--------------------------

``signoff run signoff/cbfc_top.toml --release -j 8`` took 35 min 34 s, the
hand-off build beside it::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      2 of 2 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS cbfc_top: 31 passed; not applicable: frozen, antenna, faults

The levels check reads the partition's release run above, and the record
check finds the figures of s-top-08 within its bounds.

Hand-off views
--------------

``make -j1 handoff NUM_THREADS=4`` in the clone, beside the top's run, ended
with exit 0 after 25 min 8 s. It wrote 20 files for each level, 734 MB for
the partition and 836 MB for the top, with the written constraints read back
cleanly in every mode and corner.

CI
--

``make ci CI_CORES=4`` with an empty home folder and a build folder of its
own, in the project's folder beside the partition's release run, passed in
23 min 46 s. Its sign-off steps read the layouts and views in the project's
``build`` folder, so it was not a clean-clone CI run. The floorplan check
printed ``OPEN  utilization 56.1% against 54% (within 2 points) (pending:
partition_utilization)``.

Not run
-------

``make signoff`` as one command; its steps ran one by one, the project's
checks in s-top-08 on the same layouts, and it would exit 1 on the two
failing project checks. The project's checks were not run again in this
clone, since its layouts are byte-equal to those that they read.
