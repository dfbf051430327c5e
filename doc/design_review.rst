=========================
Madtom-CBFC Design Review
=========================

The plan was reviewed against the requirements before any design work. Each
fault below was shown with a concrete failing case, and the plan was changed as
stated. Rows R1 to R14 come from the review of the plan. Rows S1 to S6 come from
the second review, of the protocol rules and the partition's state, and their
fixes override the plan where the two differ. The fixes stand in *Madtom-CBFC
Specification* and *Madtom-CBFC Interface*.

The testbench runs are named by their ``+test`` argument. The messages model and
the pipeline model are the two protocol models. The floorplan check script holds
the placed design to the floorplan and scan targets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one sequence number per link, a header of (3, 2) numbered 40 is
       held for its cell while a resync of (3, 6) numbered 41 goes ahead. The
       receiver then drops the header as stale, and the pair loses 5 credits on
       an error-free link.
     - serious
     - Fields are numbered per link and priority and checked against the
       returned word of their pair.
     - messages model, ``+test=order``, ``+test=stale``
   * - R2
     - At full load each link is granted once per 16 cycles and each grant
       carries a header. A resync then never leaves, and if it did it would be a
       17th cell on its link.
     - serious
     - A pending resync or credit cell takes its link's turn ahead of data, and
       each cell carries at most one field. The throughput figure counts all
       launched cells.
     - ``+test=workload``
   * - R3
     - Without forwarding, a return of (15, 1) written at edge t + 2 is missed
       by a resync of (15, 1) read at edge t + 2, which restores the same 3
       credits again.
     - serious
     - Each accepted field is a read-modify-write of its word, and the
       returned banks forward at distances 1 to 3.
     - pipeline model, ``+test=order``, ``+test=loss``
   * - R4
     - A request table of W bits cannot hold a request of 20,000 cells. It
       keeps 3,616 after a wrap or 16,383 after saturation, and the rest are
       not granted.
     - serious
     - The request table is 16 bits per pair whatever W is.
     - ``+test=workload``
   * - R5
     - The cell-bus valid bit was gated by itself. After one valid cell the gate
       closes with valid still 1, and ``cell_out`` repeats the cell. A closed
       gate also blocks the synchronous reset, and valid is unknown after reset.
     - serious
     - Only the 768 data bits are gated. The valid flops are clocked in each
       cycle and reset, and a gate whose flops have a reset takes the reset into
       its enable.
     - ``+test=cellbus``, four-state reset simulation
   * - R6
     - Loading a limit overwrote the counter and read SRAM words that nobody
       had written. After reset the limit reads unknown, and a reload with 60
       cells outstanding sets the counter to the full limit and overruns the
       peer by 60.
     - serious
     - Counters reset to zero, a limit write adds (new - old), counters are
       W + 1 bits signed and eligible above zero, and the top clears its SRAMs
       after reset.
     - ``+test=limits``, four-state reset simulation
   * - R7
     - Requests and releases sent during the SRAM clear after reset are ignored
       and lost, because neither interface has a ready.
     - serious
     - ``s_ready`` and ``n_ready`` stay low until the clears have finished, and
       the neighbours send nothing before.
     - ``+test=core_reset``, ``+test=axi_reset``
   * - R8
     - A resync with count 1,000 arrives after a header that raised the
       returned count to 1,005. Read modulo 2^24, the difference restores
       16,777,211 credits.
     - serious
     - A resync carries count and number as of its launch, and no later field of
       its pair leaves first. The difference is signed, and only 1 to (limit -
       counter) is restored.
     - messages model, ``+test=order``, ``+test=loss``
   * - R9
     - After a core reset of one side, its first field is judged stale against a
       cleared word, and a peer that was not reset does not accept the restarted
       counts.
     - serious
     - Each word has a start bit, and the first resync after a side's clear is a
       restart that the receiver takes without restoring.
     - messages model, ``+test=restart``, ``+test=core_reset``,
       ``+test=rx_reset``
   * - R10
     - A single-port statistics SRAM manages one read-modify-write in two
       cycles, but two groups can bring two events per cycle. Counts are then
       lost or the credit path stalls.
     - serious
     - Events are counted in per-link accumulators in flops and flushed in turn.
     - ``+test=stats``
   * - R11
     - The spine between the partition rows was a 46 um top channel, 3.8 times
       the 12 um limit.
     - serious
     - The top's logic and SRAMs fill a region at the west end, channels are at
       most 12 um, and the cell bus crosses the partitions on M6 with repeaters
       in the column channel.
     - floorplan check script, routed top
   * - R12
     - In the spine the four top SRAMs blocked M1 to M4 under the cell bus,
       leaving 801 tracks for 769 bits before clock, pins and power.
     - serious
     - The SRAMs moved to the west region, out of the bus's path.
     - global route of the top (overflow)
   * - R13
     - A partition of 165 x 55 um cannot stack two 28 um macros, is smaller than
       its area estimate, and has an odd row count, with which a mirrored
       copy breaks the rail order.
     - serious
     - The partition is at least 62 um tall (about 137 x 68 um) with an even row
       count, and the die is about 368 x 168 um.
     - floorplan check script, placed partition
   * - R14
     - The seven-cycle latency had no spare cycle, yet the restore was listed
       among the paths to pipeline, which would make eight.
     - minor
     - The stages are fixed and none is added. The top takes two, the partition
       at most five for a resync and four for a return.
     - ``+test=latency``
   * - S1
     - A release and an outgoing field needed a read-modify-write of the same
       freed bank in one cycle, with one slot each and none to spare.
     - serious
     - The freed word changes only at a launch. Releases change only the pending
       flops, and the cumulative freed count is the word plus the pending count.
     - pipeline model, ``+test=workload``
   * - S2
     - The partition could not check returns and restores against a limit held
       in the top's single-port SRAMs, which two groups share.
     - serious
     - The limits are held in partition flops (128 x W, about 1,800 flops and
       650 um2). ``limit_in`` carries the new limit, and the partition applies
       (new - old) to the counter.
     - ``+test=limits``, pipeline model
   * - S3
     - A restart that carried pending credits lost them (limit 4, four pending,
       the restart taken without a restore). A lost restart made the later
       field of its pair look stale.
     - serious
     - Resyncs carry no pending credits. Restart hold repeats restarts and holds
       headers and credit cells until software sees a restart on all pairs at
       the peer.
     - messages model, ``+test=restart``
   * - S4
     - A header taken as a word's starting point let the next resync restore
       300 credits a second time.
     - serious
     - Only a resync sets the starting point. Earlier returns are added to the
       counter, clipped, without starting the word.
     - messages model, ``+test=restart``, ``+test=stale``
   * - S5
     - After a core reset of the sender alone, a limit written at once gave
       credits for buffers that still held cells sent before the reset.
     - serious
     - Software keeps the limits at 0 until the peer's buffers have drained and
       their returns have arrived. Returns above the limit are clipped and
       counted.
     - ``+test=core_reset``, ``+test=limits``
   * - S6
     - A core reset alone could leave the AXI master waiting for a response, or
       drop ``axi_rvalid`` before its handshake.
     - serious
     - The AXI channel logic is reset by ``axi_rst_n`` alone. A response already
       offered is held, and any other accepted transfer completes with SLVERR.
     - ``+test=core_reset``, ``+test=axi_reset``

Review of the changed architecture
==================================

The cell bus lanes through the partitions, the outlines of RTL freeze and the
top's clock tree changed the architecture after the first review. They were
reviewed in the same way, against the requirements, the plan and the run
records. Rows T1 to T7 give the findings. Figures name their layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The clock budget put the top's registers and the partitions' clock
       pins in one 40 ps window ending at 345 ps, while each partition
       register follows its pin by 169 to 240 ps, so with every budget met the
       skew across the hierarchy is at least 150 ps. As built (top-eco-23 with
       lg-018) the partitions' registers arrived from 441.3 ps and the top's up
       to 570.9 ps: 129.6 ps against 100 ps. The top's balance step left the
       partition pins out.
     - serious
     - The top's balance step takes each partition's clock pin as a group whose
       arrival is the pin plus the mean of the shortest and longest insertion
       in its slow view, and delays it until that lies within half a step of
       the top's mean less 25 ps. The row counters' gates lost one buffer, so
       that the top's latest registers stay under 595 ps on sign-off's
       parasitics. On top-eco-31 with lg-019 the skew across the hierarchy is
       88.2 ps and the insertion 490.6 to 578.7 ps (runs/024).
     - clock tree script across the hierarchy; flat timing at FF
   * - T2
     - All lanes switch on one edge from equal drivers over equal spans, and
       sign-off counts the coupling between lanes once. With every coupling
       capacitor counted twice, 850 of 7,710 lane loads were over 70 ps at SS
       (worst 106.9 ps) on top-eco-23, on every kind of span; setup through the
       lanes held at +149.4 ps. One lane of top-040 had another net beside it
       for 97 um and read 80 ps with its coupling counted once.
     - serious
     - The M6 tracks beside every lane are closed to other nets along its
       spans, which removes the second case. Each partition now repeats every
       lane twice, at 32.3% and 67.7% of its width, so that the spans are 62
       to 68 um (runs/034); lanes with two free tracks between them would not
       fit beside the via stacks. On top-eco-34 with lg-022, 4 of 14,641 lane
       loads are over 70 ps with the coupling counted twice (worst 87.1 ps,
       536 and 120.8 ps before), each on a lane that the router took off its
       own track, and setup through the lanes holds at +4.0 ps. The four stay
       in the pending list as ``lane_coupling``.
     - ``make lane-coupling`` (runs/025, runs/034)
   * - T3
     - The partition's timing model carries the grade derates on its checks
       but none on its arcs from the clock pin and through the lanes, which
       take the top's data cell derate. At FF flat timing gives the partition's
       clock insertion the clock cells' aging derate, so all 352 top registers
       fed by partition outputs read 2.7 to 4.4 ps more hold slack with the
       model than flat. The lanes read up to 3.5 ps more setup slack at SS, and
       the input hold checks up to 1.2 ps more at FF (top-eco-23 with lg-018).
     - serious
     - The top's constraints derate the partition's library cell per corner:
       at SS 4% more late derate on its arcs, at FF 0.92 early and 1.08 late
       on its arcs and 1.02 on its checks. No boundary register path then
       reads more slack with the model than flat, except input setup at SS
       within 0.6 ps. *Madtom-CBFC Integration Notes* give the derates.
     - ``make model-vs-flat`` (runs/026)
   * - T4
     - The plan gave the partition 336 rows; its core, 1.08 um inside the
       outline at top and bottom, holds 328.
     - minor
     - The plan gives 328 rows.
     - floorplan check
   * - T5
     - Routed utilization had two definitions and figures (57.5% in the plan,
       58.5% in the README), and the record of s08 named lg-017 where its
       figures are lg-018's.
     - minor
     - One definition in the plan, the figures of s08 (lg-018), and the
       record corrected.
     - run record s08
   * - T6
     - The plan put the valid bit in the south row, the RTL puts it and its
       copy on lanes 768 and 769 of the north row.
     - minor
     - The plan follows the RTL.
     - ``+test=cellbus``
   * - T7
     - The track figures of the cell bus and floorplan sections were those of
       the 137 x 68.04 um outline.
     - minor
     - Recomputed for 192.24 x 90.72 um.
     - none (text)

Faults after release 1.1 and review of the mended rules
========================================================

Three faults were found in the signed-off design of release 1.1, each with a
legal input that it handled wrongly (rows U1 to U3). The rules that mend them
changed the protocol, and they were reviewed in the same way, against the
requirements and the plan (rows U4 to U11).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The far block is reset alone, and its link layer holds a header numbered
       1000 across the reset. After its restart (numbered 0) the header is
       taken as newer, moves the word to 1000, and every later field of the
       pair is stale, the next resync included, so the pair drains and stops.
     - serious
     - Freed words keep their numbers through the clear, and a restart carries
       the pair's number. The receiver takes it with a count of 0, so a field
       launched before the reset is stale after the restart.
     - messages model, ``+test=restart_number``
   * - U2
     - IDLE_TIME 255 and RESYNC_INTERVAL 4: resyncs launch on every link at
       most every 192 cycles and restart its idle count, so no link becomes
       due a credit cell. Four released credits of (3, 2) never leave, and
       the pair stops after 4 of its 8 cells.
     - serious
     - A resync launch no longer restarts the idle count. Only data and
       credit-cell launches restart it, and a resync takes off only the 16
       cycles of its own slot (U7).
     - ``+test=idle_credit``
   * - U3
     - A write offered at a0 and withdrawn by a master in reset at a1 is
       performed at the handshake edge with the address and data that the
       master drove in the reset (LIMIT of link 40, priority 6 reads 1000).
     - serious
     - The channel takes address and data from the pins at the handshake edge,
       and drops the transfer when the valids are low there. Reads alike.
     - ``+test=axi_withdraw``
   * - U4
     - A header held across a reset is stale after the restart only while
       fewer than 16,384 fields of its pair leave after it. A pair with no
       data cells that sends 16,385 credit cells and resyncs first (about
       0.58 ms) takes the held header as newer.
     - minor
     - None in the design. It is the newer window of every held field, and
       the documents now state the bound.
     - none (text)
   * - U5
     - The Specification said that the link layer keeps the order of each
       pair, which the held header across a reset breaks. With both blocks
       reset together, a held header that reaches a word without a starting
       point before the restart is taken without a check, and a limit written
       at once counts it on top.
     - serious
     - The order holds among fields launched since the block's last core
       reset. A peer reset at the same time writes its limits once it has
       confirmed the restarts.
     - none (procedure text)
   * - U6
     - The Picker section still said that any launch restarts the idle count.
     - minor
     - It says data or credit-cell launch.
     - none (text)
   * - U7
     - At IDLE_TIME 32 on a fully loaded link, a credit cell follows each
       resync 16 cycles later, since the link has had no data launch for 32
       cycles. Data grants fall below the 3.55 per ns of the Specification.
     - minor
     - A resync launch takes the 16 cycles of its slot off the idle count, to
       no less than 0, so the slot after a resync carries data again, and U2's
       case still passes. Data grants reach 3.5554 per ns in sign-off's
       workload run.
     - ``+test=workload`` then ``loaded``, ``+test=idle_credit``
   * - U8
     - The AXI channel's command register now takes address and data from the
       pins, where the documents said every input has a port register.
     - minor
     - The Interface says so. The channel lies in the west region beside the
       AXI pins.
     - none (text)
   * - U9
     - Bring-up step 4 writes the limits once the clip count is quiet, but a
       credit cell lost during the drain is restored by the next resync after
       the limit write: 14 credits for 10 buffers. The Specification's own
       condition, a resync of the pair since the drain, is safe.
     - serious
     - The procedure waits for a resync of every pair after the clip count
       is quiet, before the limit write. Software clears the link's sequence
       flag and reads it clear after nine deadline windows, so eight whole
       windows each had a resync in consecutive priorities.
     - none (procedure text)
   * - U10
     - The integration notes say that the peer's sequence check takes the first
       restart of a link without raising its flag. After a second reset, whose
       first restart follows a restart, the flag rises and the step repeats.
     - minor
     - The integration notes say that the first restart after ordinary
       resyncs is taken without the flag, and that a second reset can raise
       it once, after which the step is repeated.
     - none (text)
   * - U11
     - The Specification said that a launch whose field leaves always writes
       its freed word, and was silent on a launch picked while a core reset
       is on its way to the picker. Its word is written but the ports drop
       its cell, so the pair's restart is one number on from its last field
       that left, where the bench expected the same number.
     - minor
     - The Specification and the Interface state the rule. The peer takes the
       restart's number as it comes.
     - ``+test=restart +then=rx_reset`` (bench check ``reset_skip``)
