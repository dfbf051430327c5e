Idle count after a resync
=========================

The idle rule of design review U2 left a link's idle count running through a
resync launch. On a fully loaded link at the reset values (IDLE_TIME 32,
RESYNC_INTERVAL 64) the slot after each resync then went to a credit cell: the
link launched data at t and t + 16, the resync took t + 32, and at t + 48 the
count had reached 32 with credits pending, so a credit cell went ahead of the
data. Each resync cost two data slots, and the data grants of the workload run
fell from 3.5554 to 3.5145 per ns (design review U7).

Cause and fix
-------------

The 16 cycles of the resync's slot were counted as idle time, although the
link had no slot for data in them. A resync launch now takes those 16 cycles
off the count, down to no less than 0, and still does not restart it. A
fully loaded link is then never due a credit cell at IDLE_TIME 17 or more,
and a link without data still becomes due when its resyncs come more often
than IDLE_TIME, which was U2's case. The picker's registered count becomes
``idle - 15`` at a resync launch (``1`` where it was 16 or less), against ``2``
at a data or credit-cell launch. The bench's model of the count and the
pipeline protocol model follow the same rule. At the pipeline model's scale
(IDLE_TIME equal to the link gap of 2) the rule leaves 0 where a restart
did, and the model passes with the same 1,335,705 states in 94 s.

New case
--------

The bench's case ``loaded`` (``+test=workload +then=loaded``, so the sign-off
list keeps twelve runs) keeps four cells requested on every pair of all 64
links at the reset values with every limit 255, releases each granted cell 1
to 30 cycles after its grant, and loops every field of ``s_credit_out`` back
to ``s_credit_in`` of its own link 1 to 20 cycles later. Over 6,000 cycles
after a warm-up of 1,000 its data grants must reach 3.54 per ns
(``loaded_data_rate``), and after the requests stop every counter must be
back at 255 with no credit pending. Before the reset that starts it, the case
writes RESYNC_INTERVAL 0 and waits 64 cycles, so that no resync is picked as
the reset arrives (see below). The run takes 22,085 cycles, of which the
case's set-up (reset, clears and 512 limit writes) takes 7,538.

The bench's model of the count was checked against the picker's count
registers over all twelve runs by a probe outside the tree: they are equal at
every edge except the 10 edges between a reset's start and its arrival at the
picker, where the bench does not check. ``idle_credit`` now expects its credit
cell 271 to 288 cycles after the fourth grant, since one or two resyncs of the
link fall in the wait for 255.

Results
-------

Bench builds outside sign-off, on the RTL of commit 9180657 with the bench
of 1c7d472, and on the same tree with the picker of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Mended rule
     - Earlier rule
   * - ``loaded``: data grants per ns
     - 3.5527 (3.5515 to 3.5548 over simulator seeds 1 to 20)
     - 3.5083, ``loaded_data_rate`` fails
   * - ``loaded``: launches per ns
     - 3.6004
     - 3.6004
   * - ``workload``: data grants per ns
     - 3.5557
     - 3.5130, ``credit_cell_idle`` fails 526 times in the run
   * - ``idle_credit``: credit cell after the fourth grant
     - 271 cycles, passes
     - 255 cycles, ``idle_credit`` and ``credit_cell_idle`` fail

All twelve runs of the list pass on the mended RTL, the longest in 4.4 s.
Sign-off's own bench gives 3.5554 data grants per ns in ``workload`` and
3.5516 in ``loaded``, at 3.6004 launches per ns in both (s13, s14); the
builds above, with other simulator options, give slightly different
figures. The cause of the difference was not looked into.

Not checked here: the floor of the count, which no run reaches, since the
ready outputs rise about 259 cycles after a reset, when the count is near 255.
The first version of ``loaded`` showed a difference
between the bench's model and the RTL that the mended timing brought out: a
field picked while a core reset is on its way to the picker never leaves, since
the ports drop it at once, but its freed word is written, so the pair's restart
carries a number one past its last field that left (``resync_field`` and
``header_field`` misses). The same misses showed in ``restart`` then
``rx_reset`` with simulator seeds 2 and 4, and in sign-off's gate-level run of
it from random start 2 (s13). The Specification and the Interface now state
the rule, and the bench lets the first field of each pair after a reset be one
number further on, for at most 10 pairs of a group, the cycles of that wait
(``reset_skip``). ``loaded`` also keeps a quiet interval before its reset.
