Partition sign-off, first whole run
===================================

The first whole sign-off of ``cbfc_link_group`` ran on the routed partition
of run lg-route-1 (commit 6c559a4 for the checks, RTL of commit 1182254). It
ended in SIGNOFF FAIL with 19 checks passed, among them drc, lvs, routing,
placement, grid, equiv, rtl, electrical, clocks, sdc, constrained and
exceptions.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 941 s
           fail setup/func/SS: -0.16174 ns (at least 0), core_rst_n to u_input_register.resync_q[7]$_DFF_P_/D;
           173 of 16948 endpoints miss, by 9.906 ns in all
   FAIL  structure    5 of 6 items passed, 83 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
           limit_in[12], limit_in[13], limit_in[14], limit_in[15]
   ERROR bench        0 of 1 items passed, 268 s
           error run: the bench does not build: %Error-MODMISSING: rtl/cbfc_sram_256x64.sv:10:3:
           Cannot find file containing module: 'fakeram_256x64'
   figures: synth_cells=39861 die_area_um2=17322 core_area_um2=16757 cell_area_um2=8615
            setup_slack_ns=-0.16174 hold_slack_ns=0.010417

Every setup miss started at ``core_rst_n``. The port fed the gating of all
input registers directly, and the hold repair of the port path had put
sixteen buffers in front of that gating, so 555 ps of input budget left no
room. Two causes were found. The route and final stages read the constraints
without the clock-tree mark, so port budgets were taken from an ideal clock
and hold repair padded every input path (fixed in the flow, run lg-012). The
reset is also registered beside the pin now (commit 990778c), so the port
drives one flop. The bench, coverage, mutants, gatesim, power and
ir checks did not run, because the partition's configuration named only its
own SRAM, while the bench that tests the partition in place also needs the
top's. That entry was added, and the four limit bits above the counter width
are listed as unread with their reason.

A second whole run, started while the partition was being rebuilt, read
mixed files and was stopped. The next complete run is recorded in s03.

=========================  ==========  ==========
figure                     run 1       run 3
=========================  ==========  ==========
setup slack, func SS       -162 ps     +83.5 ps
hold slack                 +10.4 ps    +10.6 ps
checks passed              19          22
=========================  ==========  ==========
