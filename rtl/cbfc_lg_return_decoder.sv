module cbfc_lg_return_decoder
  import cbfc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    reset_n,

  input  logic [47:0]             credit_field,

  output logic                    read_enable_even,
  output logic                    read_enable_odd,
  output logic [5:0]              read_address,
  input  logic [63:0]             read_data_even,
  input  logic [63:0]             read_data_odd,

  output logic                    write_enable_even,
  output logic                    write_enable_odd,
  output logic [5:0]              write_address,
  output logic [63:0]             write_data,

  output logic [6:0]              field_pair,
  input  logic [COUNT_WIDTH:0]    restore_room,

  output logic                    return_valid,
  output logic [6:0]              return_pair,
  output logic [COUNT_WIDTH+1:0]  return_value,
  output logic                    return_accept,
  input  logic                    return_clip,

  output logic                    restore_valid,
  output logic [6:0]              restore_pair,
  output logic [COUNT_WIDTH:0]    restore_diff,

  output logic [10:0]             event_out
);

  localparam int W = COUNT_WIDTH;

  // read stage
  logic [1:0] in_kind;
  logic [3:0] in_link;
  logic [2:0] in_priority;

  assign in_kind = credit_field[FIELD_KIND_LSB +: 2];
  assign in_link = credit_field[FIELD_LINK_LSB +: 4];
  assign in_priority = credit_field[FIELD_PRIORITY_LSB +: 3];
  assign field_pair = {in_priority, in_link};

  assign read_enable_even = (in_kind != KIND_IDLE) && !in_link[0];
  assign read_enable_odd = (in_kind != KIND_IDLE) && in_link[0];
  assign read_address = {in_priority, in_link[3:1]};

  // words written in the last three cycles, newest first
  logic [2:0] recent_valid;
  logic [6:0] recent_pair [3];
  logic [63:0] recent_word [3];

  logic [1:0] kind;
  logic [3:0] link;
  logic [2:0] priority_level;
  logic [23:0] value;
  logic [14:0] sequence_number;
  logic [2:0] forward_match;

  always_ff @(posedge core_clk) begin
    kind <= reset_n ? in_kind : KIND_IDLE;
    link <= in_link;
    priority_level <= in_priority;
    value <= credit_field[FIELD_VALUE_LSB +: 24];
    sequence_number <= credit_field[FIELD_SEQUENCE_LSB +: 15];
    forward_match[0] <= field_pair == return_pair;
    forward_match[1] <= field_pair == recent_pair[0];
    forward_match[2] <= field_pair == recent_pair[1];
  end

  // decision stage
  logic [63:0] word;

  always_comb begin
    if (forward_match[0] && recent_valid[0]) begin
      word = recent_word[0];
    end else if (forward_match[1] && recent_valid[1]) begin
      word = recent_word[1];
    end else if (forward_match[2] && recent_valid[2]) begin
      word = recent_word[2];
    end else if (link[0]) begin
      word = read_data_odd;
    end else begin
      word = read_data_even;
    end
  end

  logic word_start;
  logic [14:0] word_sequence;
  logic [23:0] word_last_resync;
  logic [23:0] word_cum;

  assign word_start = word[WORD_START_BIT];
  assign word_sequence = word[WORD_SEQUENCE_LSB +: 15];
  assign word_last_resync = word[WORD_LAST_RESYNC_LSB +: 24];
  assign word_cum = word[WORD_CUM_LSB +: 24];

  logic is_return;
  logic is_resync;
  logic is_restart;
  logic [14:0] distance;
  logic newer;
  logic [23:0] difference;
  logic positive;
  logic fits;
  logic room_open;
  logic [W:0] restore_amount;

  assign is_return = (kind == KIND_HEADER) || (kind == KIND_CREDIT);
  assign is_resync = kind == KIND_RESYNC;
  assign is_restart = is_resync && (sequence_number == 15'd0);
  assign distance = sequence_number - word_sequence;
  assign newer = (distance != 15'd0) && !distance[14];
  assign difference = value - word_cum;
  assign positive = !difference[23] && (difference != 24'd0);
  assign fits = (difference[23:W+1] == '0) && (difference[W:0] <= restore_room);
  assign room_open = restore_room != '0;

  // a difference above the room restores the room and discards the rest
  assign restore_amount = fits ? difference[W:0] : restore_room;

  logic accept;
  logic write;
  logic [63:0] new_word;
  logic restore;
  logic excess;
  logic error;
  logic stale;
  logic gap;

  always_comb begin
    accept = 1'b0;
    write = 1'b0;
    new_word = word;
    restore = 1'b0;
    excess = 1'b0;
    error = 1'b0;
    stale = 1'b0;
    gap = 1'b0;
    if (is_restart) begin
      // a restart carries the sender's number, and its count starts again at 0
      write = 1'b1;
      new_word = {1'b1, value[14:0], 24'd0, 24'd0};
    end else if (!word_start) begin
      write = is_return || is_resync;
      accept = is_return;
      if (is_resync) begin
        new_word = {1'b1, sequence_number, value, value};
      end else begin
        new_word = {1'b0, sequence_number, word_last_resync, word_cum + value};
      end
    end else if (!newer) begin
      stale = is_return || is_resync;
    end else begin
      write = is_return || is_resync;
      accept = is_return;
      // the number after 32767 is 1, because 0 is kept for the restart
      gap = (is_return || is_resync)
            && ((distance != 15'd1) || (sequence_number == 15'd0))
            && !((distance == 15'd2) && (word_sequence == 15'h7fff));
      if (is_resync) begin
        restore = positive && (fits || room_open);
        excess = positive && !fits;
        error = difference[23];
        new_word = {1'b1, sequence_number, value, difference[23] ? word_cum : value};
      end else begin
        new_word = {1'b1, sequence_number, word_last_resync, word_cum + value};
      end
    end
  end

  // return port of the counters
  assign return_valid = is_return;
  assign return_pair = {priority_level, link};
  assign return_value = (value[23:W+1] != '0) ? (W + 2)'(1 << (W + 1)) : {1'b0, value[W:0]};
  assign return_accept = accept;

  logic clip;
  logic [5:0] events;

  assign clip = (accept && return_clip) || excess;
  assign events = {is_restart, clip, error, restore, stale, gap};

  always_ff @(posedge core_clk) begin
    restore_valid <= reset_n && restore;
    restore_pair <= return_pair;
    restore_diff <= restore_amount;
    if (!core_rst_n || !reset_n || !(|events)) begin
      event_out <= '0;
    end else begin
      event_out <= {1'b1, link, events};
    end
  end

  // write pipeline, also the forwarding source
  always_ff @(posedge core_clk) begin
    recent_valid <= {recent_valid[1:0], write} & {3{reset_n}};
    recent_pair[0] <= return_pair;
    recent_pair[1] <= recent_pair[0];
    recent_pair[2] <= recent_pair[1];
    recent_word[0] <= new_word;
    recent_word[1] <= recent_word[0];
    recent_word[2] <= recent_word[1];
  end

  assign write_enable_even = recent_valid[0] && !recent_pair[0][0];
  assign write_enable_odd = recent_valid[0] && recent_pair[0][0];
  assign write_address = {recent_pair[0][6:4], recent_pair[0][3:1]};
  assign write_data = recent_word[0];

endmodule
