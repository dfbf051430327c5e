module cbfc_top_registers
  import cbfc_pkg::*;
(
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        ready,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [15:2] command_address,
  input  logic [31:0] command_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        busy,

  output logic [3:0]  restart_hold,
  output logic [7:0]  idle_time,
  output logic [15:0] resync_interval,
  output logic        deadline_end,

  input  logic [63:0] sequence_flags,
  output logic [63:0] sequence_flag_clear,

  output logic        limit_access,
  output logic        limit_write,
  output logic [5:0]  limit_link,
  output logic [2:0]  limit_priority,
  output logic [15:0] limit_value,
  input  logic [15:0] limit_read_value,

  output logic        stats_request,
  output logic [8:0]  stats_address,
  input  logic        stats_done,
  input  logic [63:0] stats_read_value
);

  localparam logic [31:0] ID_VALUE = 32'h4342_4643;

  // word addresses
  localparam logic [13:0] ADDRESS_ID = 14'h000;
  localparam logic [13:0] ADDRESS_STATUS = 14'h001;
  localparam logic [13:0] ADDRESS_CONTROL = 14'h002;
  localparam logic [13:0] ADDRESS_IDLE_TIME = 14'h003;
  localparam logic [13:0] ADDRESS_RESYNC_INTERVAL = 14'h004;
  localparam logic [13:0] ADDRESS_RESYNC_DEADLINE = 14'h005;
  localparam logic [13:0] ADDRESS_SEQ_FLAG_LOW = 14'h008;
  localparam logic [13:0] ADDRESS_SEQ_FLAG_HIGH = 14'h009;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_LIMIT_READ,
    STATE_STATS_WAIT,
    STATE_RESPOND,
    STATE_RESPOND_HOLD
  } state_t;

  state_t      state;
  logic        command_seen;
  logic        start;
  logic        operation_write;
  logic [13:0] operation_address;
  logic [31:0] operation_data;
  logic [15:0] resync_deadline;
  logic [3:0]  deadline_prescale;
  logic [15:0] deadline_count;

  logic        register_hit;
  logic        register_writable;
  logic [31:0] register_value;
  logic        limit_hit;
  logic        stats_hit;

  // the axi port holds command_valid for one axi cycle, two core cycles, so
  // only its rising edge starts a command
  assign start = command_valid && !command_seen && ready && (state == STATE_IDLE);

  // address decode
  always_comb begin
    register_hit = 1'b1;
    register_writable = 1'b1;
    register_value = '0;
    case (operation_address)
      ADDRESS_ID: begin
        register_writable = 1'b0;
        register_value = ID_VALUE;
      end
      ADDRESS_STATUS: begin
        register_writable = 1'b0;
        register_value[0] = ready;
      end
      ADDRESS_CONTROL: register_value[3:0] = restart_hold;
      ADDRESS_IDLE_TIME: register_value[7:0] = idle_time;
      ADDRESS_RESYNC_INTERVAL: register_value[15:0] = resync_interval;
      ADDRESS_RESYNC_DEADLINE: register_value[15:0] = resync_deadline;
      ADDRESS_SEQ_FLAG_LOW: register_value = sequence_flags[31:0];
      ADDRESS_SEQ_FLAG_HIGH: register_value = sequence_flags[63:32];
      default: register_hit = 1'b0;
    endcase
  end

  assign limit_hit = (operation_address[13:9] == 5'b00010);
  assign stats_hit = (operation_address[13:10] == 4'h2);

  // limit window, {link, priority} in address bits 10:2
  assign limit_access = (state == STATE_DECODE) && limit_hit;
  assign limit_write = operation_write;
  assign limit_link = operation_address[8:3];
  assign limit_priority = operation_address[2:0];
  assign limit_value = 16'(operation_data[COUNT_WIDTH-1:0]);

  // statistics window, {link, kind} in address bits 11:3, bit 2 selects the upper word
  assign stats_request = (state == STATE_STATS_WAIT);
  assign stats_address = operation_address[9:1];

  // command sequence, the response is held for two core cycles so that
  // exactly one axi edge takes it
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      command_seen <= 1'b0;
      busy <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
      sequence_flag_clear <= '0;
      restart_hold <= 4'hF;
      idle_time <= 8'd32;
      resync_interval <= 16'd64;
      resync_deadline <= 16'd256;
    end else begin
      command_seen <= command_valid;
      sequence_flag_clear <= '0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DECODE;
            busy <= 1'b1;
            operation_write <= command_write;
            operation_address <= command_address;
            operation_data <= command_data;
          end
        end
        STATE_DECODE: begin
          response_error <= 1'b0;
          response_data <= '0;
          if (register_hit) begin
            state <= STATE_RESPOND;
            busy <= 1'b0;
            response_valid <= 1'b1;
            if (!operation_write) begin
              response_data <= register_value;
            end else if (!register_writable) begin
              response_error <= 1'b1;
            end else begin
              case (operation_address)
                ADDRESS_CONTROL: restart_hold <= operation_data[3:0];
                ADDRESS_IDLE_TIME: idle_time <= operation_data[7:0];
                ADDRESS_RESYNC_INTERVAL: resync_interval <= operation_data[15:0];
                ADDRESS_RESYNC_DEADLINE: resync_deadline <= operation_data[15:0];
                ADDRESS_SEQ_FLAG_LOW: sequence_flag_clear[31:0] <= operation_data;
                ADDRESS_SEQ_FLAG_HIGH: sequence_flag_clear[63:32] <= operation_data;
                default: ;
              endcase
            end
          end else if (limit_hit && !operation_write) begin
            state <= STATE_LIMIT_READ;
          end else if (stats_hit && !operation_write) begin
            state <= STATE_STATS_WAIT;
          end else begin
            state <= STATE_RESPOND;
            busy <= 1'b0;
            response_valid <= 1'b1;
            response_error <= !limit_hit;
          end
        end
        STATE_LIMIT_READ: begin
          state <= STATE_RESPOND;
          busy <= 1'b0;
          response_valid <= 1'b1;
          response_data <= 32'(limit_read_value);
        end
        STATE_STATS_WAIT: begin
          if (stats_done) begin
            state <= STATE_RESPOND;
            busy <= 1'b0;
            response_valid <= 1'b1;
            response_data <= operation_address[0] ? stats_read_value[63:32] : stats_read_value[31:0];
          end
        end
        STATE_RESPOND: begin
          state <= STATE_RESPOND_HOLD;
        end
        default: begin
          state <= STATE_IDLE;
          response_valid <= 1'b0;
        end
      endcase
    end
  end

  // deadline windows of resync_deadline x 16 cycles, 0 turns the check off
  always_ff @(posedge core_clk) begin
    if (!reset_n || !ready || (resync_deadline == '0)) begin
      deadline_prescale <= '0;
      deadline_count <= '0;
      deadline_end <= 1'b0;
    end else begin
      deadline_prescale <= deadline_prescale + 1'b1;
      deadline_end <= 1'b0;
      if (deadline_prescale == 4'hF) begin
        if (deadline_count >= resync_deadline - 1'b1) begin
          deadline_count <= '0;
          deadline_end <= 1'b1;
        end else begin
          deadline_count <= deadline_count + 1'b1;
        end
      end
    end
  end

endmodule
