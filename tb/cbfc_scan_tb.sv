`timescale 1ns / 1ps

module cbfc_scan_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int DEPTH = 1 << 15;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [DEPTH];
  logic [31:0] chain_spec [CHAINS];

  `SCAN_DUT dut (
    .core_clk(core_clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 core_clk = ~core_clk;

  initial begin
    string spec_file;
    int longest;
    int length;
    int errors [CHAINS];
    int total_errors;
    logic expected;

    if (!$value$plusargs("chains=%s", spec_file)) begin
      $fatal(1, "scan shift: no +chains file");
    end
    $readmemh(spec_file, chain_spec);
    longest = 0;
    foreach (chain_spec[chain]) begin
      if ($isunknown(chain_spec[chain]) || chain_spec[chain][30:0] == 0) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      longest = longest > int'(chain_spec[chain][30:0]) ? longest : int'(chain_spec[chain][30:0]);
      errors[chain] = 0;
    end
    if (longest + 256 > DEPTH) begin
      $fatal(1, "scan shift: chain of %0d registers is longer than the bench holds", longest);
    end

    // the bit shifted in on a falling edge is out after as many rising edges as the chain has registers
    for (int cycle = 0; cycle < longest + 256; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = int'(chain_spec[chain][30:0]);
        if (cycle >= length) begin
          expected = sent[cycle - length][chain] ^ chain_spec[chain][31];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: cycle %0d out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      sent[cycle] = scan_in;
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = int'(chain_spec[chain][30:0]);
      $display("chain %0d: %0d registers, %0d bits checked, %0d wrong", chain, length, longest + 256 - length, errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors != 0) begin
      $display("scan shift: %0d wrong bits", total_errors);
      $fatal(1, "scan shift failed");
    end
    $display("scan shift: %0d chains passed", CHAINS);
    $finish;
  end
endmodule
