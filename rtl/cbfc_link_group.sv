module cbfc_link_group
  import cbfc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [47:0] credit_in,
  input  logic [15:0] release_in,
  input  logic [23:0] request_in,
  output logic [15:0] grant_out,
  output logic [47:0] credit_out,
  input  logic [7:0]  resync_request,
  input  logic [23:0] limit_in,
  output logic [10:0] event_out,
  input  logic [7:0]  cfg_idle_time,
  input  logic        cfg_restart_hold,
  output logic        clear_done,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [CELL_THROUGH_REPEATS*CELL_THROUGH_WIDTH-1:0] cell_through_in,
  output logic [CELL_THROUGH_REPEATS*CELL_THROUGH_WIDTH-1:0] cell_through_out
);

  localparam int W = COUNT_WIDTH;
  localparam logic [1:0] PICK_DATA = 2'd1;

  // chains are stitched after placement
  assign scan_out = '0;

  // the top's cell bus, repeated twice across the partition
  assign cell_through_out = cell_through_in;

  // reset tree and bank clear
  // outputs and clear_done fall at the first edge of a reset, before the tree reaches the units
  // registered beside the pin, so that the port drives one flop and its hold
  // buffers stay off the input gating
  logic pin_reset_n;

  always_ff @(posedge core_clk) begin
    pin_reset_n <= core_rst_n;
  end

  logic [5:0] reset_n;
  logic clearing;
  logic [5:0] clear_address;
  logic ready;

  cbfc_lg_reset_tree #(
    .BRANCHES(6)
  ) u_reset_tree (
    .core_clk(core_clk),
    .core_rst_n(pin_reset_n),
    .reset_n(reset_n)
  );

  cbfc_lg_bank_clear u_bank_clear (
    .core_clk(core_clk),
    .core_rst_n(pin_reset_n),
    .reset_n(reset_n[0]),
    .clearing(clearing),
    .clear_address(clear_address),
    .clear_done(ready)
  );

  assign clear_done = ready;

  // input registers
  logic [47:0] credit_q;
  logic [15:0] release_q;
  logic [23:0] request_q;
  logic [7:0] resync_q;
  logic [23:0] limit_q;
  logic [7:0] idle_time_q;
  logic restart_hold_q;

  cbfc_lg_input_register u_input_register (
    .core_clk(core_clk),
    .core_rst_n(pin_reset_n),
    .ready(ready),
    .credit_in(credit_in),
    .release_in(release_in),
    .request_in(request_in),
    .resync_request(resync_request),
    .limit_in(limit_in),
    .cfg_idle_time(cfg_idle_time),
    .cfg_restart_hold(cfg_restart_hold),
    .credit_q(credit_q),
    .release_q(release_q),
    .request_q(request_q),
    .resync_q(resync_q),
    .limit_q(limit_q),
    .idle_time_q(idle_time_q),
    .restart_hold_q(restart_hold_q)
  );

  // returned banks
  logic returned_read_even;
  logic returned_read_odd;
  logic [5:0] returned_read_address;
  logic [63:0] returned_data_even;
  logic [63:0] returned_data_odd;
  logic returned_write_even;
  logic returned_write_odd;
  logic [5:0] returned_write_address;
  logic [63:0] returned_write_data;

  cbfc_regfile_64x64 u_returned_even (
    .clk(core_clk),
    .read_enable(returned_read_even),
    .read_address(returned_read_address),
    .read_data(returned_data_even),
    .write_enable(returned_write_even || clearing),
    .write_address(clearing ? clear_address : returned_write_address),
    .write_data(returned_write_data & {64{!clearing}}),
    .write_mask('1)
  );

  cbfc_regfile_64x64 u_returned_odd (
    .clk(core_clk),
    .read_enable(returned_read_odd),
    .read_address(returned_read_address),
    .read_data(returned_data_odd),
    .write_enable(returned_write_odd || clearing),
    .write_address(clearing ? clear_address : returned_write_address),
    .write_data(returned_write_data & {64{!clearing}}),
    .write_mask('1)
  );

  // return decoder
  logic [6:0] field_pair;
  logic [W:0] restore_room;
  logic return_valid;
  logic [6:0] return_pair;
  logic [W+1:0] return_value;
  logic return_accept;
  logic return_clip;
  logic restore_valid;
  logic [6:0] restore_pair;
  logic [W:0] restore_diff;

  cbfc_lg_return_decoder u_return_decoder (
    .core_clk(core_clk),
    .core_rst_n(pin_reset_n),
    .reset_n(reset_n[1]),
    .credit_field(credit_q),
    .read_enable_even(returned_read_even),
    .read_enable_odd(returned_read_odd),
    .read_address(returned_read_address),
    .read_data_even(returned_data_even),
    .read_data_odd(returned_data_odd),
    .write_enable_even(returned_write_even),
    .write_enable_odd(returned_write_odd),
    .write_address(returned_write_address),
    .write_data(returned_write_data),
    .field_pair(field_pair),
    .restore_room(restore_room),
    .return_valid(return_valid),
    .return_pair(return_pair),
    .return_value(return_value),
    .return_accept(return_accept),
    .return_clip(return_clip),
    .restore_valid(restore_valid),
    .restore_pair(restore_pair),
    .restore_diff(restore_diff),
    .event_out(event_out)
  );

  // credit counters
  logic pick_valid;
  logic [1:0] pick_kind;
  logic [3:0] pick_link;
  logic [2:0] pick_priority;
  logic pick_grant;
  logic [6:0] pick_pair;
  logic [7:0] grant_credits;
  logic [PAIRS-1:0] eligible;

  assign pick_grant = pick_valid && (pick_kind == PICK_DATA);
  assign pick_pair = {pick_priority, pick_link};

  cbfc_lg_credit_counters u_credit_counters (
    .core_clk(core_clk),
    .reset_n(reset_n[2]),
    .ready(ready),
    .scan_en(scan_en),
    .field_pair(field_pair),
    .restore_room(restore_room),
    .return_valid(return_valid),
    .return_pair(return_pair),
    .return_value(return_value),
    .return_accept(return_accept),
    .return_clip(return_clip),
    .restore_valid(restore_valid),
    .restore_pair(restore_pair),
    .restore_diff(restore_diff),
    .pick_grant(pick_grant),
    .pick_pair(pick_pair),
    .grant_credits(grant_credits),
    .limit_request_valid(limit_q[23]),
    .limit_request_pair(limit_q[22:16]),
    .limit_request_value(limit_q[W-1:0]),
    .eligible(eligible)
  );

  // request table
  logic [PAIRS-1:0] requested;

  cbfc_lg_request_table u_request_table (
    .core_clk(core_clk),
    .reset_n(reset_n[3]),
    .request_valid(request_q[23]),
    .request_pair({request_q[18:16], request_q[22:19]}),
    .request_count(request_q[15:0]),
    .pick_grant(pick_grant),
    .pick_pair(pick_pair),
    .requested(requested)
  );

  // picker
  logic [LINKS-1:0] header_ready;

  cbfc_lg_picker u_picker (
    .core_clk(core_clk),
    .core_rst_n(pin_reset_n),
    .reset_n(reset_n[4]),
    .ready(ready),
    .eligible(eligible),
    .requested(requested),
    .header_ready(header_ready),
    .idle_time(idle_time_q),
    .resync_valid(resync_q[7]),
    .resync_link(resync_q[3:0]),
    .resync_priority(resync_q[6:4]),
    .pick_valid(pick_valid),
    .pick_kind(pick_kind),
    .pick_link(pick_link),
    .pick_priority(pick_priority),
    .grant_credits(grant_credits),
    .grant_out(grant_out)
  );

  // freed banks
  logic freed_read_even;
  logic freed_read_odd;
  logic [5:0] freed_read_address;
  logic [63:0] freed_data_even;
  logic [63:0] freed_data_odd;
  logic freed_write_even;
  logic freed_write_odd;
  logic [5:0] freed_write_address;
  logic [63:0] freed_write_data;

  // the clear keeps each freed word's number, so that a pair numbers on across a core reset and no field
  // launched before the reset is newer than those after its restart
  logic [63:0] freed_clear_mask;

  assign freed_clear_mask = ~(64'(16'h7fff) << WORD_SEQUENCE_LSB);

  cbfc_regfile_64x64 u_freed_even (
    .clk(core_clk),
    .read_enable(freed_read_even),
    .read_address(freed_read_address),
    .read_data(freed_data_even),
    .write_enable(freed_write_even || clearing),
    .write_address(clearing ? clear_address : freed_write_address),
    .write_data(freed_write_data & {64{!clearing}}),
    .write_mask(clearing ? freed_clear_mask : '1)
  );

  cbfc_regfile_64x64 u_freed_odd (
    .clk(core_clk),
    .read_enable(freed_read_odd),
    .read_address(freed_read_address),
    .read_data(freed_data_odd),
    .write_enable(freed_write_odd || clearing),
    .write_address(clearing ? clear_address : freed_write_address),
    .write_data(freed_write_data & {64{!clearing}}),
    .write_mask(clearing ? freed_clear_mask : '1)
  );

  // release counter
  cbfc_lg_release_counter u_release_counter (
    .core_clk(core_clk),
    .core_rst_n(pin_reset_n),
    .reset_n(reset_n[5]),
    .restart_hold(restart_hold_q),
    .release_valid(release_q[15]),
    .release_pair({release_q[10:8], release_q[14:11]}),
    .release_count(release_q[7:0]),
    .pick_valid(pick_valid),
    .pick_kind(pick_kind),
    .pick_link(pick_link),
    .pick_priority(pick_priority),
    .header_ready(header_ready),
    .read_enable_even(freed_read_even),
    .read_enable_odd(freed_read_odd),
    .read_address(freed_read_address),
    .read_data_even(freed_data_even),
    .read_data_odd(freed_data_odd),
    .write_enable_even(freed_write_even),
    .write_enable_odd(freed_write_odd),
    .write_address(freed_write_address),
    .write_data(freed_write_data),
    .credit_out(credit_out)
  );

  // checks start once ready has been seen low, since a gate-level run starts its flops at random or
  // all-one values and may show ready high before the reset has reached anything
  bit checks_on = 1'b0;

  always @(posedge core_clk)
    if (ready === 1'b0)
      checks_on <= 1'b1;

  // a data grant never shares its launch slot with a credit or resync cell
  one_launch_per_cycle: assert property (@(posedge core_clk) disable iff (ready !== 1'b1 || !checks_on)
    !(grant_out[15] && credit_out[47]));

endmodule
