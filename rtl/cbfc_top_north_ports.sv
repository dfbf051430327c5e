module cbfc_top_north_ports (
  input  logic        core_clk,
  input  logic [95:0] n_request,
  input  logic [63:0] partition_grant_out,
  output logic [95:0] request_port,
  output logic [63:0] n_grant
);

  always_ff @(posedge core_clk) begin
    request_port <= n_request;
    n_grant <= partition_grant_out;
  end

endmodule
