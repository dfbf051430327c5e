module cbfc_top_axi (
  input  logic        axi_clk,
  input  logic        reset_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        core_ready,
  input  logic        core_busy,
  output logic        command_valid,
  output logic        command_write,
  output logic [15:2] command_address,
  output logic [31:0] command_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_READ_ACCEPT,
    STATE_WAIT
  } state_t;

  state_t      state;
  logic        awvalid_port;
  logic        wvalid_port;
  logic        arvalid_port;
  logic        write_waiting;
  logic        write_taken;
  logic        read_taken;
  logic        finish;
  logic        finish_error;

  // port registers
  always_ff @(posedge axi_clk) begin
    awvalid_port <= reset_n && axi_awvalid;
    wvalid_port <= reset_n && axi_wvalid;
    arvalid_port <= reset_n && axi_arvalid;
  end

  // a write that arrives with a read goes first
  assign write_waiting = awvalid_port && wvalid_port;
  assign write_taken = axi_awvalid && axi_wvalid;
  assign read_taken = axi_arvalid;

  // axi_clk is core_clk through a gate, so core flops are read here directly
  // and a transfer that the core drops in its reset ends with an error
  assign finish = (state == STATE_WAIT) && (response_valid || !core_ready);
  assign finish_error = !response_valid || response_error;

  // ready is raised for one cycle after valid was seen, so the handshake
  // always falls on the edge that ends that cycle. The transfer is taken from
  // the ports at that edge, and dropped when the master has withdrawn its
  // valids in its own reset, since address and data are then undefined
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      command_valid <= 1'b0;
      command_write <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (core_ready && !core_busy) begin
            if (write_waiting) begin
              if (!axi_bvalid) begin
                state <= STATE_WRITE_ACCEPT;
                axi_awready <= 1'b1;
                axi_wready <= 1'b1;
              end
            end else if (arvalid_port && !axi_rvalid) begin
              state <= STATE_READ_ACCEPT;
              axi_arready <= 1'b1;
            end
          end
        end
        STATE_WRITE_ACCEPT: begin
          state <= write_taken ? STATE_WAIT : STATE_IDLE;
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          command_valid <= write_taken;
          command_write <= 1'b1;
        end
        STATE_READ_ACCEPT: begin
          state <= read_taken ? STATE_WAIT : STATE_IDLE;
          axi_arready <= 1'b0;
          command_valid <= read_taken;
          command_write <= 1'b0;
        end
        default: begin
          command_valid <= 1'b0;
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (state == STATE_WRITE_ACCEPT) begin
      command_address <= axi_awaddr[15:2];
      command_data <= axi_wdata;
    end else if (state == STATE_READ_ACCEPT) begin
      command_address <= axi_araddr[15:2];
    end
  end

  // responses, held until the master takes them
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
      axi_rdata <= '0;
    end else begin
      if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
      if (finish && command_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= finish_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
      if (finish && !command_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= finish_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        axi_rdata <= response_valid ? response_data : '0;
      end
    end
  end

endmodule
