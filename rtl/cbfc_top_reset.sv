module cbfc_top_reset (
  input  logic       core_clk,
  input  logic       axi_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  output logic [3:0] partition_reset_n,
  output logic [3:0] group_reset_n,
  output logic       control_reset_n,
  output logic       cell_west_reset_n,
  output logic       cell_east_reset_n,
  output logic       axi_reset_n
);

  logic core_port_reset_n;
  logic west_reset_n;
  logic middle_reset_n;
  logic east_reset_n;
  logic axi_port_reset_n;

  // core tree, three edges from the pin to every leaf
  always_ff @(posedge core_clk) begin
    core_port_reset_n <= core_rst_n;
    west_reset_n <= core_port_reset_n;
    middle_reset_n <= core_port_reset_n;
    east_reset_n <= core_port_reset_n;
    partition_reset_n <= {4{middle_reset_n}};
    group_reset_n <= {4{middle_reset_n}};
    control_reset_n <= west_reset_n;
    cell_west_reset_n <= west_reset_n;
    cell_east_reset_n <= east_reset_n;
  end

  // axi tree
  always_ff @(posedge axi_clk) begin
    axi_port_reset_n <= axi_rst_n;
    axi_reset_n <= axi_port_reset_n;
  end

endmodule
