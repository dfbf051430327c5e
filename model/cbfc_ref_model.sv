package cbfc_ref_model;

  import cbfc_pkg::*;

  localparam int ALL_LINKS = GROUPS * LINKS;
  localparam int ALL_PAIRS = ALL_LINKS * PRIORITIES;
  localparam int COUNT_MAX = (1 << COUNT_WIDTH) - 1;
  localparam int STATISTIC_KINDS = 8;
  localparam int STATISTIC_RESTART = 5;
  localparam int STATISTIC_SEQUENCE = 6;
  localparam int SEQUENCE_MAX = (1 << SEQUENCE_WIDTH) - 1;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0008;
  localparam logic [15:0] ADDRESS_IDLE_TIME = 16'h000c;
  localparam logic [15:0] ADDRESS_RESYNC_INTERVAL = 16'h0010;
  localparam logic [15:0] ADDRESS_RESYNC_DEADLINE = 16'h0014;
  localparam logic [15:0] ADDRESS_SEQUENCE_FLAG_LOW = 16'h0020;
  localparam logic [15:0] ADDRESS_SEQUENCE_FLAG_HIGH = 16'h0024;
  localparam logic [15:0] ADDRESS_LIMIT = 16'h1000;
  localparam logic [15:0] ADDRESS_STATISTICS = 16'h2000;
  localparam logic [31:0] IDENTIFIER = 32'h4342_4643;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef struct packed {
    logic        start;
    logic [14:0] sequence_number;
    logic [23:0] last_resync;
    logic [23:0] cumulative;
  } word_t;

  typedef struct {
    logic [5:0] events;
    int         return_credits;
    bit         return_applied;
    int         restore_credits;
  } judgement_t;

  function automatic logic [47:0] make_field(logic [1:0] kind, int link, int priority_level, logic [23:0] value,
                                            logic [14:0] sequence_number);
    make_field = {kind, link[3:0], priority_level[2:0], value, sequence_number};
  endfunction

  function automatic logic [1:0] field_kind(logic [47:0] field);
    field_kind = field[47:46];
  endfunction

  function automatic int field_link(logic [47:0] field);
    field_link = int'(field[45:42]);
  endfunction

  function automatic int field_priority(logic [47:0] field);
    field_priority = int'(field[41:39]);
  endfunction

  function automatic logic [23:0] field_value(logic [47:0] field);
    field_value = field[38:15];
  endfunction

  function automatic logic [14:0] field_sequence(logic [47:0] field);
    field_sequence = field[14:0];
  endfunction

  function automatic logic [14:0] next_sequence(logic [14:0] sequence_number);
    next_sequence = (sequence_number == 15'h7fff) ? 15'd1 : sequence_number + 15'd1;
  endfunction

  // pair index, global link times eight plus priority
  function automatic int pair_of(int group, int link, int priority_level);
    pair_of = (group * LINKS + link) * PRIORITIES + priority_level;
  endfunction

  function automatic int saturate_credits(int credits);
    if (credits < 0)
      saturate_credits = 0;
    else if (credits > 255)
      saturate_credits = 255;
    else
      saturate_credits = credits;
  endfunction

  // receiver side
  int    counter [ALL_PAIRS];
  int    limit [ALL_PAIRS];
  word_t returned [ALL_PAIRS];

  // sender side; a freed word's number is learnt from the first field of its pair after power-up
  int    pending [ALL_PAIRS];
  word_t freed [ALL_PAIRS];
  bit    freed_known [ALL_PAIRS];

  // statistics and registers
  longint unsigned statistics [ALL_LINKS][STATISTIC_KINDS];
  bit [3:0]  restart_hold;
  bit [7:0]  idle_time;
  bit [15:0] resync_interval;
  bit [15:0] resync_deadline;
  bit [63:0] sequence_flag;
  int        expected_priority [ALL_LINKS];
  bit        priority_known [ALL_LINKS];
  bit        last_was_restart [ALL_LINKS];

  function automatic void power_up();
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      freed[pair] = '0;
      freed_known[pair] = 0;
    end
  endfunction

  // the bank clear keeps the freed numbers
  function automatic void reset_core();
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      counter[pair] = 0;
      limit[pair] = 0;
      returned[pair] = '0;
      pending[pair] = 0;
      freed[pair].cumulative = '0;
      freed[pair].last_resync = '0;
      freed[pair].start = 0;
    end
    for (int link = 0; link < ALL_LINKS; link++) begin
      for (int kind = 0; kind < STATISTIC_KINDS; kind++)
        statistics[link][kind] = 0;
      expected_priority[link] = 0;
      priority_known[link] = 0;
      last_was_restart[link] = 0;
    end
    restart_hold = 4'hf;
    idle_time = 8'd32;
    resync_interval = 16'd64;
    resync_deadline = 16'd256;
    sequence_flag = '0;
  endfunction

  // return decoder; the room counts a grant of the deciding edge and a restore still on its way
  function automatic judgement_t judge_field(int group, logic [47:0] field, int grants_now, int restore_on_way);
    judgement_t result;
    int pair;
    word_t word;
    logic [1:0] kind;
    logic [14:0] sequence_number;
    logic [23:0] value;
    logic [14:0] distance;
    logic [23:0] difference;
    int signed_difference;
    int room;

    result.events = '0;
    result.return_credits = 0;
    result.return_applied = 0;
    result.restore_credits = 0;
    kind = field_kind(field);
    if (kind == KIND_IDLE)
      return result;
    pair = pair_of(group, field_link(field), field_priority(field));
    word = returned[pair];
    sequence_number = field_sequence(field);
    value = field_value(field);

    if (kind == KIND_RESYNC && sequence_number == 0) begin
      word.cumulative = '0;
      word.last_resync = '0;
      word.sequence_number = value[14:0];
      word.start = 1;
      result.events[EVENT_RESTART] = 1;
    end
    else if (!word.start) begin
      if (kind == KIND_RESYNC) begin
        word.cumulative = value;
        word.last_resync = value;
        word.start = 1;
      end
      else begin
        word.cumulative = word.cumulative + value;
        result.return_credits = int'(value);
        result.return_applied = 1;
      end
      word.sequence_number = sequence_number;
    end
    else begin
      distance = sequence_number - word.sequence_number;
      if (distance == 0 || distance >= 15'd16384) begin
        result.events[EVENT_STALE] = 1;
      end
      else begin
        if (sequence_number != next_sequence(word.sequence_number))
          result.events[EVENT_GAP] = 1;
        if (kind == KIND_RESYNC) begin
          difference = value - word.cumulative;
          signed_difference = int'(signed'(difference));
          room = limit[pair] - counter[pair] + grants_now - restore_on_way;
          if (room < 0)
            room = 0;
          if (signed_difference > 0) begin
            result.restore_credits = (signed_difference <= room) ? signed_difference : room;
            result.events[EVENT_RESTORE] = result.restore_credits > 0;
            result.events[EVENT_CLIP] = signed_difference > room;
            word.cumulative = value;
          end
          else if (signed_difference < 0) begin
            result.events[EVENT_ERROR] = 1;
          end
          word.last_resync = value;
        end
        else begin
          word.cumulative = word.cumulative + value;
          result.return_credits = int'(value);
          result.return_applied = 1;
        end
        word.sequence_number = sequence_number;
      end
    end
    returned[pair] = word;
    return result;
  endfunction

  // one counter edge; 1 when credits of a return were discarded
  function automatic bit update_counter(int pair, int grants, int return_credits, bit return_applied, int restore_credits,
                              bit limit_valid, int new_limit);
    int next_limit;
    int sum;
    bit clipped;

    next_limit = limit_valid ? new_limit : limit[pair];
    sum = counter[pair] - grants + return_credits + restore_credits + (next_limit - limit[pair]);
    clipped = 0;
    if ((return_applied || restore_credits > 0) && sum > next_limit) begin
      clipped = return_applied;
      sum = next_limit;
    end
    counter[pair] = sum;
    limit[pair] = next_limit;
    return clipped;
  endfunction

  function automatic void count_events(int global_link, logic [5:0] events);
    for (int kind = 0; kind < 6; kind++)
      if (events[kind])
        statistics[global_link][kind]++;
  endfunction

  // release counter
  function automatic void add_release(int pair, int count);
    pending[pair] = pending[pair] + count;
    if (pending[pair] > COUNT_MAX)
      pending[pair] = COUNT_MAX;
  endfunction

  // a header or credit cell of a pair takes its pending credits
  function automatic logic [47:0] launch_credit_field(int pair, logic [1:0] kind);
    word_t word;
    logic [23:0] value;

    word = freed[pair];
    value = 24'(pending[pair]);
    pending[pair] = 0;
    word.sequence_number = next_sequence(word.sequence_number);
    word.cumulative = word.cumulative + value;
    word.start = 1;
    freed[pair] = word;
    return make_field(kind, (pair / PRIORITIES) % LINKS, pair % PRIORITIES, value, word.sequence_number);
  endfunction

  // a resync carries the cumulative count and leaves pending alone; a restart carries the number reached
  function automatic logic [47:0] launch_resync(int pair, bit hold);
    word_t word;
    logic [14:0] sequence_number;
    logic [23:0] value;

    word = freed[pair];
    if (hold) begin
      sequence_number = 0;
      value = {9'd0, word.sequence_number};
    end
    else begin
      sequence_number = next_sequence(word.sequence_number);
      word.sequence_number = sequence_number;
      value = word.cumulative;
    end
    word.last_resync = word.cumulative;
    freed[pair] = word;
    return make_field(KIND_RESYNC, (pair / PRIORITIES) % LINKS, pair % PRIORITIES, value, sequence_number);
  endfunction

  function automatic logic [14:0] previous_sequence(logic [14:0] sequence_number);
    previous_sequence = (sequence_number == 15'd1) ? 15'h7fff : sequence_number - 15'd1;
  endfunction

  // first field of a pair after power-up: take its number as the word's, so that the field is checked against it
  function automatic void learn_number(int pair, logic [47:0] field);
    logic [23:0] value;

    if (freed_known[pair] || field_kind(field) == KIND_IDLE)
      return;
    value = field_value(field);
    if (field_kind(field) == KIND_RESYNC && field_sequence(field) == 0)
      freed[pair].sequence_number = value[14:0];
    else
      freed[pair].sequence_number = previous_sequence(field_sequence(field));
    freed_known[pair] = 1;
  endfunction

  // a far receiver that keeps no counter: the word rules of the return decoder alone
  function automatic logic [5:0] receive_field(inout word_t word, input logic [47:0] field);
    logic [5:0] events;
    logic [14:0] distance;
    logic [23:0] difference;
    logic [23:0] value;

    events = '0;
    value = field_value(field);
    if (field_kind(field) == KIND_IDLE)
      return events;
    if (field_kind(field) == KIND_RESYNC && field_sequence(field) == 0) begin
      word.start = 1;
      word.sequence_number = value[14:0];
      word.last_resync = '0;
      word.cumulative = '0;
      events[EVENT_RESTART] = 1;
      return events;
    end
    if (!word.start) begin
      if (field_kind(field) == KIND_RESYNC) begin
        word.cumulative = field_value(field);
        word.last_resync = field_value(field);
        word.start = 1;
      end
      else begin
        word.cumulative = word.cumulative + field_value(field);
      end
      word.sequence_number = field_sequence(field);
      return events;
    end
    distance = field_sequence(field) - word.sequence_number;
    if (distance == 0 || distance >= 15'd16384) begin
      events[EVENT_STALE] = 1;
      return events;
    end
    if (field_sequence(field) != next_sequence(word.sequence_number))
      events[EVENT_GAP] = 1;
    if (field_kind(field) == KIND_RESYNC) begin
      difference = field_value(field) - word.cumulative;
      if (signed'(difference) > 0) begin
        events[EVENT_RESTORE] = 1;
        word.cumulative = field_value(field);
      end
      else if (signed'(difference) < 0) begin
        events[EVENT_ERROR] = 1;
      end
      word.last_resync = field_value(field);
    end
    else begin
      word.cumulative = word.cumulative + field_value(field);
    end
    word.sequence_number = field_sequence(field);
    return events;
  endfunction

  // sequence check of incoming resyncs; returns 1 for an out-of-turn resync
  function automatic bit observe_resync(int global_link, int priority_level, logic [14:0] sequence_number);
    bit out_of_turn;

    out_of_turn = priority_known[global_link] && (priority_level != expected_priority[global_link])
                  && !(sequence_number == 0 && !last_was_restart[global_link]);
    expected_priority[global_link] = (priority_level + 1) % PRIORITIES;
    priority_known[global_link] = 1;
    last_was_restart[global_link] = sequence_number == 0;
    if (out_of_turn)
      flag_sequence(global_link);
    return out_of_turn;
  endfunction

  function automatic void flag_sequence(int global_link);
    sequence_flag[global_link] = 1;
    statistics[global_link][STATISTIC_SEQUENCE]++;
  endfunction

  // register reads, address bits 1:0 ignored
  function automatic void predict_read(logic [15:0] byte_address, bit ready, output logic [31:0] data,
                                       output logic [1:0] response);
    int index;
    logic [15:0] address;

    address = {byte_address[15:2], 2'b00};
    data = '0;
    response = RESPONSE_OKAY;
    if (address == ADDRESS_ID) begin
      data = IDENTIFIER;
    end
    else if (address == ADDRESS_STATUS) begin
      data = {31'd0, ready};
    end
    else if (address == ADDRESS_CONTROL) begin
      data = {28'd0, restart_hold};
    end
    else if (address == ADDRESS_IDLE_TIME) begin
      data = {24'd0, idle_time};
    end
    else if (address == ADDRESS_RESYNC_INTERVAL) begin
      data = {16'd0, resync_interval};
    end
    else if (address == ADDRESS_RESYNC_DEADLINE) begin
      data = {16'd0, resync_deadline};
    end
    else if (address == ADDRESS_SEQUENCE_FLAG_LOW) begin
      data = sequence_flag[31:0];
    end
    else if (address == ADDRESS_SEQUENCE_FLAG_HIGH) begin
      data = sequence_flag[63:32];
    end
    else if (address >= ADDRESS_LIMIT && address < ADDRESS_LIMIT + 16'h0800) begin
      index = int'(address - ADDRESS_LIMIT) / 4;
      data = 32'(limit[index]);
    end
    else if (address >= ADDRESS_STATISTICS && address < ADDRESS_STATISTICS + 16'h1000) begin
      index = int'(address - ADDRESS_STATISTICS) / 8;
      data = address[2] ? statistics[index / 8][index % 8][63:32] : statistics[index / 8][index % 8][31:0];
    end
    else begin
      response = RESPONSE_SLVERR;
    end
    if (response != RESPONSE_OKAY)
      data = '0;
  endfunction

  // register writes; the bench times limits itself
  function automatic void predict_write(logic [15:0] byte_address, logic [31:0] data, output logic [1:0] response);
    logic [15:0] address;

    address = {byte_address[15:2], 2'b00};
    response = RESPONSE_OKAY;
    if (address == ADDRESS_CONTROL)
      restart_hold = data[3:0];
    else if (address == ADDRESS_IDLE_TIME)
      idle_time = data[7:0];
    else if (address == ADDRESS_RESYNC_INTERVAL)
      resync_interval = data[15:0];
    else if (address == ADDRESS_RESYNC_DEADLINE)
      resync_deadline = data[15:0];
    else if (address == ADDRESS_SEQUENCE_FLAG_LOW || address == ADDRESS_SEQUENCE_FLAG_HIGH)
      response = RESPONSE_OKAY;
    else if (address >= ADDRESS_LIMIT && address < ADDRESS_LIMIT + 16'h0800)
      response = RESPONSE_OKAY;
    else
      response = RESPONSE_SLVERR;
  endfunction

endpackage
