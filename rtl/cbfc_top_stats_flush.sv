module cbfc_top_stats_flush (
  input  logic          core_clk,
  input  logic          reset_n,
  input  logic          clear_active,
  input  logic [7:0]    clear_address,
  input  logic [2015:0] counts,

  input  logic          read_request,
  input  logic [7:0]    read_address,
  output logic          read_done,
  output logic [63:0]   read_value,

  output logic          sram_enable,
  output logic          sram_write,
  output logic [7:0]    sram_address,
  output logic [63:0]   sram_write_data,
  input  logic [63:0]   sram_read_data
);

  localparam int COUNT_BITS = 9;
  localparam int UPPER_BITS = 64 - COUNT_BITS;

  logic                  running;
  logic [3:0]            slot;
  logic                  read_slot;
  logic                  write_slot;
  logic                  axi_read;
  logic [4:0]            flush_link;
  logic [2:0]            flush_kind;
  logic [31:0]           link_select;
  logic [6:0]            kind_select;
  logic [COUNT_BITS-1:0] count_selected;
  logic [COUNT_BITS-1:0] count_delay1;
  logic [COUNT_BITS-1:0] count_delay2;
  logic [COUNT_BITS-1:0] count_delay3;
  logic [7:0]            address_delay1;
  logic [7:0]            address_delay2;
  logic [7:0]            address_delay3;
  logic [UPPER_BITS-1:0] word_upper;
  logic                  count_behind;
  logic [UPPER_BITS-1:0] sum_upper;

  // frame of thirteen cycles: three reads, their three writes, three more reads
  // and writes, then one slot for an axi read
  assign running = reset_n && !clear_active;
  assign read_slot = running && ((slot <= 4'd2) || ((slot >= 4'd6) && (slot <= 4'd8)));
  assign write_slot = running && (((slot >= 4'd3) && (slot <= 4'd5)) || ((slot >= 4'd9) && (slot <= 4'd11)));
  assign axi_read = running && (slot == 4'd12) && read_request;

  // counters in turn, kind fastest, with one-hot copies for the selection
  always_ff @(posedge core_clk) begin
    if (!running) begin
      slot <= '0;
      flush_link <= '0;
      flush_kind <= '0;
      link_select <= 32'd1;
      kind_select <= 7'd1;
      read_done <= 1'b0;
    end else begin
      slot <= (slot == 4'd12) ? '0 : slot + 1'b1;
      read_done <= axi_read;
      if (read_slot) begin
        flush_kind <= (flush_kind == 3'd6) ? '0 : flush_kind + 1'b1;
        kind_select <= {kind_select[5:0], kind_select[6]};
        if (kind_select[6]) begin
          flush_link <= flush_link + 1'b1;
          link_select <= {link_select[30:0], link_select[31]};
        end
      end
    end
  end

  always_comb begin
    count_selected = '0;
    for (int l = 0; l < 32; l++) begin
      for (int k = 0; k < 7; k++) begin
        count_selected = count_selected |
          (counts[(l*7+k)*COUNT_BITS +: COUNT_BITS] & {COUNT_BITS{link_select[l] && kind_select[k]}});
      end
    end
  end

  // the sram keeps the count of every word and the free-running counters its low
  // bits, so the word moves on by the counter's advance modulo 512
  always_ff @(posedge core_clk) begin
    count_delay1 <= count_selected;
    count_delay2 <= count_delay1;
    count_delay3 <= count_delay2;
    address_delay1 <= {flush_link, flush_kind};
    address_delay2 <= address_delay1;
    address_delay3 <= address_delay2;
    word_upper <= sram_read_data[63:COUNT_BITS];
    count_behind <= count_delay1 < sram_read_data[COUNT_BITS-1:0];
    sum_upper <= word_upper + UPPER_BITS'(count_behind);
  end

  assign read_value = sram_read_data;

  always_comb begin
    sram_enable = 1'b1;
    sram_write = 1'b0;
    sram_address = {flush_link, flush_kind};
    sram_write_data = {sum_upper, count_delay3};
    if (clear_active) begin
      sram_write = 1'b1;
      sram_address = clear_address;
      sram_write_data = '0;
    end else if (write_slot) begin
      sram_write = 1'b1;
      sram_address = address_delay3;
    end else if (axi_read) begin
      sram_address = read_address;
    end else if (!read_slot) begin
      sram_enable = 1'b0;
    end
  end

endmodule
