module cbfc_top_resync_timer
  import cbfc_pkg::*;
(
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        ready,
  input  logic [15:0] interval,
  input  logic [1:0]  credit_out_kind,
  output logic [7:0]  resync_request
);

  logic        resync_seen;
  logic        outstanding;
  logic [15:0] elapsed;
  logic [6:0]  pair;

  // one request at a time, pairs in order {priority, link}
  always_ff @(posedge core_clk) begin
    if (!reset_n || !ready) begin
      resync_seen <= 1'b0;
      outstanding <= 1'b0;
      elapsed <= '0;
      pair <= '0;
      resync_request <= '0;
    end else begin
      resync_seen <= (credit_out_kind == KIND_RESYNC);
      resync_request <= '0;
      if (resync_seen) begin
        outstanding <= 1'b0;
        elapsed <= 16'd1;
      end else if (elapsed < interval) begin
        elapsed <= elapsed + 1'b1;
      end
      if (!outstanding && !resync_seen && (interval != '0) && (elapsed >= interval)) begin
        outstanding <= 1'b1;
        resync_request <= {1'b1, pair};
        pair <= pair + 1'b1;
      end
    end
  end

endmodule
