module cbfc_top_event_counters (
  input  logic          core_clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic [10:0]   event_in,
  input  logic [15:0]   flag_event,
  output logic [1007:0] counts
);

  // a flush reads each counter again within 487 cycles (224 counters, six per
  // 13-cycle frame) and a counter takes at most one event per cycle, so fewer
  // than 512 events fall between two reads and 9 bits are enough
  localparam int COUNT_BITS = 9;
  localparam int EVENT_KINDS = 6;
  localparam int ROW_BITS = EVENT_KINDS * COUNT_BITS;

  logic [15:0]         event_select;
  logic [5:0]          event_kinds;
  logic [ROW_BITS-1:0] row [16];
  logic [ROW_BITS-1:0] row_selected;
  logic [ROW_BITS-1:0] row_next;

  for (genvar l = 0; l < 16; l++) begin : g_select
    always_ff @(posedge core_clk) begin
      event_select[l] <= reset_n && event_in[10] && (event_in[9:6] == l);
    end
  end

  always_ff @(posedge core_clk) begin
    event_kinds <= event_in[5:0];
  end

  // read, add and write back the row of the event link
  always_comb begin
    row_selected = '0;
    for (int l = 0; l < 16; l++) begin
      row_selected = row_selected | (row[l] & {ROW_BITS{event_select[l]}});
    end
  end

  for (genvar k = 0; k < EVENT_KINDS; k++) begin : g_kind
    assign row_next[k*COUNT_BITS +: COUNT_BITS] =
      reset_n ? row_selected[k*COUNT_BITS +: COUNT_BITS] + COUNT_BITS'(event_kinds[k]) : '0;
  end

  for (genvar l = 0; l < 16; l++) begin : g_link
    logic                  row_clk;
    logic                  flag_clk;
    logic [ROW_BITS-1:0]   row_count;
    logic [COUNT_BITS-1:0] flag_count;

    cbfc_clock_gate u_row_gate (
      .clk(core_clk),
      .enable(!reset_n || event_select[l]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_count <= row_next;
    end

    // sequence flags, which can hit every link at once
    cbfc_clock_gate u_flag_gate (
      .clk(core_clk),
      .enable(!reset_n || flag_event[l]),
      .test_enable(scan_en),
      .gated_clk(flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      flag_count <= reset_n ? flag_count + 1'b1 : '0;
    end

    assign row[l] = row_count;
    assign counts[l*7*COUNT_BITS +: ROW_BITS] = row_count;
    assign counts[l*7*COUNT_BITS + ROW_BITS +: COUNT_BITS] = flag_count;
  end

endmodule
