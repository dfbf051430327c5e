module cbfc_top_south_ports (
  input  logic         core_clk,
  input  logic [191:0] s_credit_in,
  input  logic [63:0]  s_release_in,
  input  logic [191:0] partition_credit_out,
  output logic [191:0] credit_port,
  output logic [63:0]  release_port,
  output logic [191:0] s_credit_out
);

  always_ff @(posedge core_clk) begin
    credit_port <= s_credit_in;
    release_port <= s_release_in;
    s_credit_out <= partition_credit_out;
  end

endmodule
