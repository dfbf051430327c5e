Clean clone of 909d7c0: release runs of both levels
===================================================

A clean clone of commit 909d7c0, with an empty build folder of its own, was
built with ``make all NUM_THREADS=8`` in 9 min 33 s (exit 0, started from
c220e7c and pulled to 909d7c0, which changes records and the README only).
The layouts are byte-equal to those that s12 and s-top-09 signed off:
``cbfc_link_group/5_final.gds`` e7f4f77268576211 and ``cbfc_top/6_eco.gds``
dc3c140df54d8012 (sha256, first 16 digits). ``make pin-orders
clock-trunk-reports`` there left the committed copies unchanged.

The first release run of the partition, with the clone in a folder that
had no copy of the locked limits beside it, passed but compared no limits
(its lock check read N/A). The clone was moved to where the locked limits
are found, and both release runs below ran there.

Partition, with the release bars
--------------------------------

``signoff run signoff/cbfc_link_group.toml --release -j 8`` took 21 min 13 s,
beside a bench task of four threads::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      2 of 2 items passed, 0 s
  PASS  gatesim      24 of 24 items passed
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS cbfc_link_group: 30 passed; not applicable: frozen, antenna, levels, faults

The record check finds the figures of s12 within its bounds.

Top, with the release bars
--------------------------

``signoff run signoff/cbfc_top.toml --release -j 8`` took 31 min 36 s,
beside the head's own bench checks at four and five jobs::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      2 of 2 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 901 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS cbfc_top: 31 passed; not applicable: frozen, antenna, faults

The levels check reads the partition's release run above, and the record
check finds the figures of s-top-09 within its bounds. ``make handoff`` was
not run in this clone.

CI
--

``make ci CI_CORES=4`` in a second clean clone of 909d7c0, with an empty
home folder and a build folder of its own, beside the first partition run
above, passed in 25 min 26 s. The floorplan check printed ``OPEN utilization
56.2% against 54% (within 2 points) (pending: partition_utilization)``. Its
lock checks read ``N/A``, as the clone had no locked limits beside it.
