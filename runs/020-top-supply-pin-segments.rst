Partition supply pins in segments
=================================

Every whole run of the top left the static drop open: s-top-04 read 1.640%
on VDD and 1.645% on VSS against the top's share of 1.4%, with the worst
point at the partitions' pins in the middle of each partition (runs/017).

Cause
-----

The sign-off command's drop analysis takes a hardened block's current where
the block's supply pin shapes are, and puts the current of each shape at the
shape's centre. The partition's abstract gave each M5 strap as one shape of
the partition's full height (90.72 um), so the centre of every shape, and
with it the whole current of each partition, lay in its clock band, where no
cell draws any. The top's stacks next to the band then carried most of it:
in a trial on top-eco-11, the two rows of M8 stacks beside the band took 34
and 14 mA of each partition's 56 mA.

Fix
---

The abstract (``flow/write_abstract.tcl``) now gives each M5 VDD and VSS
shape as segments of half the spacing between the top's M8 straps, 3.1725 um
of the 6.345 um spacing, with boundaries midway between straps so that every
stack from M8 lands inside one segment. Inside the clock band, which closes
M6, the boundaries give way to one at the band's centre, since a segment
wholly under the band's obstruction stops the top's power grid (PDN-0006, seen
on the first build with the segments, top-026). The layout and the stream of
the partition are unchanged; only the LEF view differs, 137 shapes given as
4,417 rectangles.

Trial
-----

The sign-off command's drop check alone (``--only ir``, two jobs) on the
routed top of top-eco-11 with the segmented abstract, before the band rule:

====================================  ==============  ==============
figure                                one shape       segments
====================================  ==============  ==============
drop, VDD / VSS                       1.640/1.645%    PASS, 0.86%
worst point                           partition pins  cell bus launch
                                                      cells, 6.0 mV
partition pins                        11.5 mV         1.4 mV
====================================  ==============  ==============

A split at a quarter of the spacing gave the same figures, so the spread has
converged. The "one shape" column is s-top-04. The whole run on the built
layout is s-top-05.

A whole run on top-eco-11 was stopped before its drop check could count: the
partition's stream had been written again from the same layout, and the
writer's time stamps gave it a new digest, so the command found no sign-off
report of the partition for it and counted the partitions at 0 mW. The
stream writer now leaves time stamps out (``flow/merge_gds.py``), and a
partition rebuilt from the same layout keeps its digest.
