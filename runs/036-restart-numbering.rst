Numbers across a core reset, the idle count and the AXI handshake edge
======================================================================

Three legal inputs were handled wrongly by release 1.1. Each was mended at its
cause in the RTL (commit 360e89d), the documents state the new rules, and the
protocol change was run through the messages model and reviewed (design
review U1 to U10). The change was laid out once, as a new run from synthesis
(lg-023 and top-046), since all three faults sit in logic that the routed
databases hold in many places.

Faults and causes
-----------------

- A block reset alone numbered each pair's fields from 1 again, and its
  restart set the peer's word to 0. A header that its link layer held across
  the reset, numbered 1000, reached the peer after the restart, was taken as
  newer with a gap, and moved the word to 1000. Every later field of the pair
  then read d of 16,384 or more and was dropped as stale, the resync included,
  so the pair drained. The cause is that a restart did not separate the
  numbers used before a reset from those used after it.
- The picker restarted a link's idle count at every launch, resync cells
  included. With RESYNC_INTERVAL 4 each link launches a resync at most every
  192 cycles, so at IDLE_TIME 255 no link became due a credit cell, and four
  released credits of (3, 2) never left.
- The AXI channel raised its readies for valids seen one edge earlier and,
  at the handshake edge, committed the address and data that its port
  registers had taken in the cycle before. A master that had withdrawn its
  valids in its reset had its reset cycle's address and data written
  (LIMIT of link 40, priority 6 read 1000).

Mends
-----

- The bank clear keeps each freed word's sequence number (write mask), so a
  pair numbers on across a core reset. A restart carries the pair's number in
  its value, and the receiver sets its word to that number with a count of 0.
  A launch whose field leaves the block always completes its freed-word write
  before the clear takes the port, so every field launched before the reset
  is numbered at or before the restart's number.
- Only data and credit-cell launches restart a link's idle count.
- The channel takes address and data from the pins at the handshake edge and
  drops the transfer, without a response, when the valids are low there.

Checks
------

The messages model now lets fields sent after a reset of one side pass the
headers held from before it. With the old numbering it fails in a 14-step
trace (``tests/cases/model_old_header_after_restart.txt``); with the kept
numbering it explores 20,326,433 states without error in 180 s, and the
pipeline model 1,335,705 states in 93 s (``make model``, four threads).

The bench gained three scenarios, each joined to an existing run so that the
list keeps twelve: ``restart_number`` after ``order`` (the far block's restart
with value 1000, its held header 1000 stale, counter 3, and the block itself
as the reset side), ``idle_credit`` after ``latency`` (the loopback case: all
8 cells granted, the credit cell 255 to 287 cycles after the last data
launch) and ``axi_withdraw`` after ``axi_reset`` (LIMIT of link 40 keeps 9,
link 5 reads 7 or 100, no response). On the RTL of release 1.1 they failed as
follows, at both levels, and on the mended RTL they pass:

.. code-block:: text

   restart_number_receive     grants of (2, 1) after the restart, old header 1000 and headers 1001 to 1003 is 5, expected 3
   restart_number_reset_side  number that the restart of (6, 4) carried is 0, expected 2
   idle_credit                cells of (3, 2) granted is 4, expected 8
   axi_withdrawn              LIMIT of link 40 priority 6 after the withdrawn write is 1000, expected 9

The read of ``axi_withdraw`` passes on both: a read changes nothing, and the
reset drops its response, so the ports cannot tell the two designs apart. The
reference model learns each pair's first number after power-up, since the
banks then hold any value, and every run also passed from all-ones and from
random initial values. Since the model follows the mended rules throughout,
every run of the list now fails on release 1.1's RTL, most of them on the idle
rule. Three more checks answer mutants that survived a second draw of the
partition's mutants (the header pointer after a reset, the first resync after
a reset, pending credits across a resync). The bench takes 14 to 17 s of
simulation a level.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Result
   * - lg-023
     - The partition from synthesis: WNS +51.9 ps, hold +10.5 ps, 10,199.7
       um2, no router violation.
   * - top-046
     - The top with lg-023: WNS +18.0 ps, hold -8.9 ps before the routed ECO.
   * - top-eco-35
     - The shift pass stopped at the placement check: the slew repair's
       placement of a new buffer had shifted two neighbours by a site, and
       locked there they overlapped. The ECOs now legalize moved cells as well.
   * - top-eco-36
     - Sign-off's slack failed hold at FF on the cell bus inputs, -4.9 ps in
       func (44 endpoints) and -6.8 ps in shift (67). This session's two
       corners put the input delays' reference register 20 ps later than
       sign-off's one corner does (+13.0 ps against -4.9 ps on cell_in[122]).
       The input margin of the hold ECO went from 16 to 28 ps.
   * - top-eco-37
     - Sign-off's slack passes, but the clock tree script read 117.0 ps of
       skew at the top, against 100 ps. The cell bus stages' routed trees came
       35 to 60 ps earlier than the tree's balance on placement estimates had
       judged (stage two, slice 5, at 456.0 ps against a latest register at
       573.1 ps).
   * - top-eco-38
     - The functional ECO now puts a balance buffer in front of each gate
       whose registers lie on average more than 90 ps before the latest
       register, and in front of each ungated register more than 95 ps before
       it: 19 buffers. Skew 94.0 ps at the top and 99.6 ps across the
       hierarchy, sign-off's slack +15.1 ps setup and +4.4 ps hold, no router
       violation.

The pin placer reordered 640 of the top's 2,313 pins and 63 of the
partition's 1,756 after the new synthesis, so the pin orders in ``doc/``
changed with this run.

With the idle rule mended, a fully loaded link whose slot went to a resync
is due a credit cell at its next slot at the idle time's reset value of 32, so
data grants fall from 3.5554 to 3.5145 per ns in the workload run, while the
launch rate stays 3.6004 G cells/s (design review U7).

Not checked here: the skew aim of 85 ps is still missed (99.6 ps across the
hierarchy), and the review's items U9 (bring-up's limit write before a resync
since the drain) and U10 (a sequence flag after a second reset) are open.
