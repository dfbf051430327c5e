module cbfc_lg_picker
  import cbfc_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               reset_n,
  input  logic               ready,

  input  logic [PAIRS-1:0]   eligible,
  input  logic [PAIRS-1:0]   requested,
  input  logic [LINKS-1:0]   header_ready,
  input  logic [7:0]         idle_time,

  input  logic               resync_valid,
  input  logic [3:0]         resync_link,
  input  logic [2:0]         resync_priority,

  output logic               pick_valid,
  output logic [1:0]         pick_kind,
  output logic [3:0]         pick_link,
  output logic [2:0]         pick_priority,

  input  logic [7:0]         grant_credits,
  output logic [15:0]        grant_out
);

  localparam logic [1:0] PICK_DATA = 2'd1;
  localparam logic [1:0] PICK_CREDIT = 2'd2;
  localparam logic [1:0] PICK_RESYNC = 2'd3;

  // first set bit after the pointer, wrapping, as a one-hot vector
  function automatic logic [LINKS-1:0] round_robin(input logic [LINKS-1:0] request, input logic [3:0] pointer);
    logic [LINKS-1:0] above;
    above = request & ~((LINKS'(2) << pointer) - LINKS'(1));
    if (|above) begin
      round_robin = above & (~above + LINKS'(1));
    end else begin
      round_robin = request & (~request + LINKS'(1));
    end
  endfunction

  function automatic logic [3:0] encode(input logic [LINKS-1:0] onehot);
    encode = '0;
    for (int l = 0; l < LINKS; l++) begin
      encode = encode | ({4{onehot[l]}} & 4'(l));
    end
  endfunction

  logic [3:0] busy [LINKS];
  logic [7:0] idle [LINKS];
  logic [LINKS-1:0] available;
  logic [LINKS-1:0] idle_enough;

  // a link is offered one cycle ahead of its pick
  for (genvar l = 0; l < LINKS; l++) begin : g_link_state
    assign available[l] = busy[l] <= 4'd1;
    assign idle_enough[l] = (idle_time != 8'd0) && (idle[l] >= idle_time);
  end

  // waiting resync request
  logic resync_waiting;
  logic [3:0] resync_waiting_link;
  logic [2:0] resync_waiting_priority;
  logic resync_launch;

  // candidate stage
  logic [PAIRS-1:0] data_candidate;
  logic [LINKS-1:0] credit_candidate;
  logic resync_candidate;
  logic [3:0] resync_candidate_link;
  logic [2:0] resync_candidate_priority;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      data_candidate[p] <= ready && available[p % LINKS] && eligible[p] && requested[p];
    end
    credit_candidate <= {LINKS{ready}} & available & idle_enough & header_ready;
    resync_candidate <= ready && resync_waiting && available[resync_waiting_link];
    resync_candidate_link <= resync_waiting_link;
    resync_candidate_priority <= resync_waiting_priority;
  end

  // pick stage, which masks the link picked last cycle because the candidate stage still offers it
  logic [LINKS-1:0] pick_onehot;
  logic [LINKS-1:0] open_links;
  logic [LINKS-1:0] data_by_priority [PRIORITIES];
  logic [PRIORITIES-1:0] data_any;
  logic [2:0] data_priority;
  logic [LINKS-1:0] data_links;
  logic [3:0] data_pointer [PRIORITIES];
  logic [3:0] credit_pointer;
  logic resync_open;
  logic [LINKS-1:0] credit_open;

  assign open_links = ~pick_onehot;
  assign resync_open = resync_candidate && open_links[resync_candidate_link];
  assign credit_open = credit_candidate & open_links;

  for (genvar q = 0; q < PRIORITIES; q++) begin : g_priority
    assign data_by_priority[q] = data_candidate[q * LINKS +: LINKS] & open_links;
    assign data_any[q] = |data_by_priority[q];
  end

  // highest priority first
  always_comb begin
    data_priority = '0;
    for (int q = 0; q < PRIORITIES; q++) begin
      if (data_any[q]) begin
        data_priority = 3'(q);
      end
    end
  end

  assign data_links = data_by_priority[data_priority];

  // round-robin pointers take the last pick before it reaches them
  logic [3:0] data_last [PRIORITIES];
  logic [3:0] credit_last;

  for (genvar q = 0; q < PRIORITIES; q++) begin : g_data_last
    assign data_last[q] = (pick_valid && (pick_kind == PICK_DATA) && (pick_priority == 3'(q)))
                          ? pick_link : data_pointer[q];
  end

  assign credit_last = (pick_valid && (pick_kind == PICK_CREDIT)) ? pick_link : credit_pointer;

  logic next_valid;
  logic [1:0] next_kind;
  logic [LINKS-1:0] next_onehot;
  logic [2:0] next_priority;

  always_comb begin
    next_valid = 1'b1;
    next_kind = PICK_DATA;
    next_onehot = round_robin(data_links, data_last[data_priority]);
    next_priority = data_priority;
    if (resync_open) begin
      next_kind = PICK_RESYNC;
      next_onehot = LINKS'(1) << resync_candidate_link;
      next_priority = resync_candidate_priority;
    end else if (|credit_open) begin
      next_kind = PICK_CREDIT;
      next_onehot = round_robin(credit_open, credit_last);
      next_priority = '0;
    end else if (!(|data_any)) begin
      next_valid = 1'b0;
      next_onehot = '0;
    end
  end

  logic [3:0] next_link;

  assign next_link = encode(next_onehot);
  assign resync_launch = next_valid && (next_kind == PICK_RESYNC);

  always_ff @(posedge core_clk) begin
    pick_valid <= reset_n && next_valid;
    pick_onehot <= next_onehot & {LINKS{reset_n}};
    pick_kind <= next_kind;
    pick_link <= next_link;
    pick_priority <= next_priority;
  end

  // pointers, link timers and the resync register
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit_pointer <= '0;
      for (int q = 0; q < PRIORITIES; q++) begin
        data_pointer[q] <= '0;
      end
    end else if (pick_valid && (pick_kind == PICK_CREDIT)) begin
      credit_pointer <= pick_link;
    end else if (pick_valid && (pick_kind == PICK_DATA)) begin
      data_pointer[pick_priority] <= pick_link;
    end
  end

  // idle restarts at 2 because the candidate and pick stages see it two cycles late. A resync cell carries no
  // pending credits, so it does not restart the count, and its slot was no slot for data, so it takes the 16
  // cycles of that slot off the count, down to 0: the count then reads 1 after the cycle of the launch
  for (genvar l = 0; l < LINKS; l++) begin : g_link_timer
    logic launch;
    logic idle_restart;
    logic idle_lower;

    assign launch = next_onehot[l];
    assign idle_restart = launch && !resync_launch;
    assign idle_lower = launch && resync_launch;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        busy[l] <= '0;
      end else if (launch) begin
        busy[l] <= 4'd15;
      end else begin
        busy[l] <= (busy[l] == 4'd0) ? 4'd0 : busy[l] - 4'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        idle[l] <= '0;
      end else if (idle_restart) begin
        idle[l] <= 8'd2;
      end else if (idle_lower) begin
        idle[l] <= (idle[l] > 8'd16) ? idle[l] - 8'd15 : 8'd1;
      end else begin
        idle[l] <= (idle[l] == 8'hff) ? 8'hff : idle[l] + 8'd1;
      end
    end
  end

  // the top sends one request at a time, so a request that comes while one waits is dropped
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      resync_waiting <= 1'b0;
    end else if (resync_launch || !resync_waiting) begin
      resync_waiting <= resync_valid;
      resync_waiting_link <= resync_link;
      resync_waiting_priority <= resync_priority;
    end
  end

  // grant stage, then the grant register
  logic grant_valid;
  logic [3:0] grant_link;
  logic [2:0] grant_priority;

  always_ff @(posedge core_clk) begin
    grant_valid <= reset_n && pick_valid && (pick_kind == PICK_DATA);
    grant_link <= pick_link;
    grant_priority <= pick_priority;
    if (!core_rst_n || !reset_n || !grant_valid) begin
      grant_out <= '0;
    end else begin
      grant_out <= {1'b1, grant_link, grant_priority, grant_credits};
    end
  end

  // checks start once ready has been seen low, since a gate-level run starts its flops at random or
  // all-one values and may show ready high before the reset has reached anything
  bit checks_on = 1'b0;

  always @(posedge core_clk)
    if (ready === 1'b0)
      checks_on <= 1'b1;

  // launch checks, which wait for a known ready because four-state simulation needs a reset for it
  logic [LINKS-1:0] launched;

  assign launched = pick_valid ? pick_onehot : '0;

  for (genvar l = 0; l < LINKS; l++) begin : g_check
    for (genvar d = 1; d < 16; d++) begin : g_distance
      one_launch_in_16: assert property (@(posedge core_clk) disable iff (ready !== 1'b1 || !checks_on)
        launched[l] |-> !$past(launched[l], d));
    end
  end

endmodule
