module cbfc_lg_release_counter
  import cbfc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reset_n,
  input  logic                   restart_hold,

  input  logic                   release_valid,
  input  logic [6:0]             release_pair,
  input  logic [7:0]             release_count,

  input  logic                   pick_valid,
  input  logic [1:0]             pick_kind,
  input  logic [3:0]             pick_link,
  input  logic [2:0]             pick_priority,

  output logic [LINKS-1:0]       header_ready,

  output logic                   read_enable_even,
  output logic                   read_enable_odd,
  output logic [5:0]             read_address,
  input  logic [63:0]            read_data_even,
  input  logic [63:0]            read_data_odd,

  output logic                   write_enable_even,
  output logic                   write_enable_odd,
  output logic [5:0]             write_address,
  output logic [63:0]            write_data,

  output logic [47:0]            credit_out
);

  localparam int W = COUNT_WIDTH;
  localparam logic [1:0] PICK_CREDIT = 2'd2;
  localparam logic [1:0] PICK_RESYNC = 2'd3;

  logic [W-1:0] pending [PAIRS];
  logic [PAIRS-1:0] pending_any;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pending_any
    assign pending_any[p] = |pending[p];
  end

  // header priority of each link, round robin over priorities with credits
  logic [2:0] header_pointer [LINKS];
  logic [2:0] header_priority [LINKS];
  logic [LINKS-1:0] header_any;

  for (genvar l = 0; l < LINKS; l++) begin : g_header
    logic [PRIORITIES-1:0] candidates;
    logic [2:0] choice;

    for (genvar q = 0; q < PRIORITIES; q++) begin : g_candidate
      assign candidates[q] = pending_any[q * LINKS + l];
    end

    always_comb begin
      choice = header_pointer[l];
      for (int step = PRIORITIES; step >= 1; step--) begin
        if (candidates[3'(header_pointer[l] + 3'(step))]) begin
          choice = 3'(header_pointer[l] + 3'(step));
        end
      end
    end

    always_ff @(posedge core_clk) begin
      header_priority[l] <= choice;
      header_any[l] <= reset_n && (|candidates);
    end
  end

  assign header_ready = header_any & {LINKS{!restart_hold}};

  // launch stage: choose the field and read its freed word
  logic launch_header;
  logic launch_resync;
  logic [2:0] launch_priority;

  assign launch_header = pick_valid && (pick_kind != PICK_RESYNC) && header_any[pick_link] && !restart_hold;
  assign launch_resync = pick_valid && (pick_kind == PICK_RESYNC);
  assign launch_priority = launch_resync ? pick_priority : header_priority[pick_link];

  assign read_enable_even = (launch_header || launch_resync) && !pick_link[0];
  assign read_enable_odd = (launch_header || launch_resync) && pick_link[0];
  assign read_address = {launch_priority, pick_link[3:1]};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int l = 0; l < LINKS; l++) begin
        header_pointer[l] <= '0;
      end
    end else if (launch_header) begin
      header_pointer[pick_link] <= launch_priority;
    end
  end

  // field stage, with one-hot copies of the pair for the pending read
  logic field_valid;
  logic field_header;
  logic [1:0] field_kind;
  logic field_restart;
  logic field_odd;
  logic [3:0] field_link;
  logic [2:0] field_priority;
  logic [6:0] field_pair;
  logic [LINKS-1:0] field_link_select;
  logic [PRIORITIES-1:0] field_priority_select;

  always_ff @(posedge core_clk) begin
    field_valid <= reset_n && (launch_header || launch_resync);
    field_header <= reset_n && launch_header;
    if (launch_resync) begin
      field_kind <= KIND_RESYNC;
    end else if (pick_kind == PICK_CREDIT) begin
      field_kind <= KIND_CREDIT;
    end else begin
      field_kind <= KIND_HEADER;
    end
    field_restart <= restart_hold;
    field_odd <= pick_link[0];
    field_link <= pick_link;
    field_priority <= launch_priority;
    field_link_select <= LINKS'(1) << pick_link;
    field_priority_select <= PRIORITIES'(1) << launch_priority;
  end

  assign field_pair = {field_priority, field_link};

  // pending credits, with the release port reading its pair one cycle ahead
  logic [W-1:0] field_pending;
  logic field_clear [PAIRS];
  logic add_valid;
  logic [6:0] add_pair;
  logic [7:0] add_count;
  logic [W-1:0] add_base;
  logic add_meets_clear;
  logic [W:0] add_sum;
  logic [W-1:0] add_next;

  always_comb begin
    field_pending = '0;
    for (int p = 0; p < PAIRS; p++) begin
      field_clear[p] = field_header && field_priority_select[p / LINKS] && field_link_select[p % LINKS];
      field_pending = field_pending | (pending[p] & {W{field_priority_select[p / LINKS] && field_link_select[p % LINKS]}});
    end
  end

  assign add_meets_clear = field_header && (field_pair == add_pair);
  assign add_sum = {1'b0, add_base} + (W + 1)'(add_count);
  assign add_next = add_meets_clear ? W'(add_count)
                  : add_sum[W] ? {W{1'b1}} : add_sum[W-1:0];

  always_ff @(posedge core_clk) begin
    add_valid <= reset_n && release_valid;
    add_pair <= release_pair;
    add_count <= release_count;
    if (add_valid && (add_pair == release_pair)) begin
      add_base <= add_next;
    end else if (field_clear[release_pair]) begin
      add_base <= '0;
    end else begin
      add_base <= pending[release_pair];
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pending
    logic write_add;
    logic keep;

    assign write_add = reset_n && add_valid && (add_pair == 7'(p));
    assign keep = reset_n && !write_add && !field_clear[p];

    always_ff @(posedge core_clk) begin
      pending[p] <= ({W{write_add}} & add_next) | ({W{keep}} & pending[p]);
    end
  end

  // the freed banks need no forwarding because a pair launches again 16 cycles later at the earliest
  logic [63:0] word;
  logic [23:0] word_cum;
  logic [14:0] word_sequence;
  logic [14:0] next_sequence;
  logic field_resync;

  assign word = field_odd ? read_data_odd : read_data_even;
  assign word_cum = word[WORD_CUM_LSB +: 24];
  assign word_sequence = word[WORD_SEQUENCE_LSB +: 15];
  assign next_sequence = (word_sequence == 15'h7fff) ? 15'd1 : word_sequence + 15'd1;
  assign field_resync = field_kind == KIND_RESYNC;

  logic [23:0] out_value;
  logic [14:0] out_sequence;
  logic [63:0] new_word;

  always_comb begin
    if (!field_resync) begin
      out_value = 24'(field_pending);
      out_sequence = next_sequence;
      new_word = {1'b1, next_sequence, word[47:24], word_cum + 24'(field_pending)};
    end else if (field_restart) begin
      out_value = 24'(word_sequence);
      out_sequence = '0;
      new_word = {word[63:48], word_cum, word_cum};
    end else begin
      out_value = word_cum;
      out_sequence = next_sequence;
      new_word = {1'b1, next_sequence, word_cum, word_cum};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !reset_n || !field_valid) begin
      credit_out <= '0;
    end else begin
      credit_out <= {field_kind, field_link, field_priority, out_value, out_sequence};
    end
    write_enable_even <= reset_n && field_valid && !field_link[0];
    write_enable_odd <= reset_n && field_valid && field_link[0];
    write_address <= {field_priority, field_link[3:1]};
    write_data <= new_word;
  end

endmodule
