Hand-off views of both levels
=============================

``make handoff`` wrote the views of lg-019 and top-eco-31 into
``build/handoff/cbfc_link_group`` and ``build/handoff/cbfc_top`` at commit
7a93a12 with the fix of commit d4739a9 (the top's view constraints read the
partition model derates). It ran at two jobs of two threads and took 18 min 26 s.

Each level has 20 files:

=================================  ====================================  ==========================
view                               files                                 notes
=================================  ====================================  ==========================
routed database and its DEF        LEVEL.odb, LEVEL.def                  top: stage 6_eco
layout stream                      LEVEL.gds                             the top's holds the four
                                                                         partitions at their places
abstract                           LEVEL.lef                             top: supply pins on the
                                                                         full M9 straps
timing model, per corner           LEVEL_slow.lib, _typical, _fast       one session a corner
netlist                            LEVEL.v, LEVEL.pg.v                   without and with supply pins
parasitics, per corner             LEVEL_slow.spef, _typical, _fast      one extraction of the DEF,
                                                                         as sign-off reads it
constraints, per mode and corner   LEVEL_func_slow.sdc and so on (6)     resolved by the timer
pin order, clock trunk report      LEVEL_pin_order.csv,                  equal to ``doc/``
                                   LEVEL_clock_trunk.rpt
=================================  ====================================  ==========================

The folders hold 722 MB (partition) and 843 MB (top). The largest files are
the top's database (253 MB), stream (204 MB) and DEF (109 MB), and the
partition's parasitics (119 MB a corner).

Checks made in the same run:

- Every written constraints file read back in a bare timing session with
  the netlist and libraries, and timed the same worst setup and hold and the
  same unconstrained endpoints as the project's constraints
  (``sdc check: PASS``, twelve files).
- The top's stream holds each partition's stream at the partition's place
  and orientation (``gds blocks: PASS``).

The clock trunk reports give 98.8% of 12,488 um of trunk wire on M6-M7 at the
top and 97.6% of 4,295 um on M5-M6 in the partition, against 95%. They and
the pin orders equal the copies in ``doc/`` (sign-off's rebuilt check, runs
of the partition and the top at the signed-off commit).

Not done here: the views were not read by another tool than the ones that
wrote them, and ``make handoff`` was not run from a clean checkout.
