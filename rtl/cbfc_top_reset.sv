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

  localparam int PARTITION_RESET_CYCLES = 8;

  logic core_port_reset_n;
  logic west_reset_n;
  logic middle_reset_n;
  logic east_reset_n;
  logic axi_port_reset_n;

  // minimum width of the partitions' reset
  // a reset that began less than PARTITION_RESET_CYCLES cycles ago holds the middle branch, because a pulse
  // shorter than the partition's own tree lets a pick made between its pin register and its leaf reset leave
  // during the bank clear; longer resets pass unchanged
  logic [PARTITION_RESET_CYCLES-1:0] port_history_n;
  logic [PARTITION_RESET_CYCLES-1:0] reset_began;
  logic middle_hold_n;

  always_ff @(posedge core_clk) begin
    port_history_n <= {port_history_n[PARTITION_RESET_CYCLES-2:0], core_port_reset_n};
  end

  assign reset_began = ~{port_history_n[PARTITION_RESET_CYCLES-2:0], core_port_reset_n} & port_history_n;
  assign middle_hold_n = core_port_reset_n && !(|reset_began);

  // core tree, three edges from the pin to every leaf
  always_ff @(posedge core_clk) begin
    core_port_reset_n <= core_rst_n;
    west_reset_n <= core_port_reset_n;
    middle_reset_n <= middle_hold_n;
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
