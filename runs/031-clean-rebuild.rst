Rebuild from a clean clone
==========================

A clean clone of commit b871066, with an empty build folder of its own, was
built with ``make all NUM_THREADS=8``: both levels from synthesis to the
top's routed ECO, the partition's views and the pictures. It took 18 min
26 s and ended with exit 0. Every result that sign-off reads is byte-equal
to the signed-off one (lg-019, top-042 with top-eco-31):

======================================  ==================  =====
file                                    sha256 (first 16)   equal
======================================  ==================  =====
cbfc_link_group/5_final.gds             a7da3744af8a84d4    yes
cbfc_link_group/5_final.def             3b4ab17423db1e60    yes
cbfc_link_group/views/..._slow.lib      96b9ad6a2564b58a    yes
cbfc_top/6_eco.gds                      aee1203cbe3b07fb    yes
cbfc_top/6_eco.def                      5f297da4d392eb96    yes
cbfc_top/6_eco.v                        8fe606230a25c611    yes
======================================  ==================  =====

In the same clone, ``make signoff-cbfc_link_group SIGNOFF_JOBS=8`` ran the
partition's whole sign-off without ``--record``, in 30 min 48 s::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS cbfc_link_group: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its figures equal those that s09 recorded. The lock check has nothing to
compare in a clone outside the project's own folder.

Not run: the top's whole sign-off and ``make checks`` from the clean clone,
so ``make signoff`` as a whole was not repeated there.
