module cbfc_lg_bank_clear (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       reset_n,
  output logic       clearing,
  output logic [5:0] clear_address,
  output logic       clear_done
);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != 6'd63;
      clear_address <= clear_address + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    clear_done <= core_rst_n && (clear_done || (clearing && (clear_address == 6'd63)));
  end

endmodule
