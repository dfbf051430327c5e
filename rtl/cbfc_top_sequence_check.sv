module cbfc_top_sequence_check
  import cbfc_pkg::*;
(
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        ready,
  input  logic [1:0]  field_kind,
  input  logic [3:0]  field_link,
  input  logic [2:0]  field_priority,
  input  logic [14:0] field_sequence,
  input  logic        deadline_end,
  input  logic [15:0] flag_clear,
  output logic [15:0] flag_event,
  output logic [15:0] flag_sticky
);

  logic        resync_valid;
  logic [3:0]  resync_link;
  logic [2:0]  resync_priority;
  logic        resync_restart;
  logic [15:0] known;
  logic [15:0] last_restart;
  logic [15:0] seen;
  logic [2:0]  expected [16];
  logic [15:0] arrival;
  logic [15:0] out_of_turn;
  logic [15:0] missing;

  // incoming resync fields
  always_ff @(posedge core_clk) begin
    resync_valid <= reset_n && ready && (field_kind == KIND_RESYNC);
    resync_link <= field_link;
    resync_priority <= field_priority;
    resync_restart <= (field_sequence == '0);
  end

  // priorities must rotate 0 to 7 on every link; only the first restart after
  // other resyncs may start the rotation afresh, so lost restarts still show
  for (genvar l = 0; l < 16; l++) begin : g_link
    assign arrival[l] = resync_valid && (resync_link == l);
    assign out_of_turn[l] = arrival[l]
                            && known[l]
                            && !(resync_restart && !last_restart[l])
                            && (resync_priority != expected[l]);
    assign missing[l] = deadline_end && !seen[l] && !arrival[l];

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        known[l] <= 1'b0;
        last_restart[l] <= 1'b0;
        expected[l] <= '0;
      end else if (arrival[l]) begin
        known[l] <= 1'b1;
        last_restart[l] <= resync_restart;
        expected[l] <= resync_priority + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n || !ready) begin
      seen <= '0;
      flag_event <= '0;
    end else begin
      seen <= deadline_end ? '0 : (seen | arrival);
      flag_event <= out_of_turn | missing;
    end
  end

  // a new flag wins over a clear in the same cycle
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      flag_sticky <= '0;
    end else begin
      flag_sticky <= (flag_sticky & ~flag_clear) | out_of_turn | missing;
    end
  end

endmodule
