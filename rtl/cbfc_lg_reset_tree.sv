module cbfc_lg_reset_tree #(
  parameter int BRANCHES = 6
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  output logic [BRANCHES-1:0] reset_n
);

  logic port_reset_n;
  logic trunk_reset_n;

  always_ff @(posedge core_clk) begin
    port_reset_n <= core_rst_n;
    trunk_reset_n <= port_reset_n;
  end

  // one leaf register per unit
  always_ff @(posedge core_clk) begin
    reset_n <= {BRANCHES{trunk_reset_n}};
  end

endmodule
