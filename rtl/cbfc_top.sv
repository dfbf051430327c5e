module cbfc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         aclk_phase,

  input  logic [191:0] s_credit_in,
  input  logic [63:0]  s_release_in,
  output logic [191:0] s_credit_out,
  output logic         s_ready,

  input  logic [95:0]  n_request,
  output logic [63:0]  n_grant,
  output logic         n_ready,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  // protection and strobes are not used, every write is a full word
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic [767:0] cell_in,
  input  logic         cell_in_valid,
  output logic [767:0] cell_out,
  output logic         cell_out_valid,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  logic         axi_clk;
  logic         aclk_phase_q;

  logic [3:0]   partition_reset_n;
  logic [3:0]   group_reset_n;
  logic         control_reset_n;
  logic         cell_west_reset_n;
  logic         cell_east_reset_n;
  logic         axi_reset_n;

  logic [191:0] credit_port;
  logic [63:0]  release_port;
  logic [95:0]  request_port;
  logic [191:0] credit_in;
  logic [63:0]  release_in;
  logic [95:0]  request_in;
  logic [191:0] credit_out;
  logic [63:0]  grant_out;
  logic [31:0]  resync_request;
  logic [95:0]  limit_in;
  logic [43:0]  event_out;
  logic [3:0]   clear_done;

  logic [2:0]   clear_active;
  logic [7:0]   clear_address;
  logic         ready;
  logic         port_ready;

  logic         command_valid;
  logic         command_write;
  logic [15:2]  command_address;
  logic [31:0]  command_data;
  logic         response_valid;
  logic         response_error;
  logic [31:0]  response_data;
  logic         core_busy;

  logic [3:0]   restart_hold;
  logic [7:0]   idle_time;
  logic [15:0]  resync_interval;
  logic         deadline_end;
  logic [63:0]  sequence_flags;
  logic [63:0]  sequence_flag_clear;
  logic [63:0]  flag_event;

  logic         limit_access;
  logic         limit_write;
  logic [5:0]   limit_link;
  logic [2:0]   limit_priority;
  logic [15:0]  limit_value;
  logic [15:0]  limit_read_value;

  logic         stats_request;
  logic [8:0]   stats_address;
  logic         stats_low_done;
  logic         stats_high_done;
  logic [63:0]  stats_low_value;
  logic [63:0]  stats_high_value;
  logic [4031:0] counts;

  logic         limit_low_enable;
  logic         limit_low_write;
  logic [7:0]   limit_low_address;
  logic [63:0]  limit_low_write_data;
  logic [63:0]  limit_low_read_data;
  logic         limit_high_enable;
  logic         limit_high_write;
  logic [7:0]   limit_high_address;
  logic [63:0]  limit_high_write_data;
  logic [63:0]  limit_high_read_data;
  logic         stats_low_enable;
  logic         stats_low_write;
  logic [7:0]   stats_low_address;
  logic [63:0]  stats_low_write_data;
  logic [63:0]  stats_low_read_data;
  logic         stats_high_enable;
  logic         stats_high_write;
  logic [7:0]   stats_high_address;
  logic [63:0]  stats_high_write_data;
  logic [63:0]  stats_high_read_data;

  logic [767:0] cell_middle;
  logic         cell_middle_valid;
  logic [767:0] cell_across;
  logic         cell_across_valid;

  // cell bus between the stages: the south row's partitions repeat the low bits, the north row's the rest.
  // the north row's last lane carries a copy of the valid bit, so that no lane is left undriven
  logic [2*cbfc_pkg::CELL_THROUGH_WIDTH-1:0] cell_west_through;
  logic [2*cbfc_pkg::CELL_THROUGH_WIDTH-1:0] cell_column_through;
  logic [2*cbfc_pkg::CELL_THROUGH_WIDTH-1:0] cell_east_through;

  assign cell_west_through = {cell_middle_valid, cell_middle_valid, cell_middle};
  assign {cell_across_valid, cell_across} = cell_east_through[768:0];

  // each partition's repeaters in series, joined by the top's wire over the partition
  localparam int THROUGH = cbfc_pkg::CELL_THROUGH_WIDTH;
  localparam int CHAINED = (cbfc_pkg::CELL_THROUGH_REPEATS - 1) * THROUGH;

  logic [CHAINED+THROUGH-1:0] group0_through_in;
  logic [CHAINED+THROUGH-1:0] group0_through_out;
  logic [CHAINED+THROUGH-1:0] group1_through_in;
  logic [CHAINED+THROUGH-1:0] group1_through_out;
  logic [CHAINED+THROUGH-1:0] group2_through_in;
  logic [CHAINED+THROUGH-1:0] group2_through_out;
  logic [CHAINED+THROUGH-1:0] group3_through_in;
  logic [CHAINED+THROUGH-1:0] group3_through_out;

  assign group0_through_in = {group0_through_out[0 +: CHAINED], cell_west_through[0 +: THROUGH]};
  assign group2_through_in = {group2_through_out[0 +: CHAINED], cell_west_through[THROUGH +: THROUGH]};
  assign cell_column_through = {group2_through_out[CHAINED +: THROUGH], group0_through_out[CHAINED +: THROUGH]};
  assign group1_through_in = {group1_through_out[0 +: CHAINED], cell_column_through[0 +: THROUGH]};
  assign group3_through_in = {group3_through_out[0 +: CHAINED], cell_column_through[THROUGH +: THROUGH]};
  assign cell_east_through = {group3_through_out[CHAINED +: THROUGH], group1_through_out[CHAINED +: THROUGH]};

  // axi clock
  always_ff @(posedge core_clk) begin
    aclk_phase_q <= aclk_phase;
  end

  cbfc_clock_gate u_axi_clock_gate (
    .clk(core_clk),
    .enable(!aclk_phase_q),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

  cbfc_top_reset u_reset (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .partition_reset_n(partition_reset_n),
    .group_reset_n(group_reset_n),
    .control_reset_n(control_reset_n),
    .cell_west_reset_n(cell_west_reset_n),
    .cell_east_reset_n(cell_east_reset_n),
    .axi_reset_n(axi_reset_n)
  );

  // port registers and distribution
  cbfc_top_south_ports u_south_ports (
    .core_clk(core_clk),
    .s_credit_in(s_credit_in),
    .s_release_in(s_release_in),
    .partition_credit_out(credit_out),
    .credit_port(credit_port),
    .release_port(release_port),
    .s_credit_out(s_credit_out)
  );

  cbfc_top_north_ports u_north_ports (
    .core_clk(core_clk),
    .n_request(n_request),
    .partition_grant_out(grant_out),
    .request_port(request_port),
    .n_grant(n_grant)
  );

  cbfc_top_distribution u_distribution (
    .core_clk(core_clk),
    .ready(port_ready),
    .credit_port(credit_port),
    .release_port(release_port),
    .request_port(request_port),
    .credit_in(credit_in),
    .release_in(release_in),
    .request_in(request_in)
  );

  // partitions
  cbfc_link_group u_group0 (
    .core_clk(core_clk),
    .core_rst_n(partition_reset_n[0]),
    .credit_in(credit_in[0 +: 48]),
    .release_in(release_in[0 +: 16]),
    .request_in(request_in[0 +: 24]),
    .grant_out(grant_out[0 +: 16]),
    .credit_out(credit_out[0 +: 48]),
    .resync_request(resync_request[0 +: 8]),
    .limit_in(limit_in[0 +: 24]),
    .event_out(event_out[0 +: 11]),
    .cfg_idle_time(idle_time),
    .cfg_restart_hold(restart_hold[0]),
    .clear_done(clear_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: 4]),
    .scan_out(scan_out[0 +: 4]),
    .cell_through_in(group0_through_in),
    .cell_through_out(group0_through_out)
  );

  cbfc_link_group u_group1 (
    .core_clk(core_clk),
    .core_rst_n(partition_reset_n[1]),
    .credit_in(credit_in[48 +: 48]),
    .release_in(release_in[16 +: 16]),
    .request_in(request_in[24 +: 24]),
    .grant_out(grant_out[16 +: 16]),
    .credit_out(credit_out[48 +: 48]),
    .resync_request(resync_request[8 +: 8]),
    .limit_in(limit_in[24 +: 24]),
    .event_out(event_out[11 +: 11]),
    .cfg_idle_time(idle_time),
    .cfg_restart_hold(restart_hold[1]),
    .clear_done(clear_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[4 +: 4]),
    .scan_out(scan_out[4 +: 4]),
    .cell_through_in(group1_through_in),
    .cell_through_out(group1_through_out)
  );

  cbfc_link_group u_group2 (
    .core_clk(core_clk),
    .core_rst_n(partition_reset_n[2]),
    .credit_in(credit_in[96 +: 48]),
    .release_in(release_in[32 +: 16]),
    .request_in(request_in[48 +: 24]),
    .grant_out(grant_out[32 +: 16]),
    .credit_out(credit_out[96 +: 48]),
    .resync_request(resync_request[16 +: 8]),
    .limit_in(limit_in[48 +: 24]),
    .event_out(event_out[22 +: 11]),
    .cfg_idle_time(idle_time),
    .cfg_restart_hold(restart_hold[2]),
    .clear_done(clear_done[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[8 +: 4]),
    .scan_out(scan_out[8 +: 4]),
    .cell_through_in(group2_through_in),
    .cell_through_out(group2_through_out)
  );

  cbfc_link_group u_group3 (
    .core_clk(core_clk),
    .core_rst_n(partition_reset_n[3]),
    .credit_in(credit_in[144 +: 48]),
    .release_in(release_in[48 +: 16]),
    .request_in(request_in[72 +: 24]),
    .grant_out(grant_out[48 +: 16]),
    .credit_out(credit_out[144 +: 48]),
    .resync_request(resync_request[24 +: 8]),
    .limit_in(limit_in[72 +: 24]),
    .event_out(event_out[33 +: 11]),
    .cfg_idle_time(idle_time),
    .cfg_restart_hold(restart_hold[3]),
    .clear_done(clear_done[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[12 +: 4]),
    .scan_out(scan_out[12 +: 4]),
    .cell_through_in(group3_through_in),
    .cell_through_out(group3_through_out)
  );

  // the top's own chains are stitched after placement
  assign scan_out[19:16] = '0;

  // sram clear and ready
  cbfc_top_ready u_ready (
    .core_clk(core_clk),
    .reset_n(control_reset_n),
    .partition_clear_done(clear_done),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .ready(ready),
    .port_ready(port_ready),
    .s_ready(s_ready),
    .n_ready(n_ready)
  );

  // axi port and registers
  cbfc_top_axi u_axi (
    .axi_clk(axi_clk),
    .reset_n(axi_reset_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .core_ready(ready),
    .core_busy(core_busy),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data)
  );

  cbfc_top_registers u_registers (
    .core_clk(core_clk),
    .reset_n(control_reset_n),
    .ready(ready),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data),
    .busy(core_busy),
    .restart_hold(restart_hold),
    .idle_time(idle_time),
    .resync_interval(resync_interval),
    .deadline_end(deadline_end),
    .sequence_flags(sequence_flags),
    .sequence_flag_clear(sequence_flag_clear),
    .limit_access(limit_access),
    .limit_write(limit_write),
    .limit_link(limit_link),
    .limit_priority(limit_priority),
    .limit_value(limit_value),
    .limit_read_value(limit_read_value),
    .stats_request(stats_request),
    .stats_address(stats_address),
    .stats_done(stats_low_done || stats_high_done),
    .stats_read_value(stats_low_done ? stats_low_value : stats_high_value)
  );

  // limits
  cbfc_top_limits u_limits (
    .core_clk(core_clk),
    .reset_n(control_reset_n),
    .clear_active(clear_active[0]),
    .clear_address(clear_address),
    .access(limit_access),
    .write(limit_write),
    .link(limit_link),
    .pair_priority(limit_priority),
    .value(limit_value),
    .read_value(limit_read_value),
    .limit_in(limit_in),
    .low_enable(limit_low_enable),
    .low_write(limit_low_write),
    .low_address(limit_low_address),
    .low_write_data(limit_low_write_data),
    .low_read_data(limit_low_read_data),
    .high_enable(limit_high_enable),
    .high_write(limit_high_write),
    .high_address(limit_high_address),
    .high_write_data(limit_high_write_data),
    .high_read_data(limit_high_read_data)
  );

  cbfc_sram_256x64 u_limit_low (
    .clk(core_clk),
    .chip_enable(limit_low_enable),
    .write_enable(limit_low_write),
    .address(limit_low_address),
    .write_data(limit_low_write_data),
    .read_data(limit_low_read_data)
  );

  cbfc_sram_256x64 u_limit_high (
    .clk(core_clk),
    .chip_enable(limit_high_enable),
    .write_enable(limit_high_write),
    .address(limit_high_address),
    .write_data(limit_high_write_data),
    .read_data(limit_high_read_data)
  );

  // resync timers and sequence checks
  for (genvar g = 0; g < 4; g++) begin : g_group
    cbfc_top_resync_timer u_resync_timer (
      .core_clk(core_clk),
      .reset_n(group_reset_n[g]),
      .ready(ready),
      .interval(resync_interval),
      .credit_out_kind(credit_out[48*g+46 +: 2]),
      .resync_request(resync_request[8*g +: 8])
    );

    cbfc_top_sequence_check u_sequence_check (
      .core_clk(core_clk),
      .reset_n(group_reset_n[g]),
      .ready(port_ready),
      .field_kind(credit_port[48*g+46 +: 2]),
      .field_link(credit_port[48*g+42 +: 4]),
      .field_priority(credit_port[48*g+39 +: 3]),
      .field_sequence(credit_port[48*g +: 15]),
      .deadline_end(deadline_end),
      .flag_clear(sequence_flag_clear[16*g +: 16]),
      .flag_event(flag_event[16*g +: 16]),
      .flag_sticky(sequence_flags[16*g +: 16])
    );

    cbfc_top_event_counters u_event_counters (
      .core_clk(core_clk),
      .reset_n(group_reset_n[g]),
      .scan_en(scan_en),
      .event_in(event_out[11*g +: 11]),
      .flag_event(flag_event[16*g +: 16]),
      .counts(counts[1008*g +: 1008])
    );
  end

  // statistics
  cbfc_top_stats_flush u_stats_low_flush (
    .core_clk(core_clk),
    .reset_n(control_reset_n),
    .clear_active(clear_active[1]),
    .clear_address(clear_address),
    .counts(counts[0 +: 2016]),
    .read_request(stats_request && !stats_address[8]),
    .read_address(stats_address[7:0]),
    .read_done(stats_low_done),
    .read_value(stats_low_value),
    .sram_enable(stats_low_enable),
    .sram_write(stats_low_write),
    .sram_address(stats_low_address),
    .sram_write_data(stats_low_write_data),
    .sram_read_data(stats_low_read_data)
  );

  cbfc_top_stats_flush u_stats_high_flush (
    .core_clk(core_clk),
    .reset_n(control_reset_n),
    .clear_active(clear_active[2]),
    .clear_address(clear_address),
    .counts(counts[2016 +: 2016]),
    .read_request(stats_request && stats_address[8]),
    .read_address(stats_address[7:0]),
    .read_done(stats_high_done),
    .read_value(stats_high_value),
    .sram_enable(stats_high_enable),
    .sram_write(stats_high_write),
    .sram_address(stats_high_address),
    .sram_write_data(stats_high_write_data),
    .sram_read_data(stats_high_read_data)
  );

  cbfc_sram_256x64 u_stats_low (
    .clk(core_clk),
    .chip_enable(stats_low_enable),
    .write_enable(stats_low_write),
    .address(stats_low_address),
    .write_data(stats_low_write_data),
    .read_data(stats_low_read_data)
  );

  cbfc_sram_256x64 u_stats_high (
    .clk(core_clk),
    .chip_enable(stats_high_enable),
    .write_enable(stats_high_write),
    .address(stats_high_address),
    .write_data(stats_high_write_data),
    .read_data(stats_high_read_data)
  );

  // cell bus, west stage then east stage
  // the east stage holds the complement, so that behind the kit's inverting
  // flops neither stage needs an inverter
  cbfc_top_cell_stage u_cell_stage1 (
    .core_clk(core_clk),
    .reset_n(cell_west_reset_n),
    .scan_en(scan_en),
    .data_in(cell_in),
    .valid_in(cell_in_valid),
    .data_out(cell_middle),
    .valid_out(cell_middle_valid)
  );

  cbfc_top_cell_stage #(
    .HOLD_COMPLEMENT(1'b1)
  ) u_cell_stage2 (
    .core_clk(core_clk),
    .reset_n(cell_east_reset_n),
    .scan_en(scan_en),
    .data_in(cell_across),
    .valid_in(cell_across_valid),
    .data_out(cell_out),
    .valid_out(cell_out_valid)
  );

endmodule
