`timescale 1ns / 1ps

module cbfc_xcheck_tb;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 600;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic aclk_phase = 1'b0;

  wire [191:0] s_credit_out;
  wire s_ready;
  wire [63:0] n_grant;
  wire n_ready;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire [767:0] cell_out;
  wire cell_out_valid;
  wire [19:0] scan_out;

  // every input but the clock and resets stays low, so only the design itself can bring an unknown
  cbfc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .aclk_phase(aclk_phase),
    .s_credit_in('0),
    .s_release_in('0),
    .s_credit_out(s_credit_out),
    .s_ready(s_ready),
    .n_request('0),
    .n_grant(n_grant),
    .n_ready(n_ready),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr('0),
    .axi_awprot('0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr('0),
    .axi_arprot('0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cell_in('0),
    .cell_in_valid(1'b0),
    .cell_out(cell_out),
    .cell_out_valid(cell_out_valid),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.5555 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    aclk_phase <= ~aclk_phase;
  end

  // control outputs: readies, valids and the kind of every credit field
  function automatic logic [31:0] control_outputs();
    logic [31:0] outputs;
    outputs = '0;
    outputs[0] = s_ready;
    outputs[1] = n_ready;
    outputs[2] = axi_awready;
    outputs[3] = axi_wready;
    outputs[4] = axi_bvalid;
    outputs[5] = axi_arready;
    outputs[6] = axi_rvalid;
    outputs[7] = cell_out_valid;
    for (int group = 0; group < 4; group++) begin
      outputs[8 + group] = n_grant[16 * group + 15];
      outputs[12 + 2 * group +: 2] = s_credit_out[48 * group + 46 +: 2];
    end
    return outputs;
  endfunction

  initial begin
    int unknown_cycles;
    logic [31:0] outputs;

    // +skip_reset leaves both resets high, to show that the check can fail
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    unknown_cycles = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      outputs = control_outputs();
      if ($isunknown(outputs)) begin
        if (unknown_cycles < 5) begin
          $error("xcheck: cycle %0d after reset, unknown control outputs %b", cycle, outputs[19:0]);
        end
        unknown_cycles++;
      end
    end
    if (unknown_cycles != 0) begin
      $fatal(1, "xcheck: FAIL, unknown control outputs in %0d of %0d cycles", unknown_cycles, CHECK_CYCLES);
    end
    $display("xcheck: PASS, control outputs known in %0d cycles after reset (s_ready %b, n_ready %b)",
             CHECK_CYCLES, s_ready, n_ready);
    $finish;
  end
endmodule

// clock gate cell of the kit, whose own model is not read here
module ICGx1_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
