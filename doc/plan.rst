=========================
Madtom-CBFC Specification
=========================

Madtom-CBFC is the per-link, per-priority credit flow control engine of the
fabric element chip. The chip has 192 links and three copies of the block, and
each copy serves 64 links by 8 priorities. A link carries at most one 256-byte
cell per 16 cycles in each direction, and one credit stands for one cell buffer
of the receiver. The block is built on ASAP7 for the long-life grade at 900 MHz
(SS, 0.63 V, 100 C).

The block has two levels. The partition ``cbfc_link_group`` serves one link
group of 16 links and is placed four times. The top ``cbfc_top`` holds the four
partitions, the port and distribution registers, the resync timers and sequence
checks, the statistics, the AXI4-Lite registers, four single-port SRAMs and the
two pipeline stages of the ingress block's cell bus. Both levels are signed off
separately.

The ports, formats, registers and the behaviour seen at them are given in
*Madtom-CBFC Interface*. This document gives the function, the protocol rules
and the physical plan.

Function
========

As a sender, the block keeps one available-credit counter for each link and
priority (a pair). Counters start at zero, and writing a pair's limit gives it
its credits. A data grant takes one credit, and the credits that the peer
returns are added back. A pair is eligible for a grant while its counter is
above zero.

As a receiver, the block collects the credits that the link layer frees in the
receive buffers (releases) and returns them to the peer. Freed credits wait in a
pending count of their pair and leave in a field of 48 bits. A field is a
header that the link layer attaches to the next cell leaving on the link, a
separate credit cell on an idle link, or a resync cell.

Fields can be lost with corrupted cells. Both sides therefore keep cumulative
counts in SRAM: the sender of credits counts what it has sent (freed banks), the
receiver counts what it has accepted (returned banks). At intervals a resync
cell carries the absolute cumulative count of one pair, and a receiver whose
count is behind restores the difference.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - State
     - Function
   * - Return decoder
     - returned banks (two SRAMs)
     - checks each incoming field against the word of its pair, applies
       returns, judges resyncs
   * - Credit counters
     - 128 counters of W+1 bits (signed), 128 limits of W bits, 128
       eligibility bits
     - available credits of each pair
   * - Request table
     - 128 counts of 16 bits
     - cells requested by the scheduler and not yet granted
   * - Picker
     - link-busy timers, idle timers, round-robin pointers, one resync
       request register
     - one launch per cycle (a data grant, a credit cell or a resync cell)
   * - Release counter
     - 128 pending counts of W bits, freed banks (two SRAMs)
     - packs freed credits into outgoing fields

The four SRAMs are ``fakeregfile_64x64`` macros (``u_returned_even``,
``u_returned_odd``, ``u_freed_even``, ``u_freed_odd``). The bank is the link's
parity, and the word address is {priority, link[3:1]}. A word holds:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Name
     - Content
   * - 63
     - start
     - the word has a starting point since the clear
   * - 62:48
     - seq
     - sequence number of the last field sent (freed) or accepted (returned).
       The clear keeps it in the freed words
   * - 47:24
     - last_resync
     - cumulative count at the last resync
   * - 23:0
     - cum
     - credits sent in headers and credit cells (freed), or credits accepted
       (returned), since the clear, modulo 2^24

W is the counter width, 14 until the first synthesis (12 to 15 accepted). W sets
the largest limit, 2^W - 1 credits (16,383 cells or 4 MiB per pair at W = 14,
4,095 cells at W = 12). The counter equals the limit minus the cells
outstanding. W + 1 signed bits hold it even when a limit is lowered to zero with
2^W - 1 cells outstanding. The pending count of a pair cannot exceed the buffers
that the peer may fill, which is at most its limit of 2^W - 1. The saturating
pending count therefore loses nothing in a correct configuration. The request
table is 16 bits wide whatever W is, because the scheduler can have that many
cells queued on one pair.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Port registers
     - all functional inputs and outputs are registered beside their pins
   * - Distribution
     - a second register stage that drives fields, releases, requests, resync
       requests, limits and configuration into each partition
   * - Resync timers
     - one resync request at a time per partition, at the programmed interval
   * - Sequence checks
     - each link's incoming resyncs must follow the priority rotation within a
       deadline
   * - Limits
     - a written limit goes to the limit SRAM (for reading back) and to the
       partition, which holds it in flops
   * - Statistics
     - per-link event accumulators in flops, flushed in turn into the
       statistics SRAMs
   * - AXI4-Lite
     - registers and the limit and statistics windows, on ``axi_clk``
   * - Cell bus
     - two stages of 769 bits, exactly two cycles from ``cell_in`` to
       ``cell_out``
   * - SRAMs
     - four ``fakeram_256x64``: ``u_limit_low`` and ``u_limit_high`` (links
       0-31 and 32-63), ``u_stats_low`` and ``u_stats_high``

A read-modify-write of a single-port statistics SRAM takes two cycles, and two
groups share one SRAM. Two partitions can raise an event in each cycle, more
than four times what a flush by read-modify-write can write. Events are
therefore counted in flops (one accumulator per link and event kind) and
flushed in turn. The credit path does not stall, and no event is lost.

Protocol
========

The rules are written per pair, and each pair is numbered separately.
The protocol models check them (see Test and verification).

Sending credits
---------------

A release adds its count to the pending count of its pair. The pending count
saturates at 2^W - 1 and does not wrap. Releases touch only the pending flops,
not the freed banks.

Each launch that carries a field is a read-modify-write of the freed word of
its pair. The partition launches at most one cell per cycle, and a link cannot
launch again within 16 cycles, so no forwarding is needed on the freed banks.
The sequence numbers run 1 to 32,767 and then wrap to 1 (next(s) = 1 for
s = 32,767, s + 1 otherwise). Number 0 is reserved for the restart. The bank
clear after a core reset keeps the number of every freed word, so a pair
numbers on across a core reset. After power-up the numbers start from whatever
the banks hold.

- A header or credit-cell field carries the pending count of its pair, which
  is cleared at the launch (a release in the same cycle is kept). Its number is
  next(seq). The word gets cum + value, the new seq and start = 1.
- A resync field carries cum of the word. Pending credits are not included and
  stay for the next header or credit cell. Its number is next(seq). The word
  gets the new seq and last_resync = cum.

The cumulative freed count of a pair is therefore cum of its freed word plus
its pending count.

A resync carries count and number as of its launch cycle, and no field of its
pair that is numbered later leaves the block before it. The link layer may hold
a header for the next cell of its link while credit and resync cells of other
pairs go ahead, but it keeps the order of the fields of each pair that the
block launched since its last core reset. A resync that passed a held header of
its own pair would be counted as a gap, and the header as stale. A header held
across a core reset of the block can leave after the block's restarts (see
Restart).

Receiving credits
-----------------

Incoming fields are checked against the returned word of their pair.

- A restart (a resync numbered 0) is always accepted. Its value is the
  sender's number. The word gets seq = value (bits 14:0), cum = 0,
  last_resync = 0 and start = 1. The counter is not changed.
- While the word has no starting point (after the clear, before the first
  resync), a header or credit cell is accepted without a sequence check. The
  counter gets its credits, clipped at the limit, the word gets seq and cum +
  value, and start stays 0. The first resync sets the starting point, with cum =
  value, last_resync = value, seq and start = 1, and restores nothing.
- Once the word has a starting point, d = (seq - word seq) mod 2^15. The field
  is newer when 1 <= d <= 16,383. Any other field (d = 0 or d >= 16,384) is
  stale and is dropped, and word and counter are unchanged. A newer field whose
  number is not next(word seq) is also counted as a gap, so the step from
  32,767 to 1 is no gap.
- A newer header or credit cell adds its value to cum (modulo 2^24) and to the
  counter, clipped so that the counter does not exceed the limit. Credits
  above the limit are discarded and counted as a clip.
- A newer resync is compared as diff = value - cum, read as a signed 24-bit
  number. The room is the limit minus the counter, with every earlier field,
  grant and limit write of the pair applied, a restore still on its way to the
  counter included, and never less than 0. A diff from 1 to the room is
  restored in full (a restore). A larger positive diff restores the room and
  discards the rest (a clip, and a restore when the room is above 0). In both
  cases the word gets cum = value. A diff of 0 changes nothing else. A negative
  diff is counted as an error and changes neither counter nor cum. Whenever the
  resync is accepted the word gets the new seq and last_resync = value.

Only a resync sets the starting point. A header taken as a starting point would
let the next resync restore the credits returned before it a second time.

A sequence number is judged newer over a window of 16,383 fields. Because a pair
sends at most one field per 16 cycles, a field would have to be held for more
than 262,000 cycles (291 us) to be misjudged.

Counters and limits
-------------------

Counters and limits reset to zero. Software gives a pair its credits by writing
its limit. The partition holds the limits in flops, and a limit write adds
(new - old) to the counter. The limit SRAMs of the top hold a copy for reading
back. The partition cannot check restores and returns against a limit that
lives in an SRAM shared by two groups and read one port at a time.

A grant (-1), a return (+value, clipped), a restore (+diff) and a limit write
(+new - old) can meet on one pair in one cycle, and all of them are applied in
that cycle. A restore is judged one cycle before it is applied, and the result
is clipped at the limit like a return. A counter therefore does not exceed its
limit. The outcomes are given in *Madtom-CBFC Interface*, section Requests that
meet.

A pair is eligible while its counter is above zero. A grant that takes the last
credit clears the eligibility bit at the same edge, so the next pick does not
see the pair. So does a limit write whose result (counter - grant + new - old,
before a return or restore at that edge) is zero or below. After any other
update the eligibility bit follows the counter one edge later. Returns and
restores only raise a counter. A pick made before a limit write reaches the
counter is still granted, so a limit lowered in mid-traffic can be followed by
one more grant of the pair, at most three edges after the limit edge. Software
that lowers a limit allows for that cell.

Picker
------

The picker launches at most one cell per cycle. A link that launched in cycle c
can launch again in cycle c + 16 and not before. With 16 links, the partition
launches exactly one cell per cycle when all links have work.

Control cells go ahead of data. When an available link has the pending resync
request, the resync cell is launched. Otherwise a credit cell is launched on an
available link whose idle count has reached the idle time, that has some
pending credits and whose group is not in restart hold, with the links taken in
round-robin order. Otherwise the picker grants data.

Each link has an idle count, which rises by one each cycle up to 255 and
restarts at a data or credit-cell launch of the link. A resync launch takes the
16 cycles of its slot off the count, to no less than 0, and does not restart
it. The resync carries no pending credits, and its slot was not free for data,
so a fully loaded link sends its credits in the header of its next data cell,
while a link without data still becomes due a credit cell when its resyncs
come more often than the idle time.

The data candidates are the pairs on available links whose request count is
above zero and which are eligible. The highest priority wins (7 is highest), and
within it the links are taken in round-robin order. A round-robin choice takes
the first candidate at or after its pointer, in increasing order with
wrap-around, and moves the pointer to the one after the winner. There is one
data pointer per priority. A core reset sets every round-robin pointer to 1.

A data grant decrements the counter and the request count of its pair. It
carries the header of one priority of its link whose pending count is above
zero, chosen in round-robin order over priorities with one pointer per link. If
no priority of the link has pending credits, or the group is in restart hold,
the grant carries no field. A credit cell carries one priority of its link,
chosen in the same way, and a resync cell the field of its requested pair.

Restart
-------

After a core reset, the words of both sides no longer agree. Restart hold
brings them back. It is set for all groups by a core reset and cleared per
group by software. While a group is in restart hold:

- No header or credit cell is sent, and pending credits keep growing.
- Data grants carry no field.
- Each resync is sent as a restart, numbered 0, with the seq of the pair's
  freed word as value. The freed word is not changed except last_resync.

Restarts repeat with the resync rotation until software clears the hold. A
restart that is lost is therefore sent again, and the fields that follow are
numbered on from the restart's number, so they are newer at the peer. Software
clears the hold
once the peer has received a restart on all pairs (the procedure is in
*Madtom-CBFC Interface*, section Bring-up and restart). Because a restart does
not carry pending credits, none of them is lost when the peer takes the restart
without restoring.

Software counts only restarts that were sent after the reset it is confirming.
A restart still in flight across a second reset would otherwise clear the hold
too early. The peer's word would then keep the count of any fields sent between
the two resets, and its later resyncs would read as errors and restore
nothing.

A side whose core was reset has counters at zero, while the peer's buffers may
still hold cells that it sent before the reset. Their credits come back as
returns. Software therefore keeps the limits at zero until the peer has drained
(no cells in flight, buffers and pending counts empty) and a resync of the pair
has arrived since. Those returns are clipped at the zero limit and counted, and
the limits are written after that. A limit written earlier would give credits
that the next resync restores a second time.

Credits that were pending at a side when its core was reset are lost to the
peer's counters, and so are its fields launched before the reset that reach the
peer after the restart. The link layer can hold a header for the next data cell
of its link across the reset, which can leave long after the restarts. A launch
whose field leaves the block always completes the write of its freed word, even
when a reset begins in between, so every field launched before the reset is
numbered at or before the restart's number. A launch picked while the reset is
still on its way to the picker also writes its freed word, but the ports drop
its cell, so that pair's restart and later fields are numbered one further on
than its last field that left. The peer takes the restart's number as it
comes. Such a field that arrives after
the restart is stale at the peer, within the newer window of 16,383 fields of
its pair, and every field launched after the restart is newer. No resync brings
their credits back, because both words restart from a count of 0. A field that
arrives before the restart is judged against the old word, and one that
arrives while the peer's word has no starting point is taken without a check,
so a peer that was reset as well writes its limits only once it has received
the restarts (*Madtom-CBFC Interface*, section Bring-up and restart).

A restart does not renumber the freed word. Restart hold set by software on a
running link would make the peer take a count of 0 while the freed word's count
goes on, and the first resync after the hold would restore that count a second
time. The hold is therefore set only by a core reset.

Latency and throughput
======================

Latency is counted in rising edges of ``core_clk`` from the edge that samples a
field at ``s_credit_in``. The stages are fixed, and no stage may be added.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Return (header or credit cell)
     - Resync
   * - 1
     - top port register
     - top port register
   * - 2
     - distribution register
     - distribution register
   * - 3
     - partition input register
     - partition input register
   * - 4
     - returned-bank read
     - returned-bank read
   * - 5
     - counter
     - restore decision
   * - 6
     - eligibility
     - counter
   * - 7
     -
     - eligibility

A field reaches eligibility in 6 edges for a return and 7 for a resync, within
the requirement of 7. The top takes two edges and the partition at most five.
The returned banks forward write data to a read of the same word, because fields
of one pair can arrive one, two or three cycles apart.

On the grant side, P is the number of edges from an eligibility bit changing to
the grant at ``n_grant`` (pick stages, the partition's ``grant_out`` register
and the top's port register). The field of a launch appears on ``s_credit_out``
Q cycles after its grant appears on ``n_grant``. Both are listed in the table of
figures below.

The other inputs are counted in the same way, from the edge that samples them at
the port, or from the handshake edge of a register or limit write. The figures
follow from the stages and are fixed, except where the table says that they
depend on the picker's choice.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Input
     - Edge
     - Effect
   * - Request at ``n_request``
     - 5
     - request table
   * -
     - 7
     - first pick that can grant it
   * -
     - 10
     - that grant at ``n_grant``
   * - Release at ``s_release_in``
     - 4
     - pending count
   * -
     - 7
     - first header on ``s_credit_out`` that can carry it, when the launch has
       already chosen its pair for earlier pending credits
   * -
     - 9
     - first header that can carry it when its pair had no pending credits
   * -
     - 11
     - first credit cell that can carry it, on a link idle for IDLE_TIME 1 (a
       later credit cell depends on the link's idle count)
   * - LIMIT write
     - 6
     - counter
   * -
     - 7
     - eligibility (6 when the write leaves the counter at zero or below)
   * -
     - 12
     - first grant at ``n_grant`` that the new credits allow
   * - CONTROL or IDLE_TIME write
     - 3
     - register
   * -
     - 4
     - the partitions' input registers, from which the picker and release
       counter use it
   * - RESYNC_INTERVAL write
     - 3
     - register, from which the resync timers use it

With free links the resyncs of a group leave ``s_credit_out`` RESYNC_INTERVAL +
8 cycles apart, and the first RESYNC_INTERVAL + 8 cycles after the first edge
at which the ready outputs are high.

Each copy admits 3.6 G cells/s, because each of the four partitions launches one
cell per cycle at 0.9 GHz. One cell per link per 16 cycles on 16 links is one
launch per cycle, and the picker must not lose a slot. Resync and credit cells
take slots from data. At the resync interval's reset value of 64 cycles, about
one slot in 70 carries a resync. A resync takes its slot off the link's idle
count, so at the idle time's reset value of 32 cycles a fully loaded link whose
slot went to a resync launches data at its next slot, with its pending credits
in the header, and data grants alone reach about 3.55 cells per ns (3.5554 in
the workload run). A pair of a partition then gets a resync once in
about 9,000 cycles (10 us), and a link once in about 1,150 cycles, well inside
the deadline's reset value of 4,096 cycles.

Sizes
=====

The estimates use the ASAP7 cell areas of 0.36 um2 for a scan flop and about
0.1 um2 for a mean logic cell. The final value of W and the cell counts are set
after the first synthesis.

Partition, at W = 14:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Size
     - Flops
     - Area (um2)
   * - Credit counters
     - 128 x 15
     - 1,920
     - 691
   * - Eligibility
     - 128 x 1
     - 128
     - 46
   * - Limits
     - 128 x 14
     - 1,792
     - 645
   * - Request table
     - 128 x 16
     - 2,048
     - 737
   * - Pending counts
     - 128 x 14
     - 1,792
     - 645
   * - Pipelines, picker state, port registers
     -
     - 800
     - 288
   * - Logic (about 17,000 cells)
     -
     -
     - 1,700
   * - Standard cells (about 25,500)
     -
     - 8,480
     - 4,752
   * - Four ``fakeregfile_64x64`` (8.36 x 28 um)
     -
     -
     - 936

Without the limit flops the estimate is about 4,100 um2 in 24,000 cells, the
planned size. Holding the limits in the partition adds about 1,800 flops and
650 um2.

Top:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Size
     - Flops
     - Area (um2)
   * - Cell-bus stages
     - 2 x 769
     - 1,538
     - 554
   * - Port registers
     - 434 in, 299 out
     - 733
     - 264
   * - Distribution registers
     - 4 x 142
     - 568
     - 204
   * - Statistics accumulators
     - 64 links x 7 kinds x 9
     - 4,032
     - 1,452
   * - Sequence checks
     - 64 x 6
     - 384
     - 138
   * - Resync timers, AXI, configuration, SRAM control
     -
     - 400
     - 144
   * - Logic (about 9,000 cells)
     -
     -
     - 900
   * - Standard cells (about 16,700)
     -
     - 7,655
     - 3,656
   * - Four ``fakeram_256x64`` (16.72 x 42 um)
     -
     -
     - 2,809

An accumulator must count the events of one pass of the flush without losing
any. Each statistics SRAM holds 224 words (32 links by 7 kinds). Its port runs a
frame of 13 cycles with six read-modify-writes and one slot for an AXI read. The
224 words take 37 frames and two more reads, so a word is flushed again at most
487 cycles after its last flush. A link can raise one event of a kind per cycle,
so 9-bit accumulators (512) are enough. They run free, and the flush carries into
the upper bits of the SRAM word whenever an accumulator has wrapped since the
last pass. The accumulators are the largest item of the top.

The figures that synthesis and the RTL settle are collected here. The synthesis
column gives the synthesis of the built netlists (counter width 12). The first
synthesis, at W = 14, gave 42,587 cells in the partition and 19,242 at the top,
so W was set to 12, the lowest accepted width, to come nearest the planned
24,000 cells. The partition stays 1.7 times its planned size, within the size
limit of 48,000 cells, mainly because every ASAP7 scan flop has an inverted
output only and each register that keeps its polarity needs an inverter, and
because each of the 128-entry arrays has its own write selection.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Estimate
     - Synthesis
   * - Counter width W
     - 14
     - 12
   * - Partition cells
     - 25,500
     - 40,375
   * - Partition flops
     - 8,480
     - 8,255
   * - Partition standard-cell area (um2)
     - 4,750
     - 6,895
   * - Top cells
     - 16,700
     - 19,151
   * - Top flops
     - 7,650
     - 8,096
   * - Top standard-cell area (um2)
     - 3,660
     - 6,298
   * - P, eligibility to ``n_grant`` (edges)
     - 4
     - 5
   * - Q, ``n_grant`` to ``s_credit_out`` (cycles)
     - 1
     - 0
   * - D for ``core_rst_n``, port to the last flop (``core_clk`` edges)
     - 6
     - 7
   * - D for ``axi_rst_n``, port to the last flop (``axi_clk`` edges)
     - 2
     - 2

Floorplan
=========

The die is a 2.2:1 rectangle, long side east-west. The top's region fills
the west end. East of it the four partitions stand in two rows of two, with a
channel of at most 12 um between partitions and between a partition and the
north, south or east edge.

::

   +----------+-------------------------------------+
   |          |           north channel             |
   |          +-------------+-----+-------------+---+
   |   top    | partition 2 |     | partition 3 |   |   MX, pins south
   |  region  +-------------+     +-------------+   |
   |          |           middle channel            |
   |   AXI    +-------------+     +-------------+   |
   |   SRAMs  | partition 0 |     | partition 1 |   |   R0, pins north
   |   stats  +-------------+-----+-------------+---+
   |          |           south channel             |
   +----------+-------------------------------------+
       72.7         137     10.64      137    10.64   (um, east-west)

Partition outline
-----------------

The partition is 137 x 68.04 um, which is 252 rows of 0.27 um. The row count is
even, so the mirrored copies in the north row keep the rail order. At each end
two ``fakeregfile_64x64`` are stacked with their pin edges facing the logic. The
returned banks are at the west end, mirrored (MY), and the freed banks at the
east end (R0). Two 28 um macros with a 2 um keep-out below, between and above
them need 62 um, which sets the least height.

Utilization in this estimate is the standard-cell area over the core area
outside the macros.
The outline has 9,322 um2 of core and 8,385 um2 outside the macros. At W = 14
the estimate fills 56.7% of it. The target of 54% is met either with W = 13
(about 4,575 um2, 54.6%) or with an outline of 143 x 68.04 um. The first
synthesis decides between them, and the outline and die are then recomputed.

As built, the partition holds 40,375 cells, and its outline at 54% is
192.24 x 90.72 um (2.12:1), with the outline area set to 1.24 times the
synthesized cell area plus the macros. The core lies 1.08 um inside the
outline at top and bottom, so it holds 328 rows. From here on and in the run
records, utilization is the area of the standard cells and the register files
over the whole core, the ratio by which the outline is sized and which the
flow's stage report and the floorplan check give: the partition of lg-024
fills 56.3% after placement and 59.8% routed, 2.0 points of it the 770 lane
repeaters of the second column, which the locked outline cannot make room
for. The check allows 2 points over 54%, so the placed figure stands in the
pending list.

The partition's signals route on M1 to M5. M6 carries its clock band and is
otherwise left free for the cell bus, and the partition's abstract blocks only
that band. The south row is placed R0 with its pins on the north edge, the north
row MX with its pins on the south edge, and all partition pins face the middle
channel.

Die
---

Two partition rows and three channels of 10.64 um give a height of 168 um. Two
partition columns, the column channel and the east channel take 295.3 um, so
a die of 368 um (2.19:1) leaves the top region 72.7 um wide, 12,220 um2. The
region holds the four ``fakeram_256x64`` in two columns of two, the AXI logic,
the statistics, sequence checks and timers, and the first cell-bus stage, about
2,900 um2 of cells. The south port registers sit in the south channel, the north
port registers in the north channel, the distribution registers in the middle
channel and the second cell-bus stage in the east channel.

As built (top-042), the die is 469.152 x 213.840 um (2.19:1). The row
channels are 10.8 um and the column and east channels 11.664 um, and the top
region is 61.344 um wide, 3.888 um of it the strip of cell bus launch
buffers. The region is sized from the synthesized top's cells, so it moves
with them: it was 61.776 um at RTL freeze. The SRAMs stand 2.16 um further
west than the strip alone would put them, so the strip beside the partitions
is 7.1 um wide, with room for the cells of the routed ECO (top-eco-46; at
5.0 um the ECO's cells were placed up to 50 um away, across the SRAMs). The
strip's rows are still full after the ECO (top-eco-51), so the ECO gives a
register there its lowest-threshold twin in place before a larger size.

Cell bus
--------

A channel of 10.8 um offers 225 tracks on M4 (48 nm pitch) and 168 on M6
(64 nm pitch), 393 east-west tracks against the 769 bits of the bus, before
clock, pins and power. The bus therefore crosses the partitions on M6. A
partition row, 90.72 um tall, offers 1,417 M6 tracks. The bus is split over
the two rows, 385 lanes each, and a lane with its free neighbour takes two
tracks, so the lanes take 770 tracks of a row. The partition's clock band
(4.32 um, 67 tracks) takes another 67, which leaves 580 tracks, or 41% of the
row's M6, for the power via stacks and the partition's own use. The bus is launched at the east edge of the top
region and repeated in the column channel and inside the partitions, and
stage 1 to stage 2 is a single cycle.

With the partition 192 um wide, a span across a whole partition is about
200 um, and no M6 wire that the kit allows reaches 70 ps over that length
(single width 0.032 um, 81 to 128 ps by the width of its neighbours; the
double-width rule is no legal M6 width). Each partition therefore repeats the
bits that cross it, twice. It has 385 lanes and two repeaters on each, a
BUFx24 at 32.3% and one at 67.7% of its width, each between its own pair of
ports: bit k of ``cell_through_in`` and ``cell_through_out`` belongs to lane
k mod 385, on its first repeater for k below 385 and on its second above. The
top joins the first repeater's output to the second's input over the
partition. Both pins of a repeater lie on M5 under the lane, west and east of
the nearest M5 strap. A lane lies on one M6 track of the top in both rows (the
rows' tracks lie 16 nm apart in the partition, and a pin 0.12 um tall covers
both), with at least one free track to the next lane, clear of the clock band,
of the stacks from the M8 straps, which lie symmetric about the band, and
1.5 um from the partition's edges. The lanes are numbered 0 to 769. The
south row carries data bits 0 to 384, and the north row data bits 385 to 767,
the valid bit as lane 768 and a copy of the valid bit as lane 769, so that no
lane is left undriven.

At the top each bit is launched by a BUFx24 in a strip 3.888 um wide between
the top's SRAMs and the partitions, by which the region is widened, taken on
by a BUFx24 in the column channel, and received on its lane at the west edge
of the east channel by a buffer that drives its loads there (a BUFx24 for
the valid bit's 13 loads, a BUFx6f for every other bit). All these buffers
are fixed in the row under their lane, and each ``cell_in`` and ``cell_out``
pin sits at its lane's height. The repeater positions even out the six spans
of a lane: about 62 um from the launch strip to the first repeater, 68 um
between the repeaters, 68 um to and from the column channel and 62 um to the
east channel.

The spans are short for a reason beyond the slew limit. All 770 lanes switch
on one edge from equal drivers over equal spans, so a lane can see both its
neighbours switch against it, which doubles the effect of its coupling.
With one repeater at the middle of each partition (spans of 97 to 103 um), 536
lane loads read over 70 ps at SS with the coupling counted twice, worst
120.8 ps (runs/025). The lanes cannot be spaced wider, since the strap stacks
leave 424 to 436 slots of two tracks for 385 lanes, and shield tracks take
the same room. A third repeater would cost the setup of the lanes: each
repeater is a port-to-port path of the partition, whose hold window is the
spread of the clock's early and late latency at the budgets' reference
register (about 33 ps at FF), so it carries hold buffers. The partition
repairs that hold with a margin of 4 ps in place of the registers' 12 ps.

The port routes between the north and south channels and the middle channel
cross the partitions on M7. The south side needs 449 routes over two
partitions, 192.24 um wide each (6,007 M7 tracks at 64 nm), and the north side
161.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - Clock
     - Source
     - Period
     - Notes
   * - ``core_clk``
     - input port
     - 1.111 ns
     - 10 ns in shift mode
   * - ``axi_clk``
     - generated at ``u_axi_clock_gate`` (edges 1, 2 and 5 of ``core_clk``)
     - 2.222 ns
     - not defined in shift mode

The AXI4-Lite logic runs on ``core_clk`` through one clock gate, whose enable is
the inverse of ``aclk_phase`` registered at the port. The gate passes one pulse
in two, and the pulses fall on the chip's AXI clock edges. The generated clock
belongs to its master, so nothing is asynchronous and there are no
synchronizers. In shift mode ``scan_en`` opens all clock gates through its test
enable and ``core_clk`` runs at 100 MHz.

The tree has its root in the middle channel. At the top the trunk runs on M6 in
the channels and on M7 across them, to the clock pin of each partition at the
middle of its channel edge, to the port registers in the north and south
channels and to the top region. Inside a partition the trunk runs on M5 and M6,
within the clock band. Nets that drive clock buffers are kept on these layers,
and at least 95% of the trunk wire must lie on them.

At the top, a chain of four buffers carries the clock from the port, the first
24 um from it, to the root, and no trunk step between two buffers is longer
than 102 um. The top's clock gates take twice the smallest drive, with the
first buffer of each gate's tree beside the gate. No pin of the top's clock
network is then over the 45 ps limit: 43.2 ps at SS at worst, at an SRAM's
clock buffer (top-eco-51).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - Insertion delay
     - Skew
   * - Partition, clock pin to flops
     - 220.8 to 279.9 ps from the port, 178 to 241 ps from the pin in the
       slow view
     - 59.0 ps
   * - Top, ``core_clk`` port to top flops
     - 500.5 to 580.8 ps
     - 80.3 ps
   * - Top, ``core_clk`` port to partition pins
     - set by the balance step, see below
     - not a register skew
   * - Whole die
     - at most 595 ps, 580.8 ps built
     - at most 100 ps, 90.1 ps built

The figures are those of top-eco-51 with lg-024 from the clock tree script,
on sign-off's parasitics. The first plan gave the partition pins and the
top's flops one window of 40 ps ending at 345 ps. Since every partition
register follows its pin by 178 to 241 ps, that budget could not meet 100 ps
across the hierarchy, and the top's tree is deeper than its own spread needs
because its taps must reach the partitions' registers. The partition pins are
therefore not budgeted on their own. The top's balance step treats each leaf
net of the partition pins as a group of registers whose arrival is the pins'
arrival plus the mean of the view's shortest and longest insertion, and
delays it to 25 ps ahead of the top's mean. The lead covers the derate that
flat timing gives the partition's own tree, which the view leaves out. The
balance step judges arrivals on placement estimates, and the routed trees of
the cell bus stages came out up to 60 ps earlier (top-eco-37). The routed
ECO therefore puts a balance buffer in front of each clock gate whose
registers lie on average more than 90 ps before the top's latest register,
and in front of each ungated register more than 95 ps before it.

The gated ``axi_clk`` subtree is balanced with ``core_clk``, because the AXI
logic exchanges data with the core logic at each AXI edge.

Timing
======

Each corner has 5% OCV on cells and nets, early and late, and 10% on the SRAMs,
whose views are typical only. Figures that rest on these views are estimates.
The grade adds:

- At SS, a further 4% late derate on all cell delays.
- At FF, a further 3% on clock cells, early on launch and late on capture.

Transition limits are 70 ps on data and 45 ps on clocks. Clock uncertainty is
33 ps for setup and 8 ps for hold. Setup is checked at SS, hold at SS and FF.
LVT is the main flavor, flops and clock tree included, and SLVT is at most 32%
of cells. One grade script applies the derates, and the constraints of each
mode and level source it.

Port budgets
------------

The budgets of the top's ports are the specification's locked limits, listed in
*Madtom-CBFC Interface*, section Top ports. Inside the top, a port register is
left the period less the budget, the setup uncertainty and 5% of the period for
OCV:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock period (ps)
     - Budget (ps)
     - Left inside (ps)
   * - ``cell_in``, ``cell_out``
     - 1,111
     - 610
     - 412
   * - ``s_credit_out``, resets, ``aclk_phase``, ready
     - 1,111
     - 555
     - 467
   * - ``s_credit_in``
     - 1,111
     - 500
     - 522
   * - ``s_release_in``
     - 1,111
     - 445
     - 577
   * - ``n_request``, ``n_grant``
     - 1,111
     - 390
     - 632
   * - AXI4-Lite
     - 2,222
     - 890
     - 1,188

Because each top port register lies beside its pin, the tightest case, the
cell bus with 412 ps, needs only a short wire and the register's delay.

The partition's ports are registered on both sides of the boundary. Each side is
given half the period (555 ps) as input and output delay. The top's side is the
distribution register in the middle channel or the port register beyond one
partition (about 90 um of M7, 7 ps of wire), and the partition's side is the
input or output register beside its pin.

Critical paths
--------------

The paths that set the period are the pick over 128 eligibility bits with its
counter and eligibility update, the forwarded read-modify-write of the returned
banks, the restore decision, and the freed-bank read-modify-write. The SRAM
read data arrive 218 ps after the clock edge. These paths are pipelined within
the latency stages above until placed timing at SS, with scan, clock gates, OCV
and the grade derates, is within 5% of the period.

Power
=====

The top's grid uses M8 and M9 straps over the whole die, with rails in the top
region and the channels. It joins each partition at the partition's M5 straps,
its block pins, through via stacks that the clock band and the bus tracks are
planned around. Each ``fakeregfile_64x64`` counts 1.2 mW and each
``fakeram_256x64`` 2.0 mW.

The static drop is limited to 2% per rail. The drop of a partition cell adds to
the drop of the top grid above it, so the limit is shared, with 0.6% inside the
partition and 1.4% at the top. The top grid carries the current of all four
partitions and the top's logic from the bumps, about five times that of one
partition, and gets the larger share. A partition's grid carries only the
partition's current, from its M5 straps down to its rails.

Test and verification
=====================

All flops are scan flops on 20 chains. Chains 4g to 4g + 3 belong to partition g
and chains 16 to 19 to the top. They are stitched by location after placement,
about 2,100 flops per partition chain and 2,250 per top chain, and no chain
mixes ``core_clk`` and ``axi_clk`` flops. Clock gates take ``scan_en`` as their
test enable. At the shift rate of 100 MHz one load of the longest chain takes
about 23 us. A scan shift simulation runs through each chain, and a short
four-state simulation shows that no control output is unknown after reset.

The protocol is model-checked in two small models. The messages model has fields
and resync cells of two priorities on one link, loss, a link layer that holds
headers while credit and resync cells go ahead, and a core reset of either side.
The pipeline model follows the partition cycle by cycle, with its banks, the
forwarding and the picker's launch of resync cells, and only the stalls and
bypasses stated here.

A SystemVerilog reference model and a self-checking top-level testbench are
written from this specification. The workload run keeps all 64 links busy and
reports ``gcells_per_s``, the cells launched by the four partitions per ns over
a steady window (target 3.6), and ``gcells_data_per_s``, the data grants alone.
The faults found in the plan and the runs that cover them are listed in
*Madtom-CBFC Design Review*.
