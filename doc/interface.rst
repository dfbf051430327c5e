=====================
Madtom-CBFC Interface
=====================

The block is seen through five interfaces: the link layer on the south edge,
the crossbar scheduler on the north edge, the AXI4-Lite registers, the ingress
block's cell bus from west to east, and scan. All functional ports of
``cbfc_top`` are registered beside their pins. The ports of the partition
``cbfc_link_group`` are listed as well, because the partition is signed off
separately. The function and protocol rules are given in *Madtom-CBFC
Specification*, and the figures P, Q and D named below in its section Sizes.

All inputs are sampled at rising edges of ``core_clk``, except the AXI4-Lite
ports, which are sampled at rising edges of ``axi_clk``. These are alternate
``core_clk`` edges and fall on the chip's AXI clock edges. A budget is the
latest input arrival or output required time outside the block, measured from
the clock edge. The earliest is 0 ps.

Top ports
=========

Index g (0 to 3) is the link group. Buses are packed with group g in slice g
(for example ``s_credit_in[48*g +: 48]``). The global link number is 16g plus
the link within the group.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - clock, 1.111 ns (10 ns in shift mode)
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - 555 ps
     - synchronous reset of the core, active low
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - 890 ps
     - synchronous reset of the AXI4-Lite channels, active low
   * - ``aclk_phase``
     - in
     - 1
     - core_clk
     - 555 ps
     - high in the ``core_clk`` cycle that ends with a rising edge of the
       chip's AXI clock, toggling each cycle
   * - ``s_credit_in``
     - in
     - 4 x 48
     - core_clk
     - 500 ps
     - credit fields received by the link layer, one per group per cycle
   * - ``s_release_in``
     - in
     - 4 x 16
     - core_clk
     - 445 ps
     - releases of receive buffers, one per group per cycle
   * - ``s_credit_out``
     - out
     - 4 x 48
     - core_clk
     - 555 ps
     - credit fields to send, one per group per cycle
   * - ``s_ready``
     - out
     - 1
     - core_clk
     - 555 ps
     - the link layer may send fields and releases
   * - ``n_request``
     - in
     - 4 x 24
     - core_clk
     - 390 ps
     - requests of the scheduler, one per group per cycle
   * - ``n_grant``
     - out
     - 4 x 16
     - core_clk
     - 390 ps
     - data grants, one per group per cycle
   * - ``n_ready``
     - out
     - 1
     - core_clk
     - 555 ps
     - the scheduler may send requests
   * - ``axi_awvalid``, ``axi_awaddr`` [16], ``axi_awprot`` [3]
     - in
     - 20
     - axi_clk
     - 890 ps
     - write address channel (``axi_awprot`` is ignored)
   * - ``axi_awready``
     - out
     - 1
     - axi_clk
     - 890 ps
     - write address accepted
   * - ``axi_wvalid``, ``axi_wdata`` [32], ``axi_wstrb`` [4]
     - in
     - 37
     - axi_clk
     - 890 ps
     - write data channel
   * - ``axi_wready``
     - out
     - 1
     - axi_clk
     - 890 ps
     - write data accepted
   * - ``axi_bvalid``, ``axi_bresp`` [2]
     - out
     - 3
     - axi_clk
     - 890 ps
     - write response
   * - ``axi_bready``
     - in
     - 1
     - axi_clk
     - 890 ps
     - write response taken
   * - ``axi_arvalid``, ``axi_araddr`` [16], ``axi_arprot`` [3]
     - in
     - 20
     - axi_clk
     - 890 ps
     - read address channel (``axi_arprot`` is ignored)
   * - ``axi_arready``
     - out
     - 1
     - axi_clk
     - 890 ps
     - read address accepted
   * - ``axi_rvalid``, ``axi_rdata`` [32], ``axi_rresp`` [2]
     - out
     - 35
     - axi_clk
     - 890 ps
     - read data and response
   * - ``axi_rready``
     - in
     - 1
     - axi_clk
     - 890 ps
     - read data taken
   * - ``cell_in``, ``cell_in_valid``
     - in
     - 768 + 1
     - core_clk
     - 610 ps
     - ingress cell bus, west edge
   * - ``cell_out``, ``cell_out_valid``
     - out
     - 768 + 1
     - core_clk
     - 610 ps
     - the same bus two cycles later, east edge
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - 2 ns in shift, 555 ps in func
     - scan shift enable, also the test enable of all clock gates
   * - ``scan_in``
     - in
     - 20
     - core_clk
     - 2 ns in shift, 555 ps in func
     - scan chain inputs (chains 4g to 4g + 3 in partition g, 16 to 19 in
       the top)
   * - ``scan_out``
     - out
     - 20
     - core_clk
     - 2 ns in shift, 555 ps in func
     - scan chain outputs

Partition ports
===============

All inputs other than ``core_clk`` and the cell bus lanes are registered at
the partition boundary, and all outputs other than the lanes come from flops.
The lanes carry the top's cell bus across the partition through two buffers
each, at 32.3% and 67.7% of its width. Bit k of ``cell_through_in`` drives
bit k of ``cell_through_out`` through one buffer, and the top joins
``cell_through_out[k]`` to ``cell_through_in[k + 385]`` for k below 385, so a
lane enters on its low bit and leaves on its high bit. The pins lie on M5 at
the two buffers. While its reset is active and until
``clear_done`` rises, the partition ignores ``credit_in``, ``release_in``,
``request_in``, ``resync_request`` and ``limit_in``, and its outputs are all
zero. The budgets are the partition's, derived in *Madtom-CBFC
Specification*, section Timing.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - 555 ps
     - synchronous reset from the top's reset tree, low for at least 8 cycles
   * - ``credit_in``
     - in
     - 48
     - core_clk
     - 555 ps
     - incoming field from the distribution register
   * - ``release_in``
     - in
     - 16
     - core_clk
     - 555 ps
     - release
   * - ``request_in``
     - in
     - 24
     - core_clk
     - 555 ps
     - request
   * - ``resync_request``
     - in
     - 8
     - core_clk
     - 555 ps
     - launch a resync of one pair
   * - ``limit_in``
     - in
     - 24
     - core_clk
     - 555 ps
     - new limit of one pair
   * - ``cfg_idle_time``
     - in
     - 8
     - core_clk
     - 555 ps
     - IDLE_TIME register
   * - ``cfg_restart_hold``
     - in
     - 1
     - core_clk
     - 555 ps
     - restart hold bit of this group
   * - ``grant_out``
     - out
     - 16
     - core_clk
     - 555 ps
     - data grant
   * - ``credit_out``
     - out
     - 48
     - core_clk
     - 555 ps
     - outgoing field
   * - ``event_out``
     - out
     - 11
     - core_clk
     - 555 ps
     - events of the return decoder, one record per cycle
   * - ``clear_done``
     - out
     - 1
     - core_clk
     - 555 ps
     - the bank clear after reset has finished
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - 2 ns in shift
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - core_clk
     - 2 ns in shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - core_clk
     - 2 ns in shift
     - scan chain outputs (tied to 0 in the RTL, stitched after placement)
   * - ``cell_through_in``
     - in
     - 770
     - core_clk
     - 300 ps
     - cell bus lanes, each bit one buffer to the same bit of ``cell_through_out``
   * - ``cell_through_out``
     - out
     - 770
     - core_clk
     - 555 ps
     - cell bus lanes, bits 385 to 769 to the east

Formats
=======

Credit field
------------

The same 48-bit format is used on ``s_credit_in``, ``s_credit_out``,
``credit_in`` and ``credit_out``. A slot without a field is all zero.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Name
     - Content
   * - 47:46
     - kind
     - 0 idle, 1 header, 2 credit cell, 3 resync
   * - 45:42
     - link
     - link within the group
   * - 41:39
     - priority
     - 0 to 7
   * - 38:15
     - value
     - credits returned (header, credit cell), cumulative count (resync) or
       the pair's sequence number (restart, in bits 14:0 with bits 23:15
       zero)
   * - 14:0
     - seq
     - sequence number of the pair, 1 to 32,767, 0 for a restart

Release, request and grant
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - Format
     - Bits
     - Name
     - Content
   * - Release (16)
     - 15
     - valid
     -
   * -
     - 14:11
     - link
     - link within the group
   * -
     - 10:8
     - priority
     -
   * -
     - 7:0
     - count
     - cells freed
   * - Request (24)
     - 23
     - valid
     -
   * -
     - 22:19
     - link
     - link within the group
   * -
     - 18:16
     - priority
     -
   * -
     - 15:0
     - count
     - cells newly queued by the scheduler
   * - Grant (16)
     - 15
     - valid
     - set for data grants only
   * -
     - 14:11
     - link
     - link within the group
   * -
     - 10:8
     - priority
     -
   * -
     - 7:0
     - credits
     - credits left after the grant, 0 if negative, 255 if above 255

Partition control formats
-------------------------

Within a partition a pair is numbered {priority, link}, that is 16 x priority +
link.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 52

   * - Port
     - Bits
     - Name
     - Content
   * - ``resync_request``
     - 7
     - valid
     -
   * -
     - 6:4
     - priority
     -
   * -
     - 3:0
     - link
     -
   * - ``limit_in``
     - 23
     - valid
     -
   * -
     - 22:16
     - pair
     - {priority, link}
   * -
     - 15:0
     - limit
     - new limit, bits above W - 1 are 0
   * - ``event_out``
     - 10
     - valid
     -
   * -
     - 9:6
     - link
     -
   * -
     - 5
     - restart
     - a restart was accepted
   * -
     - 4
     - clip
     - credits of a return or resync were discarded at the limit
   * -
     - 3
     - error
     - a resync difference was negative
   * -
     - 2
     - restore
     - a resync restored credits
   * -
     - 1
     - stale
     - a field was dropped as stale
   * -
     - 0
     - gap
     - a newer field was not numbered next after its word

Link layer and scheduler
========================

The link layer and the scheduler send nothing while ``s_ready`` or ``n_ready``
is low, and whatever they send then is ignored. Both ready outputs rise
together once the reset and the SRAM clears have finished, and stay high until
the next core reset. A field, release or request in the first cycle in which the
ready output is high is taken.

Each group takes one field, one release and one request per cycle. A release
adds its count to the pending count of its pair. A request adds its count to the
request table of its pair, which saturates at 65,535. A field is handled as
given in *Madtom-CBFC Specification*, section Receiving credits, and reaches
the eligibility bit of its pair after the stages given in its section Latency
and throughput.

Each group launches at most one cell per cycle, and a link launches at most one
cell per 16 cycles. A data grant appears on ``n_grant``, and the scheduler sends
the granted cell on that link. Its credits are the pair's counter before the
grant minus one. Other updates of the same edge are not included. The field
of the launch appears on ``s_credit_out`` Q cycles after the grant. It is a
header when the grant carries one and all zero otherwise. A credit cell or a
resync cell has no grant. Its field alone appears on ``s_credit_out``, and the
link layer sends it as a separate cell on that link.

The link layer attaches a header to the next cell that leaves on its link. It
may hold a header while credit and resync cells go ahead, but it must not send
a field ahead of a resync of the same pair that left ``s_credit_out`` before it.
A header that it holds across a core reset of the block can leave after the
block's restarts. It is stale at the peer (see *Madtom-CBFC Specification*,
section Restart).

The resync requests of one group go round the pairs with the link fastest:
(link 0, priority 0), (link 1, priority 0) and so on to (link 15, priority 7),
then again from the start, beginning at (0, 0) after a core reset. A request is
issued RESYNC_INTERVAL cycles after the previous resync of the group appeared on
its ``credit_out``, and the first one RESYNC_INTERVAL cycles after the clear.
A write of RESYNC_INTERVAL acts on the running count, so a value at or below
the cycles already counted issues the request at once. While the register is 0,
no cycles are counted. Successive resyncs of a group therefore leave at least RESYNC_INTERVAL cycles
apart, and at most RESYNC_INTERVAL + 32 cycles apart.

A link becomes due a credit cell when its idle count reaches IDLE_TIME (but
not before the 16 cycles of the link rule have passed), while it has pending
credits and its group is not in restart hold. The idle count rises by one each
cycle up to 255 and restarts at a data or credit-cell launch of the link. A
resync launch does not restart it, because a resync cell carries no pending
credits. It takes the 16 cycles of the resync's slot off the count instead, to
no less than 0, after that cycle is counted, because the link had no slot for
data in them. With IDLE_TIME at 17 or more, a link that launches data or a
resync in every slot it has is therefore never due, and a link with pending
credits and no data still becomes due when its resyncs come more often than
IDLE_TIME. At the end of the reset all links count
as having launched.

The cell bus is a two-stage pipeline. ``cell_out_valid`` in cycle c + 2 equals
``cell_in_valid`` in cycle c, and ``cell_out`` equals ``cell_in`` of cycle c
when that cell was valid. Otherwise ``cell_out`` holds the last valid cell's
data. The bus has no back pressure and does not wait for the SRAM clears.

Registers
=========

The registers are 32 bits wide at 16-bit byte addresses. Address bits [1:0] are
ignored. Unused bits read as 0 and ignore writes. ``axi_wstrb`` is ignored, and
a write writes the whole register. The reset values are set by ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x43424643
     - identifier
   * - 0x0004
     - STATUS
     - RO
     - 0x00000001
     - [0] ready: ``s_ready`` and ``n_ready`` are high
   * - 0x0008
     - CONTROL
     - RW
     - 0x0000000F
     - [3:0] restart hold of groups 3 to 0
   * - 0x000C
     - IDLE_TIME
     - RW
     - 0x00000020
     - [7:0] cycles without a launch before a credit cell, 0 turns credit
       cells off
   * - 0x0010
     - RESYNC_INTERVAL
     - RW
     - 0x00000040
     - [15:0] cycles between resyncs of a group, 0 turns resyncs off
   * - 0x0014
     - RESYNC_DEADLINE
     - RW
     - 0x00000100
     - [15:0] longest time between two resyncs received on one link, in
       units of 16 cycles, 0 turns the deadline check off
   * - 0x0020
     - SEQ_FLAG_LOW
     - W1C
     - 0x00000000
     - [31:0] sequence flag of links 0 to 31
   * - 0x0024
     - SEQ_FLAG_HIGH
     - W1C
     - 0x00000000
     - [31:0] sequence flag of links 32 to 63
   * - 0x1000 + 4 x (8 x link + priority)
     - LIMIT
     - RW
     - 0
     - [W-1:0] credit limit of the pair (link 0 to 63)
   * - 0x2000 + 8 x (8 x link + kind) + 4 x half
     - STATS
     - RO
     - 0
     - event count of the link and kind, half 0 bits [31:0], half 1 bits
       [63:32]

Any other address, and a write to a read-only address, completes with SLVERR
and changes nothing. A read with SLVERR returns 0. A register or limit write
is in force in the partitions before its response is offered.

Writing 0 to a CONTROL bit ends the restart hold of its group. A core reset sets
all bits, and software does not set a bit again on a running link (see
*Madtom-CBFC Specification*, section Restart).

A sequence flag is set by the sequence check of its link. The check looks at
each resync field at ``s_credit_in``, accepted by the partition or not, and
keeps an expected priority for each link:

- After a core reset no link has an expected priority, and the first resync of
  a link only sets it.
- A resync whose priority is not the expected one raises the flag. The
  exception is a restart whose previous resync on the link was not a restart.
  It only sets the expected priority, because a peer that was reset begins its
  rotation again.
- Each resync sets the expected priority to its priority + 1, modulo 8.
- The deadline is checked in windows of RESYNC_DEADLINE x 16 cycles, common to
  all links of a group. A link that has received no resync in a window raises
  its flag at the end of the window. The first window starts when the ready
  outputs rise. Windows are counted in ticks of 16 cycles, and a window ends at
  the first tick at which its length reaches the value in force, so a write
  acts on the running window. While RESYNC_DEADLINE is 0 no window runs, and
  the windows start again from the write of a value above 0. A resync that
  arrives at the end of a window counts for that window only.

Each raised flag also counts one event of kind 6 in the statistics of the link.

Limit window
------------

The limits are held in ``u_limit_low`` (links 0 to 31) and ``u_limit_high``
(links 32 to 63) at word {link[4:0], priority}, value in bits [15:0]. A write
updates the SRAM word and sends the new limit on ``limit_in`` to the partition,
which applies (new - old) to the counter. A read returns the SRAM word. Bits
above W - 1 are written as 0.

Statistics window
-----------------

The statistics are held in ``u_stats_low`` and ``u_stats_high`` at word
{link[4:0], kind}. Each word is a 64-bit count of the events of one link and
kind since the last core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Kind
     - Name
     - Counted when
   * - 0
     - gap
     - a newer field was not numbered next after its word
   * - 1
     - stale
     - a field was dropped as stale
   * - 2
     - restore
     - a resync restored credits
   * - 3
     - error
     - a resync difference was negative
   * - 4
     - clip
     - credits of a return or resync were discarded at the limit
   * - 5
     - restart
     - a restart was accepted
   * - 6
     - sequence flag
     - the sequence check raised the flag of the link
   * - 7
     - reserved
     - reads as 0

Events are counted in accumulators first and reach the SRAM within one flush
pass (487 cycles). The two halves of a count are read by separate accesses,
so a flush between them can carry into the high half. Software reads the high
half, the low half and the high half again, and repeats when the high half has
changed.

AXI4-Lite transfers
===================

A write is accepted when ``axi_awvalid`` and ``axi_wvalid`` are both high, and
``axi_awready`` and ``axi_wready`` are then high together for one ``axi_clk``
cycle. A read is accepted with ``axi_arready``. At most one write and one read
are outstanding. No new write is accepted until its response has been taken,
and likewise for reads. Responses are OKAY (0) or SLVERR (2).

Resets
======

Both resets are synchronous and active low. Each is registered at its port and
spread through a pipelined register tree, so it takes effect D edges of its
clock after the port and ends D edges after the port rises.

Core reset
----------

While ``core_rst_n`` is in effect, and then while the SRAMs are cleared:

- ``s_ready`` and ``n_ready`` are low, and ``s_credit_out`` and ``n_grant``
  are all zero.
- Fields, releases and requests are ignored.
- The AXI4-Lite port accepts no new transfer (``axi_awready``, ``axi_wready``
  and ``axi_arready`` are low).

The reset clears all credit state (counters, limits, eligibility, request
tables, pending counts, picker state, resync timers and sequence checks) and
the configuration, which takes its reset values. When it ends, each partition
clears its four banks (64 cycles) and the top clears its four SRAMs (256
cycles), all at once. The clear keeps the sequence number of every freed word,
so that the pairs number on across the reset. The ready outputs rise when all clears have finished,
at the 259th rising edge of ``core_clk`` after the first edge that samples
``core_rst_n`` high.

``core_rst_n`` has no minimum width. A pulse of one cycle resets the block as
fully as a long reset and gives the same ready time. The partitions need their
reset for at least 8 cycles, because a shorter one ends at the partition pin
before it has reached the partition's units, and a grant picked in between
would leave during the bank clear. The top therefore holds the reset of the
partitions and of their group logic until 8 cycles after a reset began. A
field that the picker launches in the cycles before the reset reaches it does
not appear at ``s_credit_out``, but its freed word is written, so the restart
of that pair carries a number one past the last field of the pair that left. A
reset of 8 cycles or more reaches them unchanged. The cell bus and the rest of
the top follow ``core_rst_n`` without this hold.

A cell at ``cell_in`` while the reset is in effect is dropped, and
``cell_out_valid`` is low while the reset is in effect. The cell bus passes
cells again from the cycle after the reset ends, without waiting for the
clears. The ingress block must send no cell while ``core_rst_n`` is low or in
the D cycles after it rises.

The AXI4-Lite channel logic is reset by ``axi_rst_n`` alone. A response that is
already offered when the core reset takes effect is held unchanged until it is
taken. Any other transfer accepted before the core reset completes with
SLVERR (a read with data 0), and nothing of it remains after the clear.

AXI reset
---------

While ``axi_rst_n`` is in effect, all AXI4-Lite outputs are 0, so the channels
are idle and no transfer is accepted. A response outstanding at the reset is
dropped. A write accepted before the reset is performed in full (register or
SRAM word and, for a limit, the partition's limit) or not at all. A transfer is
taken with the address and data that are offered at its handshake edge, and
only when its valids (both, for a write) are high there. The channel takes
them from the pins into its command register, beside the pins. A transfer whose
valids the master drops in
its reset before that edge is not performed and gets no response. The credit
state, the configuration and the SRAM contents are kept, and the credit traffic
and the cell bus go on undisturbed.

``axi_rst_n`` has no minimum width. A transfer offered at the earliest point
that AXI allows after ``axi_rst_n`` rises (its valid first high at the second
``axi_clk`` edge that samples the reset high) waits until the reset has ended
and is then accepted as usual, provided the core is ready.

Bring-up and restart
====================

After a core reset the limits are 0 and all groups are in restart hold. The
block grants nothing until the limits are written. Software brings a group up as
follows.

1. Wait until STATUS reads 1. Program IDLE_TIME, RESYNC_INTERVAL and
   RESYNC_DEADLINE if the reset values do not suit. RESYNC_INTERVAL must not be
   0 while a group is in restart hold, because restarts travel in resync cells.
2. For each link of the group, confirm at its peer that a restart has arrived on
   all its pairs. On the peer, clear the link's SEQ_FLAG bit, wait 1 us so that
   earlier events have been flushed, and read the link's restart count (kind 5).
   Wait until the count has grown by at least 8, then read the SEQ_FLAG bit
   again. If it is clear, the eight restarts were consecutive priorities and
   each pair has had one. If it is set, start again from the clear. The peer's
   RESYNC_DEADLINE must be at least this block's RESYNC_INTERVAL + 32, because
   two resyncs of one link can leave up to 16 x (RESYNC_INTERVAL + 32) cycles
   apart, and a shorter deadline raises the flag in every window.
3. Write 0 to the group's CONTROL bit. Headers and credit cells then carry the
   pending credits, numbered on from the number that the restarts carried.
4. Write the limits. When the peer was reset at the same time, its buffers are
   empty, and the limits can be written once step 2, run at this block, has
   confirmed the peer's restarts on all pairs of the link. A header that the
   peer's link layer held across the reset and that arrives before them would
   otherwise be taken without a check. When this block alone was reset,
   the peer's buffers can still hold cells sent before the reset. Keep the
   limits of the link at 0 until the peer reports those buffers empty and their
   credits have come back, which is when the link's clip count (kind 4) has
   stopped growing for the peer's IDLE_TIME plus one link round trip. Credit
   cells must be on at the peer during the wait (its IDLE_TIME not 0), or its
   pending credits for those cells come back only with its next headers, after
   the limits are written, and are counted a second time. Then wait until a
   resync of every pair of the link has arrived, because a credit cell lost
   in the drain is restored only by its pair's next resync, and after a limit
   write that restore would count its credits on top of the limit. Write 1 to
   the link's SEQ_FLAG bit at this block and wait nine deadline windows
   (9 x 16 x RESYNC_DEADLINE cycles). If the bit is still clear, each of the
   eight whole windows in the wait had a resync and the resyncs were
   consecutive priorities, so every pair has had one. If it is set, start
   again from the clear. RESYNC_DEADLINE must not be 0 and must be at least
   the peer's RESYNC_INTERVAL + 32, as in step 2. The returns and restores
   that arrive meanwhile are clipped at the limit of 0 and counted. Then
   write the limits.

Credits that were pending in this block when it was reset are lost to the
peer's counters and are not brought back (see *Madtom-CBFC Specification*,
section Restart).

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one pair, word,
register or link. "One cycle" means the same edge of the unit that applies
them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A return and a grant on one pair in one cycle
     - Both are applied, and the counter becomes min(counter - 1 + value,
       limit). A clip is counted only when credits of the return were discarded.
   * - A limit write and a grant or return on one pair in one cycle
     - All are applied in that cycle. The counter becomes counter + (new -
       old) - grant + value, with the return clipped at the new limit. When
       the limit write leaves the counter at zero or below, the eligibility bit
       is cleared at the same edge, otherwise it follows one edge later. A pick
       made before the limit write reached the counter is still granted.
   * - A restore and any other update of its pair
     - The room of a resync counts every earlier update of its pair, a restore
       still on its way to the counter included. A positive difference above
       the room restores the room and is counted as a clip. The counter never
       exceeds the limit.
   * - A request and a grant on one pair in one cycle
     - Both are applied, and the request table gets count - 1.
   * - A release and a launch on one pair in one cycle
     - The field carries the pending count before the release, and the pending
       count after the edge is the release's count.
   * - A release and a launch on one freed bank
     - There is no conflict, because releases touch only the pending flops and
       not the banks. The cumulative freed count of a pair is the cum of its
       freed word plus its pending count.
   * - Two fields of one pair one, two or three cycles apart
     - The returned bank forwards the first field's word to the second, and the
       fields are applied in arrival order.
   * - A resync and a header of the same pair
     - The resync carries count and number as of its launch, and no later field
       of the pair leaves before it. The receiver applies fields in sequence
       order. A header numbered after the resync is applied after it, and one
       numbered before it that arrives after it is stale. The stale header's
       credits are already in the resync's count.
   * - A restart and a field that the far block launched before its reset
     - The field is numbered at or before the restart's number and is stale,
       when it arrives after the restart and fewer than 16,384 fields of its
       pair left after it. The fields launched after the restart are newer.
   * - A resync request, a credit cell and a data grant on one link
     - The resync goes first, then the credit cell, then data, one cell per 16
       cycles on the link.
   * - A resync that raises a sequence flag, sampled at ``s_credit_in`` one
       edge after the handshake edge of a write of 1 to that flag
     - The flag stays set. A resync sampled earlier has its flag cleared by
       the write, and one sampled later raises it after the clear.
   * - A write and a read offered together
     - The write is accepted first, and the read is accepted once no write is
       waiting, so it returns the written value.
   * - A statistics flush and an AXI read of one word
     - The read returns the word as of its SRAM access. Events still in the
       accumulator are not included. The SRAM port runs a frame of 13 cycles
       (six flush read-modify-writes, then one slot for an AXI read), so a
       read waits less than 13 cycles for its slot and never delays a flush.
