module cbfc_top_distribution (
  input  logic         core_clk,
  input  logic [191:0] credit_port,
  input  logic [63:0]  release_port,
  input  logic [95:0]  request_port,
  output logic [191:0] credit_in,
  output logic [63:0]  release_in,
  output logic [95:0]  request_in
);

  logic [191:0] credit_complement;
  logic [63:0]  release_complement;
  logic [95:0]  request_complement;

  // the kit's flops have an inverting output only, so this stage holds the
  // complement and neither register stage needs an inverter behind it
  always_ff @(posedge core_clk) begin
    credit_complement <= ~credit_port;
    release_complement <= ~release_port;
    request_complement <= ~request_port;
  end

  assign credit_in = ~credit_complement;
  assign release_in = ~release_complement;
  assign request_in = ~request_complement;

endmodule
