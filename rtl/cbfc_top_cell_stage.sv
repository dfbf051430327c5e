module cbfc_top_cell_stage #(
  parameter bit HOLD_COMPLEMENT = 1'b0
) (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [767:0] data_in,
  input  logic         valid_in,
  output logic [767:0] data_out,
  output logic         valid_out
);

  localparam int SLICE_WIDTH = 64;
  localparam int SLICES = 12;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // data slices load only with a valid cell
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                   slice_clk;
    logic [SLICE_WIDTH-1:0] data;

    cbfc_clock_gate u_gate (
      .clk(core_clk),
      .enable(valid_in),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      data <= HOLD_COMPLEMENT ? ~data_in[s*SLICE_WIDTH +: SLICE_WIDTH] : data_in[s*SLICE_WIDTH +: SLICE_WIDTH];
    end

    assign data_out[s*SLICE_WIDTH +: SLICE_WIDTH] = HOLD_COMPLEMENT ? ~data : data;
  end

endmodule
