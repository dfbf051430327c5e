module cbfc_top_limits (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,

  input  logic        access,
  input  logic        write,
  input  logic [5:0]  link,
  input  logic [2:0]  pair_priority,
  input  logic [15:0] value,
  output logic [15:0] read_value,
  output logic [95:0] limit_in,

  // limit words use bits 15:0 only
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] low_read_data,
  input  logic [63:0] high_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        low_enable,
  output logic        low_write,
  output logic [7:0]  low_address,
  output logic [63:0] low_write_data,
  output logic        high_enable,
  output logic        high_write,
  output logic [7:0]  high_address,
  output logic [63:0] high_write_data
);

  logic [7:0]  word_address;
  logic [63:0] word;
  logic        read_high;
  logic [3:0]  limit_valid;
  logic [6:0]  limit_pair;
  logic [15:0] limit_value;

  // word address {link[4:0], priority}, value in bits 15:0
  assign word_address = clear_active ? clear_address : {link[4:0], pair_priority};
  assign word = clear_active ? '0 : {48'b0, value};

  assign low_enable = clear_active || (access && !link[5]);
  assign low_write = clear_active || write;
  assign low_address = word_address;
  assign low_write_data = word;
  assign high_enable = clear_active || (access && link[5]);
  assign high_write = clear_active || write;
  assign high_address = word_address;
  assign high_write_data = word;

  always_ff @(posedge core_clk) begin
    if (access) begin
      read_high <= link[5];
    end
  end

  assign read_value = read_high ? high_read_data[15:0] : low_read_data[15:0];

  // new limit to the partition of the link
  always_ff @(posedge core_clk) begin
    limit_pair <= {pair_priority, link[3:0]};
    limit_value <= value;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge core_clk) begin
      limit_valid[g] <= reset_n && access && write && !clear_active && (link[5:4] == g);
    end

    assign limit_in[24*g +: 24] = {limit_valid[g], limit_pair, limit_value};
  end

endmodule
