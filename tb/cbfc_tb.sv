`timescale 1ns/1ps

module cbfc_tb;

  import cbfc_pkg::*;
  import cbfc_ref_model::*;

  // P: candidate, pick, grant stage, grant register, port register
  localparam int PICK_TO_PORT = 5;

  // launch timing, edges from the pick register
  localparam int GRANT_PORT = 3;
  localparam int FIELD_PORT = 3;
  localparam int COUNTER_AFTER_PICK = 2;
  localparam int ELIGIBLE_SOURCE = 3;
  localparam int REQUESTED_SOURCE = 2;
  localparam int HEADER_CHOICE_SOURCE = 1;
  localparam int CREDIT_CHOICE_SOURCE = 3;
  localparam int SNAPSHOT_AFTER_PICK = 1;

  // input to effect, in edges
  localparam int RETURN_EDGE = 5;
  localparam int RELEASE_EDGE = 5;
  localparam int REQUEST_EDGE = 5;
  localparam int LIMIT_EDGE = 5;
  localparam int CONFIG_EDGE = 4;
  localparam int CONFIG_WINDOW = 4;
  localparam int RESYNC_LOOP = 8;
  localparam int DEADLINE_EDGE = 3;
  localparam int FLAG_CLEAR_EDGE = 2;
  localparam int LIMIT_GRANT_ALLOWANCE = 3;
  localparam int RESET_DEPTH = 6;
  localparam int PICKER_RESET_EDGE = 10;
  localparam int ONE_US = 900;

  // reset and clear
  localparam int RESET_SETTLE = 8;
  localparam int AXI_RESET_SETTLE = 8;
  localparam int TOP_CLEAR = 256;
  localparam int READY_SLACK = 24;

  // bench
  localparam int HISTORY = 64;
  localparam int MODEL_LAG = 24;
  localparam int RING = 8;
  localparam int WHEEL = 256;
  localparam int FLUSH_WAIT = 700;
  localparam int CELL_WORDS = 24;
  localparam int LOADED_WARM_UP = 1000;
  localparam int LOADED_WINDOW = 6000;
  localparam real LOADED_DATA_RATE = 3.54;
  localparam int GROUP_PAIRS = LINKS * PRIORITIES;

  // ports
  real period_ns;
  logic core_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic aclk_phase;
  logic [191:0] s_credit_in;
  logic [63:0] s_release_in;
  logic [191:0] s_credit_out;
  logic s_ready;
  logic [95:0] n_request;
  logic [63:0] n_grant;
  logic n_ready;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [767:0] cell_in;
  logic cell_in_valid;
  logic [767:0] cell_out;
  logic cell_out_valid;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  cbfc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .aclk_phase(aclk_phase),
    .s_credit_in(s_credit_in),
    .s_release_in(s_release_in),
    .s_credit_out(s_credit_out),
    .s_ready(s_ready),
    .n_request(n_request),
    .n_grant(n_grant),
    .n_ready(n_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cell_in(cell_in),
    .cell_in_valid(cell_in_valid),
    .cell_out(cell_out),
    .cell_out_valid(cell_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // results
  string test_name;
  int error_count;
  int checks [string];
  int failures [string];
  longint cycle;
  longint watchdog_cycles;

  function automatic void pass(string check);
    if (checks.exists(check))
      checks[check]++;
    else
      checks[check] = 1;
  endfunction

  function automatic void fail(string check, string message);
    pass(check);
    error_count++;
    if (failures.exists(check))
      failures[check]++;
    else
      failures[check] = 1;
    if (failures[check] <= 5)
      $display("ERROR %s cycle %0d: %s", check, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_equal(string check, longint actual, longint expected, string what);
    if (actual != expected)
      fail(check, $sformatf("%s is %0d, expected %0d", what, actual, expected));
    else
      pass(check);
  endfunction

  function automatic string show_field(logic [47:0] field);
    return $sformatf("kind %0d link %0d priority %0d value %0d seq %0d", field[47:46], field[45:42], field[41:39],
                     field[38:15], field[14:0]);
  endfunction

  // test knobs
  bit drive_core_rst_n;
  bit drive_axi_rst_n;
  bit traffic_on;
  bit peer_on;
  bit releases_on;
  bit cells_on;
  int release_permille;
  int release_largest;
  int request_target;
  int request_largest;
  int peer_loss_permille;
  int peer_repeat_permille;
  int peer_free_shortest;
  int peer_free_longest;
  int peer_hold_longest;
  int peer_resync_interval;
  bit peer_resyncs_on;
  bit [63:0] peer_data_links;
  int peer_credit_idle;
  int cell_permille;
  int request_pairs [GROUPS][$];
  int release_pairs [GROUPS][$];

  // port histories
  logic [47:0] field_history [GROUPS][HISTORY];
  logic [15:0] release_history [GROUPS][HISTORY];
  logic [23:0] request_history [GROUPS][HISTORY];
  logic [15:0] grant_history [GROUPS][HISTORY];
  logic [47:0] credit_out_history [GROUPS][HISTORY];
  bit ready_history [HISTORY];
  bit taken_history [HISTORY];
  logic [767:0] cell_history [4];
  bit cell_valid_history [4];

  function automatic int slot(longint at);
    return int'(at) & (HISTORY - 1);
  endfunction

  function automatic int ring(longint at);
    return int'(at) & (RING - 1);
  endfunction

  // pair bit within its group, {priority, link}
  function automatic int local_index(int pair);
    return (pair % PRIORITIES) * LINKS + (pair / PRIORITIES) % LINKS;
  endfunction

  // reset bookkeeping
  longint reset_cycle;
  longint release_cycle;
  longint ready_cycle;
  bit ready_seen;
  bit in_reset;
  longint axi_reset_cycle;
  longint axi_release_cycle;
  bit axi_in_reset;

  // model state
  longint model_edge;
  longint model_reset_edge;
  longint model_blind_until;
  longint last_launch [ALL_LINKS];
  longint previous_launch [ALL_LINKS];
  bit launched_since_reset [ALL_LINKS];
  int idle_base [ALL_LINKS];
  longint idle_from [ALL_LINKS];
  int launch_idle [ALL_LINKS];
  bit reset_skip_open [ALL_PAIRS];
  int reset_skips [GROUPS];
  int request_table [ALL_PAIRS];
  logic [GROUP_PAIRS-1:0] positive_ring [GROUPS][RING];
  logic [GROUP_PAIRS-1:0] requested_ring [GROUPS][RING];
  logic [GROUP_PAIRS-1:0] pending_ring [GROUPS][RING];
  logic [GROUP_PAIRS-1:0] positive_now [GROUPS];
  logic [GROUP_PAIRS-1:0] requested_now [GROUPS];
  logic [GROUP_PAIRS-1:0] pending_now [GROUPS];
  longint limit_touch [ALL_PAIRS];
  longint limit_touch_group [GROUPS];
  bit dry [ALL_PAIRS];
  int header_pointer [ALL_LINKS];
  int data_pointer [GROUPS][PRIORITIES];
  bit priority_picked [GROUPS][PRIORITIES];
  bit first_pick_tied [GROUPS][PRIORITIES];
  int resync_pointer [GROUPS];
  longint last_resync [GROUPS];
  longint resync_gap_from [GROUPS];
  bit restore_valid [GROUPS];
  int restore_pair [GROUPS];
  int restore_credits [GROUPS];
  int last_snapshot_pair [GROUPS];
  longint last_snapshot_edge [GROUPS];
  longint launches [GROUPS];
  longint data_launches [GROUPS];
  longint control_launches [GROUPS];

  // timed changes
  typedef struct {
    longint at;
    int kind;
    int pair;
    int value;
  } change_t;

  localparam int CHANGE_LIMIT = 0;
  localparam int CHANGE_HOLD = 1;
  localparam int CHANGE_IDLE = 2;
  localparam int CHANGE_INTERVAL = 3;

  change_t changes [$];
  longint config_uncertain_from [GROUPS];
  longint config_uncertain_to [GROUPS];
  int model_interval;
  int model_idle_time;
  bit hold_now [GROUPS];

  // peer
  int peer_pending [ALL_PAIRS];
  logic [23:0] peer_cumulative [ALL_PAIRS];
  logic [14:0] peer_sequence [ALL_PAIRS];
  bit peer_restart [ALL_PAIRS];
  int peer_buffer [ALL_PAIRS];
  logic [47:0] held_field [ALL_LINKS][$];
  longint held_until [ALL_LINKS][$];
  logic [47:0] control_queue [GROUPS][$];
  logic [47:0] inject_queue [GROUPS][$];
  longint inject_at [GROUPS][$];
  int free_wheel [GROUPS][WHEEL][$];
  longint peer_next_cell [ALL_LINKS];
  longint peer_last_field [ALL_LINKS];
  int peer_header_pointer [ALL_LINKS];
  int peer_link_pointer [GROUPS];
  longint peer_resync_due [GROUPS];
  int peer_resync_pointer [GROUPS];
  bit peer_group_on [GROUPS];
  bit peer_in_reset [GROUPS];
  bit peer_hold [GROUPS];
  int peer_lost;
  int peer_repeated;
  int peer_sent;

  // scheduler and link layer
  logic [23:0] request_inject [GROUPS][$];
  logic [15:0] release_inject [GROUPS][$];
  longint last_grant_cycle;
  bit first_cycle_probe;
  bit junk_in_clear;
  int restarts_seen [ALL_PAIRS];
  int credits_lost [ALL_PAIRS];
  int requested_outstanding [ALL_PAIRS];
  int request_cursor [GROUPS];
  longint released_total [ALL_PAIRS];
  longint granted_total [ALL_PAIRS];
  longint grant_cycle [ALL_PAIRS];

  // axi master
  int axi_operation;
  bit axi_operation_done;
  logic [15:0] axi_write_address;
  logic [31:0] axi_write_data;
  logic [15:0] axi_read_address;
  logic [1:0] axi_write_response;
  logic [1:0] axi_read_response;
  logic [31:0] axi_read_data;
  longint axi_write_handshake;
  bit axi_hold_response;
  bit axi_write_accepted;
  bit axi_read_accepted;
  bit axi_write_answered;
  bit axi_read_answered;
  bit axi_write_wanted;
  bit axi_read_wanted;
  bit axi_edge;
  bit aclk_phase_driven;
  logic axi_awready_seen;
  logic axi_wready_seen;
  logic axi_arready_seen;
  logic axi_bvalid_seen;
  logic [1:0] axi_bresp_seen;
  logic axi_rvalid_seen;
  logic [31:0] axi_rdata_seen;
  logic [1:0] axi_rresp_seen;
  bit axi_dropped;

  // limits for readback
  int limit_written [ALL_PAIRS];

  // figures
  longint window_start;
  longint window_end;
  longint window_launches;
  longint window_data;
  bit window_open;

  // latency probes
  int probe_pair;
  longint probe_field_cycle;
  longint probe_grant_cycle;

  // deadline replica
  int deadline_value;
  int deadline_prescale;
  int deadline_count;
  bit deadline_end;
  bit deadline_seen [ALL_LINKS];
  int deadline_misses;
  longint deadline_change_at;
  int deadline_change_value;
  longint flag_clear_at [$];
  logic [63:0] flag_clear_mask [$];

  // cell bus
  logic [767:0] cell_last_valid;
  bit cell_last_known;

  // far receiver of the block's fields, whose link layer can hold back one header
  word_t far_word [ALL_PAIRS];
  logic [5:0] far_events [ALL_PAIRS];
  logic [47:0] far_restart [ALL_PAIRS];
  logic [47:0] far_last [ALL_PAIRS];
  int held_back_pair;
  bit held_back_armed;
  bit held_back_taken;
  logic [47:0] held_back_field;
  bit loopback_on;

  // loaded loop, every field back on its own link and every grant released
  bit loaded_on;
  logic [47:0] loop_ring [GROUPS][32];
  logic [15:0] release_ring [GROUPS][32];
  longint loop_last [ALL_LINKS];

  // scripted AXI cycles, one entry for each axi_clk edge
  typedef struct {
    bit awvalid;
    bit wvalid;
    logic [15:0] awaddr;
    logic [31:0] wdata;
    bit arvalid;
    logic [15:0] araddr;
    bit reset_n;
  } axi_cycle_t;

  axi_cycle_t axi_script [$];
  bit axi_scripted;
  bit axi_ready_seen [$];
  bit axi_response_seen [$];

  // every bench variable starts known, so that random starts do not matter
  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    error_count = 0;
    cycle = 0;
    watchdog_cycles = 60000;
    drive_core_rst_n = 0;
    drive_axi_rst_n = 0;
    traffic_on = 0;
    peer_on = 0;
    releases_on = 0;
    cells_on = 1;
    release_permille = 300;
    release_largest = 4;
    request_target = 6;
    request_largest = 4;
    peer_loss_permille = 0;
    peer_repeat_permille = 0;
    peer_free_shortest = 8;
    peer_free_longest = 40;
    peer_hold_longest = 24;
    peer_resync_interval = 64;
    peer_resyncs_on = 1;
    peer_data_links = '1;
    peer_credit_idle = 48;
    cell_permille = 600;
    reset_cycle = 0;
    release_cycle = -1;
    ready_cycle = -1;
    ready_seen = 0;
    in_reset = 1;
    axi_reset_cycle = 0;
    axi_release_cycle = -1;
    axi_in_reset = 1;
    model_edge = -MODEL_LAG;
    model_reset_edge = 0;
    model_blind_until = 1 << 40;
    model_interval = 64;
    model_idle_time = 32;
    peer_lost = 0;
    peer_repeated = 0;
    peer_sent = 0;
    axi_operation = 0;
    axi_operation_done = 0;
    axi_hold_response = 0;
    axi_dropped = 0;
    aclk_phase_driven = 0;
    axi_awready_seen = 0;
    axi_wready_seen = 0;
    axi_arready_seen = 0;
    axi_bvalid_seen = 0;
    axi_bresp_seen = 0;
    axi_rvalid_seen = 0;
    axi_rdata_seen = 0;
    axi_rresp_seen = 0;
    axi_write_wanted = 0;
    axi_read_wanted = 0;
    axi_write_accepted = 0;
    axi_read_accepted = 0;
    axi_write_answered = 0;
    axi_read_answered = 0;
    window_open = 0;
    port_launch = '0;
    reset_quiet = 0;
    for (int link = 0; link < ALL_LINKS; link++) begin
      port_last_launch[link] = -1000;
      launch_gap[link] = 1000;
      idle_base[link] = 0;
      idle_from[link] = 0;
    end
    window_start = 0;
    window_end = 0;
    window_launches = 0;
    window_data = 0;
    probe_pair = -1;
    last_grant_cycle = 0;
    first_cycle_probe = 0;
    junk_in_clear = 0;
    probe_field_cycle = -1;
    probe_grant_cycle = -1;
    cell_last_valid = '0;
    cell_last_known = 0;
    held_back_pair = -1;
    held_back_armed = 0;
    held_back_taken = 0;
    held_back_field = '0;
    loopback_on = 0;
    loaded_on = 0;
    clear_loop();
    axi_scripted = 0;
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      far_word[pair] = '0;
      far_events[pair] = '0;
      far_restart[pair] = '0;
      far_last[pair] = '0;
    end
    deadline_value = 256;
    deadline_prescale = 0;
    deadline_count = 0;
    deadline_end = 0;
    deadline_misses = 0;
    deadline_change_at = -1;
    deadline_change_value = 256;
    flag_clear_at.delete();
    flag_clear_mask.delete();
    for (int l = 0; l < ALL_LINKS; l++)
      deadline_seen[l] = 0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int h = 0; h < HISTORY; h++) begin
        field_history[g][h] = '0;
        release_history[g][h] = '0;
        request_history[g][h] = '0;
        grant_history[g][h] = '0;
        credit_out_history[g][h] = '0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        ready_history[h] = 0;
        taken_history[h] = 0;
      end
      peer_group_on[g] = 1;
      peer_in_reset[g] = 0;
      peer_hold[g] = 0;
      request_cursor[g] = 0;
      peer_link_pointer[g] = 0;
      config_uncertain_from[g] = 0;
      config_uncertain_to[g] = 0;
    end
    for (int h = 0; h < 4; h++) begin
      cell_history[h] = '0;
      cell_valid_history[h] = 0;
    end
    cbfc_ref_model::power_up();
    reset_bench_model();
    reset_peer_all();
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      requested_outstanding[pair] = 0;
      restarts_seen[pair] = 0;
      credits_lost[pair] = 0;
      released_total[pair] = 0;
      granted_total[pair] = 0;
      grant_cycle[pair] = -1;
      limit_written[pair] = 0;
    end
    core_rst_n = 0;
    axi_rst_n = 0;
    aclk_phase = 0;
    s_credit_in = '0;
    s_release_in = '0;
    n_request = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = 4'hf;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 0;
    cell_in = '0;
    cell_in_valid = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // state a core reset clears
  function automatic void reset_bench_model();
    cbfc_ref_model::reset_core();
    for (int pair = 0; pair < ALL_PAIRS; pair++)
      reset_skip_open[pair] = 1;
    for (int g = 0; g < GROUPS; g++)
      reset_skips[g] = 0;
    for (int link = 0; link < ALL_LINKS; link++) begin
      last_launch[link] = -1000;
      previous_launch[link] = -1000;
      launched_since_reset[link] = 0;
      launch_idle[link] = 0;
      header_pointer[link] = 0;
    end
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      request_table[pair] = 0;
      limit_touch[pair] = -1000;
      dry[pair] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int r = 0; r < RING; r++) begin
        positive_ring[g][r] = '0;
        requested_ring[g][r] = '0;
        pending_ring[g][r] = '0;
      end
      positive_now[g] = '0;
      requested_now[g] = '0;
      pending_now[g] = '0;
      limit_touch_group[g] = -1000;
      // the round-robin pointers start after link 0
      for (int q = 0; q < PRIORITIES; q++) begin
        data_pointer[g][q] = 1;
        priority_picked[g][q] = 0;
        first_pick_tied[g][q] = 0;
      end
      resync_pointer[g] = 0;
      last_resync[g] = -1;
      resync_gap_from[g] = -1;
      restore_valid[g] = 0;
      restore_pair[g] = 0;
      restore_credits[g] = 0;
      launches[g] = 0;
      last_snapshot_pair[g] = -1;
      last_snapshot_edge[g] = -1;
      data_launches[g] = 0;
      control_launches[g] = 0;
    end
    model_interval = 64;
    model_idle_time = 32;
    for (int g = 0; g < GROUPS; g++)
      hold_now[g] = 1;
    deadline_value = 256;
    deadline_change_at = -1;
    flag_clear_at.delete();
    flag_clear_mask.delete();
  endfunction

  function automatic void reset_peer_all();
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      peer_pending[pair] = 0;
      peer_cumulative[pair] = 0;
      peer_sequence[pair] = 0;
      peer_restart[pair] = 0;
      peer_buffer[pair] = 0;
    end
    for (int link = 0; link < ALL_LINKS; link++) begin
      held_field[link].delete();
      held_until[link].delete();
      peer_next_cell[link] = 0;
      peer_last_field[link] = 0;
      peer_header_pointer[link] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      control_queue[g].delete();
      inject_queue[g].delete();
      inject_at[g].delete();
      for (int w = 0; w < WHEEL; w++)
        free_wheel[g][w].delete();
      peer_resync_due[g] = 0;
      peer_resync_pointer[g] = 0;
    end
  endfunction

  // peer reset; its numbers go on
  function automatic void reset_peer_group(int g);
    for (int pair = g * LINKS * PRIORITIES; pair < (g + 1) * LINKS * PRIORITIES; pair++) begin
      peer_pending[pair] = 0;
      peer_cumulative[pair] = 0;
      peer_restart[pair] = 1;
      peer_buffer[pair] = 0;
    end
    for (int link = g * LINKS; link < (g + 1) * LINKS; link++) begin
      held_field[link].delete();
      held_until[link].delete();
    end
    control_queue[g].delete();
    for (int w = 0; w < WHEEL; w++)
      free_wheel[g][w].delete();
  endfunction

  // port rules
  logic [ALL_LINKS-1:0] port_launch;
  longint port_last_launch [ALL_LINKS];
  longint launch_gap [ALL_LINKS];
  bit reset_quiet;

  for (genvar link = 0; link < ALL_LINKS; link++) begin : g_link_rule
    one_cell_in_16: assert property (@(posedge core_clk) disable iff (in_reset || !ready_seen)
      port_launch[link] |-> launch_gap[link] >= 16);
  end

  outputs_idle_in_reset: assert property (@(posedge core_clk) reset_quiet |->
    (s_ready === 1'b0 && n_ready === 1'b0 && s_credit_out === '0 && n_grant === '0));

  // cycle process, at the falling edge
  always @(negedge core_clk) begin
    cycle++;
    sample_outputs();
    check_reset_and_ready();
    check_cell_bus();
    if (axi_edge)
      axi_step();
    model_edge = cycle - MODEL_LAG;
    if (model_edge >= 0)
      for (int g = 0; g < GROUPS; g++)
        model_step(g, model_edge);
    if (model_edge >= 0)
      check_sequence(model_edge);
    apply_changes_done(model_edge);
    drive_inputs();
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  // outputs of this rising edge
  function automatic void sample_outputs();
    for (int g = 0; g < GROUPS; g++) begin
      grant_history[g][slot(cycle)] = n_grant[16 * g +: 16];
      credit_out_history[g][slot(cycle)] = s_credit_out[48 * g +: 48];
      if (!in_reset && ready_seen)
        observe_outputs(g);
    end
    ready_history[slot(cycle)] = s_ready === 1'b1;
    axi_edge = aclk_phase_driven;
  endfunction

  // peer and scheduler view
  function automatic void observe_outputs(int g);
    logic [15:0] grant;
    logic [47:0] field;
    int pair;
    int delay;

    grant = grant_history[g][slot(cycle)];
    if (grant[15]) begin
      pair = pair_of(g, int'(grant[14:11]), int'(grant[10:8]));
      requested_outstanding[pair]--;
      granted_total[pair]++;
      grant_cycle[pair] = cycle;
      last_grant_cycle = cycle;
      peer_buffer[pair]++;
      delay = $urandom_range(peer_free_longest, peer_free_shortest);
      free_wheel[g][int'(cycle + delay) & (WHEEL - 1)].push_back(pair);
      if (pair == probe_pair && probe_grant_cycle < 0)
        probe_grant_cycle = cycle;
    end
    field = credit_out_history[g][slot(cycle)];
    if (field[47:46] == KIND_RESYNC && field_sequence(field) == 0)
      restarts_seen[pair_of(g, field_link(field), field_priority(field))]++;
    far_receive(g, field);
    if (loaded_on) begin
      if (field[47:46] != KIND_IDLE)
        loop_field(g, field);
      if (grant[15])
        loop_release(g, pair);
    end
    if ((field[47:46] == KIND_CREDIT || field[47:46] == KIND_RESYNC) && window_open)
      window_launches++;
    if (grant[15] && window_open) begin
      window_launches++;
      window_data++;
    end
  endfunction

  function automatic void far_receive(int g, logic [47:0] field);
    int pair;

    if (field[47:46] == KIND_IDLE)
      return;
    pair = pair_of(g, field_link(field), field_priority(field));
    if (held_back_armed && pair == held_back_pair && field[47:46] == KIND_HEADER) begin
      held_back_field = field;
      held_back_armed = 0;
      held_back_taken = 1;
      return;
    end
    far_events[pair] = cbfc_ref_model::receive_field(far_word[pair], field);
    far_last[pair] = field;
    if (field[47:46] == KIND_RESYNC && field_sequence(field) == 0)
      far_restart[pair] = field;
  endfunction

  function automatic void check_reset_and_ready();
    bit settled;
    logic [15:0] grant;
    logic [47:0] field;

    // launches at the ports
    port_launch = '0;
    for (int g = 0; g < GROUPS; g++) begin
      grant = grant_history[g][slot(cycle - FIELD_PORT + GRANT_PORT)];
      field = credit_out_history[g][slot(cycle)];
      if (grant[15])
        port_launch[g * LINKS + int'(grant[14:11])] = 1;
      if (field[47:46] == KIND_CREDIT || field[47:46] == KIND_RESYNC)
        port_launch[g * LINKS + field_link(field)] = 1;
    end
    for (int link = 0; link < ALL_LINKS; link++) begin
      if (port_launch[link]) begin
        launch_gap[link] = cycle - port_last_launch[link];
        port_last_launch[link] = cycle;
      end
    end

    // a reset shorter than the tree still finds ready high for a few cycles after it ends
    if (!in_reset && cycle >= reset_cycle + RESET_SETTLE) begin
      if (s_ready !== n_ready)
        fail("ready_pair", $sformatf("s_ready %b n_ready %b", s_ready, n_ready));
      if (!ready_seen && s_ready === 1'b1) begin
        ready_seen = 1;
        ready_cycle = cycle;
        if (release_cycle >= 0) begin
          if (cycle - release_cycle < TOP_CLEAR || cycle - release_cycle > TOP_CLEAR + READY_SLACK)
            fail("ready_time", $sformatf("ready %0d cycles after the reset ended", cycle - release_cycle));
          else
            pass("ready_time");
        end
        model_blind_until = cycle;
      end
      else if (ready_seen && s_ready !== 1'b1) begin
        fail("ready_stable", "s_ready fell without a reset");
      end
    end

    settled = in_reset && (cycle >= reset_cycle + RESET_SETTLE);
    reset_quiet = settled || (!in_reset && !ready_seen && cycle >= reset_cycle + RESET_SETTLE);
    if (reset_quiet) begin
      if (s_ready !== 1'b0 || n_ready !== 1'b0)
        fail("reset_idle", $sformatf("s_ready %b n_ready %b before the clear ended", s_ready, n_ready));
      else if (s_credit_out !== '0 || n_grant !== '0)
        fail("reset_idle", $sformatf("s_credit_out %h n_grant %h in reset or clear", s_credit_out, n_grant));
      else if (cell_out_valid !== 1'b0 && in_reset)
        fail("reset_idle", "cell_out_valid set in reset");
      else if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
        fail("reset_idle", "an AXI address channel is ready in core reset or clear");
      else
        pass("reset_idle");
    end
  endfunction

  function automatic void check_cell_bus();
    for (int h = 3; h > 0; h--) begin
      cell_history[h] = cell_history[h - 1];
      cell_valid_history[h] = cell_valid_history[h - 1];
    end
    cell_history[0] = cell_in;
    cell_valid_history[0] = cell_in_valid;
    if (in_reset || cycle < release_cycle + RESET_DEPTH + 3) begin
      cell_last_known = 0;
      return;
    end
    if (cell_out_valid !== cell_valid_history[1]) begin
      fail("r5_cell_latency", $sformatf("cell_out_valid %b, cell_in_valid two cycles before %b", cell_out_valid,
                                        cell_valid_history[1]));
    end
    else if (cell_valid_history[1]) begin
      if (cell_out !== cell_history[1])
        fail("r5_cell_latency", "cell_out differs from cell_in two cycles before");
      else
        pass("r5_cell_latency");
      cell_last_valid = cell_history[1];
      cell_last_known = 1;
    end
    else if (cell_last_known) begin
      if (cell_out !== cell_last_valid)
        fail("r5_cell_hold", "cell_out changed without a valid cell");
      else
        pass("r5_cell_hold");
    end
  endfunction

  // inputs for the next rising edge
  function automatic void drive_inputs();
    logic [47:0] field;
    logic [15:0] release_value;
    logic [23:0] request_value;
    bit active;

    if (core_rst_n && !drive_core_rst_n) begin
      in_reset = 1;
      reset_cycle = cycle;
      ready_seen = 0;
      model_reset_edge = cycle;
      model_blind_until = 1 << 40;
      for (int pair = 0; pair < ALL_PAIRS; pair++) begin
        requested_outstanding[pair] = 0;
        limit_written[pair] = 0;
        restarts_seen[pair] = 0;
      end
    end
    if (!core_rst_n && drive_core_rst_n) begin
      in_reset = 0;
      release_cycle = cycle;
    end
    if (first_cycle_probe && ready_seen && cycle == ready_cycle + 1)
      first_cycle_probe = 0;
    core_rst_n = drive_core_rst_n;

    active = !in_reset && ready_seen && traffic_on;
    for (int g = 0; g < GROUPS; g++) begin
      field = '0;
      release_value = '0;
      request_value = '0;
      if (!in_reset && ready_seen) begin
        if (loaded_on) begin
          peer_idle_step(g);
          field = loop_ring[g][cycle & 31];
          loop_ring[g][cycle & 31] = '0;
        end
        else if (loopback_on && g == 0) begin
          peer_idle_step(g);
          field = credit_out_history[g][slot(cycle - 3)];
        end
        else if (peer_on)
          field = peer_step(g);
        else
          peer_idle_step(g);
        if (active || request_inject[g].size() > 0)
          request_value = scheduler_step(g);
        if (active && releases_on || release_inject[g].size() > 0) begin
          release_value = release_step(g);
        end
        else if (loaded_on) begin
          release_value = release_ring[g][cycle & 31];
          release_ring[g][cycle & 31] = '0;
        end
      end
      else begin
        peer_idle_step(g);
        if (in_reset ? cycle > reset_cycle + RESET_DEPTH : junk_in_clear && cycle > release_cycle) begin
          field = {$urandom(), $urandom()};
          release_value = 16'($urandom());
          request_value = 24'($urandom());
        end
      end
      if (first_cycle_probe && ready_seen && cycle == ready_cycle && !in_reset) begin
        request_value = {1'b1, 4'd1, 3'd1, 16'd3};
        release_value = {1'b1, 4'd1, 3'd2, 8'd5};
        if (field[47:46] == KIND_IDLE)
          fail("r7_first_cycle", "the peer had no field for the first cycle after ready");
        pass("r7_first_cycle");
      end
      s_credit_in[48 * g +: 48] = field;
      s_release_in[16 * g +: 16] = release_value;
      n_request[24 * g +: 24] = request_value;
      taken_history[slot(cycle)] = !in_reset && ready_seen;
      field_history[g][slot(cycle)] = field;
      release_history[g][slot(cycle)] = release_value;
      request_history[g][slot(cycle)] = request_value;
      if (probe_pair >= 0 && probe_field_cycle < 0 && field[47:46] != KIND_IDLE
          && pair_of(g, field_link(field), field_priority(field)) == probe_pair)
        probe_field_cycle = cycle;
    end

    if (cells_on && (in_reset ? cycle > reset_cycle + RESET_DEPTH && !drive_core_rst_n : cycle > release_cycle + RESET_DEPTH)
        && $urandom_range(999, 0) < cell_permille) begin
      cell_in_valid = 1;
      for (int w = 0; w < CELL_WORDS; w++)
        cell_in[32 * w +: 32] = $urandom();
    end
    else begin
      cell_in_valid = 0;
      if ($urandom_range(1, 0))
        for (int w = 0; w < CELL_WORDS; w++)
          cell_in[32 * w +: 32] = $urandom();
    end

    if (axi_rst_n && !drive_axi_rst_n) begin
      axi_in_reset = 1;
      axi_reset_cycle = cycle;
    end
    if (!axi_rst_n && drive_axi_rst_n) begin
      axi_in_reset = 0;
      axi_release_cycle = cycle;
    end
    if (axi_edge || drive_axi_rst_n == 0)
      axi_rst_n = drive_axi_rst_n;

    aclk_phase_driven = !aclk_phase_driven;
    aclk_phase = aclk_phase_driven;
  endfunction

  // sequence check replica; a resync sent in cycle t - 2 is judged in cycle t
  function automatic void check_sequence(longint t);
    logic [47:0] field;
    int link;
    bit arrival;
    bit running;

    if (deadline_change_at >= 0 && t >= deadline_change_at) begin
      deadline_value = deadline_change_value;
      deadline_change_at = -1;
    end
    while (flag_clear_at.size() > 0 && t >= flag_clear_at[0]) begin
      cbfc_ref_model::sequence_flag &= ~flag_clear_mask[0];
      void'(flag_clear_at.pop_front());
      void'(flag_clear_mask.pop_front());
    end
    running = ready_history[slot(t - 1)] && t >= model_reset_edge + RESET_SETTLE;
    deadline_end = 0;
    if (!running || deadline_value == 0) begin
      deadline_prescale = 0;
      deadline_count = 0;
    end
    else begin
      if (deadline_prescale == 15) begin
        if (deadline_count >= deadline_value - 1) begin
          deadline_count = 0;
          deadline_end = 1;
        end
        else begin
          deadline_count++;
        end
      end
      deadline_prescale = (deadline_prescale + 1) % 16;
    end
    for (int g = 0; g < GROUPS; g++) begin
      field = field_history[g][slot(t - 2)];
      for (int l = 0; l < LINKS; l++) begin
        link = g * LINKS + l;
        if (!running) begin
          deadline_seen[link] = 0;
          continue;
        end
        arrival = field[47:46] == KIND_RESYNC && field_link(field) == l && taken_history[slot(t - 2)];
        if (arrival)
          void'(cbfc_ref_model::observe_resync(link, field_priority(field), field_sequence(field)));
        if (deadline_end && !deadline_seen[link] && !arrival) begin
          cbfc_ref_model::flag_sequence(link);
          deadline_misses++;
        end
        deadline_seen[link] = deadline_end ? 1'b0 : (deadline_seen[link] | arrival);
      end
    end
  endfunction

  // scheduler
  function automatic logic [23:0] scheduler_step(int g);
    int count;
    int pair;
    int entries;

    if (request_inject[g].size() > 0)
      return request_inject[g].pop_front();

    entries = request_pairs[g].size();
    for (int tries = 0; tries < entries && tries < 8; tries++) begin
      request_cursor[g] = (request_cursor[g] + 1) % entries;
      pair = request_pairs[g][request_cursor[g]];
      if (requested_outstanding[pair] < request_target) begin
        count = request_target - requested_outstanding[pair];
        if (count > request_largest)
          count = request_largest;
        requested_outstanding[pair] += count;
        return {1'b1, 4'((pair / PRIORITIES) % LINKS), 3'(pair % PRIORITIES), 16'(count)};
      end
    end
    return '0;
  endfunction

  function automatic logic [15:0] release_step(int g);
    int pair;
    int count;

    if (release_inject[g].size() > 0)
      return release_inject[g].pop_front();
    if (release_pairs[g].size() == 0 || $urandom_range(999, 0) >= release_permille)
      return '0;
    pair = release_pairs[g][$urandom_range(release_pairs[g].size() - 1, 0)];
    count = $urandom_range(release_largest, 1);
    released_total[pair] += count;
    return {1'b1, 4'((pair / PRIORITIES) % LINKS), 3'(pair % PRIORITIES), 8'(count)};
  endfunction

  // a field comes back 1 to 20 cycles after it left, in order on its link and one a cycle on its group; a link
  // launches at most once in 16 cycles, so the slot 20 cycles on is always free
  function automatic void loop_field(int g, logic [47:0] field);
    int link;
    longint at;
    link = g * LINKS + field_link(field);
    at = cycle + $urandom_range(19, 0);
    if (at <= loop_last[link])
      at = loop_last[link] + 1;
    while (loop_ring[g][at & 31][47:46] != KIND_IDLE)
      at++;
    loop_ring[g][at & 31] = field;
    loop_last[link] = at;
  endfunction

  // a granted cell is released 1 to 30 cycles after its grant, one release a cycle on its group
  function automatic void loop_release(int g, int pair);
    longint at;
    at = cycle + $urandom_range(29, 0);
    while (release_ring[g][at & 31][15])
      at++;
    release_ring[g][at & 31] = {1'b1, 4'((pair / PRIORITIES) % LINKS), 3'(pair % PRIORITIES), 8'd1};
    released_total[pair]++;
  endfunction

  function automatic bit loop_empty();
    for (int g = 0; g < GROUPS; g++)
      for (int n = 0; n < 32; n++)
        if (loop_ring[g][n][47:46] != KIND_IDLE || release_ring[g][n][15])
          return 0;
    return 1;
  endfunction

  function automatic void clear_loop();
    for (int g = 0; g < GROUPS; g++)
      for (int n = 0; n < 32; n++) begin
        loop_ring[g][n] = '0;
        release_ring[g][n] = '0;
      end
    for (int link = 0; link < ALL_LINKS; link++)
      loop_last[link] = -1000;
  endfunction

  // peer buffers drain during a reset too
  function automatic void peer_idle_step(int g);
    int slot_now;

    slot_now = int'(cycle) & (WHEEL - 1);
    while (free_wheel[g][slot_now].size() > 0) begin
      int pair;
      pair = free_wheel[g][slot_now].pop_front();
      peer_buffer[pair]--;
      peer_pending[pair]++;
    end
  endfunction

  function automatic logic [47:0] peer_header(int pair, logic [1:0] kind);
    logic [23:0] value;

    value = 24'(peer_pending[pair]);
    peer_pending[pair] = 0;
    peer_sequence[pair] = next_sequence(peer_sequence[pair]);
    peer_cumulative[pair] = peer_cumulative[pair] + value;
    return make_field(kind, (pair / PRIORITIES) % LINKS, pair % PRIORITIES, value, peer_sequence[pair]);
  endfunction

  // a restart carries the number reached
  function automatic logic [47:0] peer_restart_field(int pair);
    return make_field(KIND_RESYNC, (pair / PRIORITIES) % LINKS, pair % PRIORITIES, {9'd0, peer_sequence[pair]}, 15'd0);
  endfunction

  // restart of one pair, as after a reset of the peer's core
  function automatic logic [47:0] peer_restart_now(int pair);
    peer_cumulative[pair] = '0;
    return peer_restart_field(pair);
  endfunction

  function automatic logic [47:0] peer_resync(int pair);
    if (peer_restart[pair] || peer_hold[pair / (LINKS * PRIORITIES)]) begin
      peer_restart[pair] = 0;
      return peer_restart_field(pair);
    end
    peer_sequence[pair] = next_sequence(peer_sequence[pair]);
    return make_field(KIND_RESYNC, (pair / PRIORITIES) % LINKS, pair % PRIORITIES, peer_cumulative[pair],
                      peer_sequence[pair]);
  endfunction

  // a control cell passes held headers of other pairs only
  function automatic void peer_control(int g, logic [47:0] field);
    int link;
    bit behind;
    link = g * LINKS + field_link(field);
    behind = 0;
    foreach (held_field[link][n])
      if (field_priority(held_field[link][n]) == field_priority(field))
        behind = 1;
    if (behind) begin
      held_field[link].push_back(field);
      held_until[link].push_back(cycle);
    end
    else begin
      control_queue[g].push_back(field);
    end
  endfunction

  function automatic logic [47:0] peer_step(int g);
    logic [47:0] field;
    int link;
    int pair;
    int choice;
    bit found;

    peer_idle_step(g);
    if (inject_queue[g].size() > 0 && inject_at[g][0] <= cycle) begin
      void'(inject_at[g].pop_front());
      peer_sent++;
      return inject_queue[g].pop_front();
    end
    if (!peer_group_on[g])
      return '0;

    // peer cells with held headers
    for (int l = 0; l < LINKS; l++) begin
      link = g * LINKS + l;
      if (cycle < peer_next_cell[link] || peer_in_reset[g] || peer_hold[g])
        continue;
      found = 0;
      for (int step = 1; step <= PRIORITIES && !found; step++) begin
        choice = (peer_header_pointer[link] + step) % PRIORITIES;
        pair = link * PRIORITIES + choice;
        if (peer_pending[pair] > 0 && !peer_restart[pair])
          found = 1;
      end
      if (!found)
        continue;
      peer_header_pointer[link] = choice;
      if (peer_data_links[link]) begin
        held_field[link].push_back(peer_header(pair, KIND_HEADER));
        held_until[link].push_back(cycle + $urandom_range(peer_hold_longest, 0));
        peer_next_cell[link] = cycle + 16 + $urandom_range(8, 0);
        peer_last_field[link] = cycle;
      end
      else if (cycle - peer_last_field[link] >= peer_credit_idle) begin
        peer_control(g, peer_header(pair, KIND_CREDIT));
        peer_next_cell[link] = cycle + 16;
        peer_last_field[link] = cycle;
      end
    end

    // peer resync rotation
    if (peer_resyncs_on && !peer_in_reset[g] && peer_resync_interval > 0 && cycle >= peer_resync_due[g]
        && control_queue[g].size() < 4) begin
      pair = g * LINKS * PRIORITIES + (peer_resync_pointer[g] % LINKS) * PRIORITIES + peer_resync_pointer[g] / LINKS;
      peer_control(g, peer_resync(pair));
      peer_resync_pointer[g] = (peer_resync_pointer[g] + 1) % (LINKS * PRIORITIES);
      peer_resync_due[g] = cycle + peer_resync_interval;
    end

    // one field per cycle
    field = '0;
    if (control_queue[g].size() > 0) begin
      field = control_queue[g].pop_front();
    end
    else begin
      for (int step = 1; step <= LINKS; step++) begin
        int l;
        l = (peer_link_pointer[g] + step) % LINKS;
        link = g * LINKS + l;
        if (held_field[link].size() > 0 && held_until[link][0] <= cycle) begin
          field = held_field[link].pop_front();
          void'(held_until[link].pop_front());
          peer_link_pointer[g] = l;
          break;
        end
      end
    end
    if (field[47:46] == KIND_IDLE)
      return '0;
    if (peer_repeat_permille > 0 && $urandom_range(999, 0) < peer_repeat_permille) begin
      inject_queue[g].push_back(field);
      inject_at[g].push_back(cycle + $urandom_range(200, 1));
      peer_repeated++;
    end
    if (peer_loss_permille > 0 && $urandom_range(999, 0) < peer_loss_permille) begin
      peer_lost++;
      return '0;
    end
    peer_sent++;
    return field;
  endfunction

  // the top holds the partitions' reset for at least 8 cycles
  function automatic longint partition_release();
    return release_cycle > model_reset_edge + 8 ? release_cycle : model_reset_edge + 8;
  endfunction

  // one model edge, MODEL_LAG cycles behind the ports
  function automatic void model_step(int g, longint e);
    logic [47:0] field;
    logic [15:0] counter_grant;
    logic [15:0] grant;
    logic [47:0] launched;
    logic [15:0] snapshot_grant;
    logic [47:0] snapshot_field;
    logic [15:0] release_value;
    logic [23:0] request_value;
    judgement_t judgement;
    bit checking;
    bit launch;
    int launch_link;
    int pair;
    int grant_pair;
    int return_pair;
    int return_credits;
    bit return_applied;
    int applied_restore_pair;
    int applied_restore_credits;
    bit applied_restore;
    logic [5:0] events;
    int touched_pairs [$];

    if (e == model_reset_edge && g == 0)
      reset_bench_model();

    // idle counts held at 0 while the reset holds the picker
    if (e >= model_reset_edge + PICKER_RESET_EDGE && (in_reset || e < partition_release() + PICKER_RESET_EDGE))
      for (int link = g * LINKS; link < (g + 1) * LINKS; link++) begin
        idle_base[link] = 0;
        idle_from[link] = e;
      end
    checking = !(e >= model_reset_edge - MODEL_LAG && e < model_blind_until + RETURN_EDGE + 2);

    field = field_history[g][slot(e - RETURN_EDGE)];
    counter_grant = grant_history[g][slot(e - COUNTER_AFTER_PICK + GRANT_PORT)];
    grant = grant_history[g][slot(e + GRANT_PORT)];
    launched = credit_out_history[g][slot(e + FIELD_PORT)];
    release_value = release_history[g][slot(e - RELEASE_EDGE)];
    request_value = request_history[g][slot(e - REQUEST_EDGE)];
    if (!taken_history[slot(e - RETURN_EDGE)])
      field = '0;
    if (!taken_history[slot(e - RELEASE_EDGE)])
      release_value = '0;
    if (!taken_history[slot(e - REQUEST_EDGE)])
      request_value = '0;
    if (e >= model_reset_edge && e < model_blind_until) begin
      field = '0;
      release_value = '0;
      request_value = '0;
      counter_grant = '0;
      grant = '0;
      launched = '0;
    end

    // grant counted at this edge
    grant_pair = -1;
    if (counter_grant[15])
      grant_pair = pair_of(g, int'(counter_grant[14:11]), int'(counter_grant[10:8]));

    // return decoder
    events = '0;
    return_credits = 0;
    return_applied = 0;
    return_pair = -1;
    if (field[47:46] != KIND_IDLE) begin
      pair = pair_of(g, field_link(field), field_priority(field));
      judgement = cbfc_ref_model::judge_field(g, field, (pair == grant_pair) ? 1 : 0,
                                              (restore_valid[g] && restore_pair[g] == pair) ? restore_credits[g] : 0);
      events = judgement.events;
      return_pair = pair_of(g, field_link(field), field_priority(field));
      return_credits = judgement.return_credits;
      return_applied = judgement.return_applied;
      touched_pairs.push_back(return_pair);
    end
    applied_restore = restore_valid[g];
    applied_restore_pair = restore_pair[g];
    applied_restore_credits = restore_credits[g];
    restore_valid[g] = field[47:46] == KIND_RESYNC && judgement.restore_credits != 0;
    if (restore_valid[g]) begin
      restore_pair[g] = return_pair;
      restore_credits[g] = judgement.restore_credits;
    end

    // grant checks
    if (counter_grant[15]) begin
      if (checking)
        check_grant(g, e, counter_grant, grant_pair);
      dry[grant_pair] = cbfc_ref_model::counter[grant_pair] <= 1;
    end

    // releases
    if (release_value[15]) begin
      pair = pair_of(g, int'(release_value[14:11]), int'(release_value[10:8]));
      if (pair == last_snapshot_pair[g] && e == last_snapshot_edge[g] + 1)
        pass("case1_release_meets_launch");
      cbfc_ref_model::add_release(pair, int'(release_value[7:0]));
      touched_pairs.push_back(pair);
    end

    // launch field, which takes the pending count after this edge's release
    snapshot_grant = grant_history[g][slot(e - SNAPSHOT_AFTER_PICK + GRANT_PORT)];
    snapshot_field = credit_out_history[g][slot(e - SNAPSHOT_AFTER_PICK + FIELD_PORT)];
    if (e >= model_reset_edge && e - SNAPSHOT_AFTER_PICK < model_blind_until) begin
      follow_number(g, snapshot_field);
      snapshot_grant = '0;
      snapshot_field = '0;
    end
    if (checking)
      check_launch_field(g, e - SNAPSHOT_AFTER_PICK, snapshot_grant, snapshot_field);
    else
      follow_launch_field(g, e - SNAPSHOT_AFTER_PICK, snapshot_field);
    if (snapshot_grant[15] || snapshot_field[47:46] != KIND_IDLE)
      for (int q = 0; q < PRIORITIES; q++)
        touched_pairs.push_back(pair_of(g, snapshot_grant[15] ? int'(snapshot_grant[14:11]) : field_link(snapshot_field), q));

    // pick checks
    launch = grant[15] || launched[47:46] == KIND_CREDIT || launched[47:46] == KIND_RESYNC;
    if (checking)
      check_pick(g, e, grant, launched);
    if (grant[15]) begin
      pair = pair_of(g, int'(grant[14:11]), int'(grant[10:8]));
      if (checking && request_table[pair] <= 0)
        fail("grant_request", $sformatf("grant of pair %0d with no request outstanding", pair));
      else if (checking)
        pass("grant_request");
      request_table[pair]--;
      touched_pairs.push_back(pair);

      // the picker moves its pointer on every grant, so the model does too where the pick goes unchecked
      data_pointer[g][int'(grant[10:8])] = (int'(grant[14:11]) + 1) % LINKS;
      priority_picked[g][int'(grant[10:8])] = 1;
    end
    if (launch) begin
      launch_link = grant[15] ? g * LINKS + int'(grant[14:11]) : g * LINKS + field_link(launched);
      if (checking && e - last_launch[launch_link] < 16)
        fail("link_window", $sformatf("link %0d launched at %0d and again at %0d", launch_link, last_launch[launch_link], e));
      else if (checking)
        pass("link_window");
      previous_launch[launch_link] = last_launch[launch_link];
      last_launch[launch_link] = e;
      launched_since_reset[launch_link] = 1;
      // the picker sees a launch in its count from edge e + 2. A resync takes its 16 cycles off the count of
      // edge e + 1, which has already counted the launch cycle, and the count runs on from there
      launch_idle[launch_link] = idle_count(launch_link, e);
      if (launched[47:46] == KIND_RESYNC) begin
        idle_base[launch_link] = idle_count(launch_link, e + 1) > 16 ? idle_count(launch_link, e + 1) - 16 : 0;
        idle_from[launch_link] = e + 1;
      end
      else begin
        idle_base[launch_link] = 0;
        idle_from[launch_link] = e;
      end
      launches[g]++;
      if (grant[15])
        data_launches[g]++;
      else
        control_launches[g]++;
    end

    if (request_value[23]) begin
      pair = pair_of(g, int'(request_value[22:19]), int'(request_value[18:16]));
      request_table[pair] += int'(request_value[15:0]);
      touched_pairs.push_back(pair);
    end

    // counter updates
    update_counters(g, e, grant_pair, return_pair, return_credits, return_applied, applied_restore, applied_restore_pair,
                    applied_restore_credits, events, touched_pairs);
    if (field[47:46] != KIND_IDLE)
      cbfc_ref_model::count_events(g * LINKS + field_link(field), events);

    // state after this edge
    foreach (touched_pairs[t])
      refresh_pair(g, touched_pairs[t]);
    positive_ring[g][ring(e)] = positive_now[g];
    requested_ring[g][ring(e)] = requested_now[g];
    pending_ring[g][ring(e)] = pending_now[g];
  endfunction

  function automatic void refresh_pair(int g, int pair);
    int index;
    index = local_index(pair);
    positive_now[g][index] = cbfc_ref_model::counter[pair] > 0;
    requested_now[g][index] = request_table[pair] > 0;
    pending_now[g][index] = cbfc_ref_model::pending[pair] > 0;
  endfunction

  function automatic void update_counters(int g, longint e, int grant_pair, int return_pair, int return_credits,
                                          bit return_applied, bit restore, int restore_pair_now, int restore_now,
                                          ref logic [5:0] events, ref int touched_pairs [$]);
    int touched [$];
    int grants;
    int credits;
    bit applied;
    int restored;
    bit limit_valid;
    int limit_value;
    bit clipped;

    if (grant_pair >= 0)
      touched.push_back(grant_pair);
    if (return_pair >= 0 && return_applied)
      touched.push_back(return_pair);
    if (restore)
      touched.push_back(restore_pair_now);
    for (int c = 0; c < changes.size(); c++)
      if (changes[c].at == e && changes[c].kind == CHANGE_LIMIT && changes[c].pair / (LINKS * PRIORITIES) == g)
        touched.push_back(changes[c].pair);

    for (int t = 0; t < touched.size(); t++) begin
      int pair;
      bit seen_before;
      pair = touched[t];
      seen_before = 0;
      for (int u = 0; u < t; u++)
        if (touched[u] == pair)
          seen_before = 1;
      if (seen_before)
        continue;
      grants = (pair == grant_pair) ? 1 : 0;
      credits = (pair == return_pair && return_applied) ? return_credits : 0;
      applied = pair == return_pair && return_applied;
      restored = (restore && pair == restore_pair_now) ? restore_now : 0;
      limit_valid = 0;
      limit_value = 0;
      for (int c = 0; c < changes.size(); c++) begin
        if (changes[c].at == e && changes[c].kind == CHANGE_LIMIT && changes[c].pair == pair) begin
          limit_valid = 1;
          limit_value = changes[c].value;
        end
      end
      if (limit_valid) begin
        limit_touch[pair] = e;
        limit_touch_group[g] = e;
      end
      touched_pairs.push_back(pair);
      if (credits > 0 || restored > 0 || (limit_valid && limit_value > cbfc_ref_model::limit[pair]))
        dry[pair] = 0;
      clipped = cbfc_ref_model::update_counter(pair, grants, credits, applied, restored, limit_valid, limit_value);
      if (clipped && pair == return_pair)
        events[EVENT_CLIP] = 1;
      if (cbfc_ref_model::counter[pair] > cbfc_ref_model::limit[pair])
        fail("counter_limit", $sformatf("model counter of pair %0d is %0d above its limit %0d", pair,
                                        cbfc_ref_model::counter[pair], cbfc_ref_model::limit[pair]));
    end
  endfunction

  // config changes in model time
  function automatic void apply_changes_done(longint e);
    int kept;

    for (int c = 0; c < changes.size(); c++) begin
      if (changes[c].at == e) begin
        if (changes[c].kind == CHANGE_HOLD)
          hold_now[changes[c].pair] = changes[c].value[0];
        else if (changes[c].kind == CHANGE_IDLE)
          model_idle_time = changes[c].value;
        else if (changes[c].kind == CHANGE_INTERVAL)
          model_interval = changes[c].value;
      end
    end
    kept = 0;
    for (int c = 0; c < changes.size(); c++)
      if (changes[c].at > e)
        changes[kept++] = changes[c];
    while (changes.size() > kept)
      void'(changes.pop_back());
  endfunction

  function automatic bit config_settled(int g, longint e);
    return !(e >= config_uncertain_from[g] && e <= config_uncertain_to[g]);
  endfunction

  // idle count that the pick at edge e sees
  function automatic int idle_count(int link, longint e);
    longint count;
    count = idle_base[link] + (e - idle_from[link]);
    return count > 255 ? 255 : int'(count);
  endfunction

  // pick candidates
  function automatic logic [LINKS-1:0] available_links(int g, longint e);
    logic [LINKS-1:0] available;
    for (int l = 0; l < LINKS; l++)
      available[l] = e - last_launch[g * LINKS + l] >= 16;
    return available;
  endfunction

  function automatic logic [GROUP_PAIRS-1:0] data_candidates(int g, longint e, logic [LINKS-1:0] available);
    return positive_ring[g][ring(e - ELIGIBLE_SOURCE)] & requested_ring[g][ring(e - REQUESTED_SOURCE)]
           & {PRIORITIES{available}};
  endfunction

  function automatic void check_pick(int g, longint e, logic [15:0] grant, logic [47:0] launched);
    logic [LINKS-1:0] available;
    logic [GROUP_PAIRS-1:0] candidates;
    logic [LINKS-1:0] links;
    logic [LINKS-1:0] pending_links;
    logic [GROUP_PAIRS-1:0] pending_vector;
    int best_priority;
    int winner;
    int grant_priority;
    bit credit_candidate;

    if (e - limit_touch_group[g] <= ELIGIBLE_SOURCE + 1)
      return;
    available = available_links(g, e);
    candidates = data_candidates(g, e, available);
    best_priority = -1;
    for (int q = PRIORITIES - 1; q >= 0 && best_priority < 0; q--)
      if (candidates[q * LINKS +: LINKS] != '0)
        best_priority = q;

    // credit cells
    credit_candidate = 0;
    if (model_idle_time != 0 && config_settled(g, e) && !hold_now[g]) begin
      pending_vector = pending_ring[g][ring(e - CREDIT_CHOICE_SOURCE)];
      pending_links = '0;
      for (int q = 0; q < PRIORITIES; q++)
        pending_links |= pending_vector[q * LINKS +: LINKS];
      for (int l = 0; l < LINKS; l++) begin
        int link;
        link = g * LINKS + l;
        if (available[l] && pending_links[l] && idle_count(link, e) >= model_idle_time)
          credit_candidate = 1;
      end
    end

    if (best_priority >= 0 || credit_candidate) begin
      if (!(grant[15] || launched[47:46] == KIND_CREDIT || launched[47:46] == KIND_RESYNC))
        fail("work_conserving", $sformatf("group %0d launched nothing at edge %0d with a candidate waiting", g, e));
      else
        pass("work_conserving");
    end
    if (credit_candidate && grant[15])
      fail("control_first", $sformatf("group %0d granted data while a credit cell was due", g));
    else if (credit_candidate)
      pass("control_first");

    if (grant[15]) begin
      grant_priority = int'(grant[10:8]);
      if (grant_priority != best_priority) begin
        fail("grant_priority", $sformatf("group %0d granted priority %0d, highest candidate %0d", g, grant_priority,
                                         best_priority));
      end
      else begin
        pass("grant_priority");
        links = candidates[grant_priority * LINKS +: LINKS];
        winner = -1;
        for (int step = 0; step < LINKS && winner < 0; step++) begin
          int l;
          l = (data_pointer[g][grant_priority] + step) % LINKS;
          if (links[l])
            winner = l;
        end
        if (winner != int'(grant[14:11]))
          fail("grant_round_robin", $sformatf("group %0d priority %0d granted link %0d, expected %0d", g,
                                              grant_priority, grant[14:11], winner));
        else
          pass("grant_round_robin");
        if (!priority_picked[g][grant_priority] && links[0] && links[LINKS-1:1] != '0)
          first_pick_tied[g][grant_priority] = 1;
      end
    end
  endfunction

  // data grant at its counter edge
  function automatic void check_grant(int g, longint e, logic [15:0] grant, int pair);
    int counter_before;
    longint pick;

    counter_before = cbfc_ref_model::counter[pair];
    pick = e - COUNTER_AFTER_PICK;
    if (!positive_ring[g][ring(pick - ELIGIBLE_SOURCE)][local_index(pair)])
      fail("grant_credit", $sformatf("grant of pair %0d with no credit at the pick (counter %0d)", pair, counter_before));
    else if (counter_before <= 0 && e - limit_touch[pair] > LIMIT_GRANT_ALLOWANCE)
      fail("grant_credit", $sformatf("grant of pair %0d with counter %0d", pair, counter_before));
    else
      pass("grant_credit");
    if (dry[pair] && e - limit_touch[pair] > LIMIT_GRANT_ALLOWANCE)
      fail("last_credit", $sformatf("pair %0d granted again after its last credit without a new one", pair));
    else
      pass("last_credit");
    expect_equal("grant_credits_left", int'(grant[7:0]), saturate_credits(counter_before - 1),
                 $sformatf("credits left of pair %0d", pair));
    if (e - limit_touch[pair] < 64 && limit_touch[pair] >= 0)
      expect_equal("r6_limit_delta", int'(grant[7:0]), saturate_credits(counter_before - 1),
                   $sformatf("credits left of pair %0d after its limit write", pair));
  endfunction

  // launch field
  function automatic void check_launch_field(int g, longint pick, logic [15:0] grant, logic [47:0] launched);
    logic [1:0] kind;
    int link;
    int pair;
    int choice;
    bit header_due;
    logic [47:0] expected;
    bit settled;

    kind = launched[47:46];
    settled = config_settled(g, pick);
    if (grant[15]) begin
      link = g * LINKS + int'(grant[14:11]);
      if (kind == KIND_CREDIT || kind == KIND_RESYNC) begin
        fail("one_cell_per_slot", "a data grant and a control cell in one launch slot");
        follow_launch_field(g, pick, launched);
        return;
      end
      pass("one_cell_per_slot");
      header_due = 0;
      choice = header_choice(link, pick);
      if (choice >= 0 && !hold_now[g])
        header_due = 1;
      if (!settled) begin
        follow_launch_field(g, pick, launched);
        return;
      end
      if (header_due && kind != KIND_HEADER) begin
        fail("header_missing", $sformatf("grant on link %0d carried no header with credits pending", link));
        return;
      end
      if (!header_due && kind != KIND_IDLE) begin
        fail(hold_now[g] ? "restart_hold_header" : "header_unexpected",
             $sformatf("grant on link %0d carried %s", link, show_field(launched)));
        follow_launch_field(g, pick, launched);
        return;
      end
      if (!header_due) begin
        pass(hold_now[g] ? "restart_hold_header" : "header_unexpected");
        return;
      end
      pass("header_missing");
      pair = link * PRIORITIES + choice;
      header_pointer[link] = choice;
      cbfc_ref_model::learn_number(pair_of(g, field_link(launched), field_priority(launched)), launched);
      take_reset_skip(g, launched);
      expected = cbfc_ref_model::launch_credit_field(pair, KIND_HEADER);
      last_snapshot_pair[g] = pair;
      last_snapshot_edge[g] = pick + SNAPSHOT_AFTER_PICK;
      if (launched !== expected)
        fail("header_field", $sformatf("header %s, expected %s", show_field(launched), show_field(expected)));
      else
        pass("header_field");
    end
    else if (kind == KIND_HEADER) begin
      fail("header_without_grant", $sformatf("header without a data grant: %s", show_field(launched)));
      follow_launch_field(g, pick, launched);
    end
    else if (kind == KIND_IDLE) begin
      pass("header_without_grant");
    end
    else if (kind == KIND_CREDIT) begin
      link = g * LINKS + field_link(launched);
      if (settled && hold_now[g])
        fail("restart_hold_header", "credit cell in restart hold");
      else if (settled)
        pass("restart_hold_header");
      if (settled && (model_idle_time == 0 || launch_idle[link] < model_idle_time))
        fail("credit_cell_idle", $sformatf("credit cell on link %0d at idle count %0d", link, launch_idle[link]));
      else
        pass("credit_cell_idle");
      choice = header_choice(link, pick);
      if (!settled || choice < 0) begin
        if (settled)
          fail("credit_cell_field", $sformatf("credit cell with no credits pending: %s", show_field(launched)));
        follow_launch_field(g, pick, launched);
        return;
      end
      pair = link * PRIORITIES + choice;
      header_pointer[link] = choice;
      cbfc_ref_model::learn_number(pair_of(g, field_link(launched), field_priority(launched)), launched);
      take_reset_skip(g, launched);
      expected = cbfc_ref_model::launch_credit_field(pair, KIND_CREDIT);
      last_snapshot_pair[g] = pair;
      last_snapshot_edge[g] = pick + SNAPSHOT_AFTER_PICK;
      if (launched !== expected)
        fail("credit_cell_field", $sformatf("credit cell %s, expected %s", show_field(launched), show_field(expected)));
      else
        pass("credit_cell_field");
    end
    else if (kind == KIND_RESYNC) begin
      link = g * LINKS + field_link(launched);
      pair = link * PRIORITIES + field_priority(launched);
      check_resync_order(g, pick, launched);
      if (!settled) begin
        follow_launch_field(g, pick, launched);
        return;
      end
      cbfc_ref_model::learn_number(pair, launched);
      take_reset_skip(g, launched);
      expected = cbfc_ref_model::launch_resync(pair, hold_now[g]);
      if (launched !== expected)
        fail("resync_field", $sformatf("resync %s, expected %s", show_field(launched), show_field(expected)));
      else
        pass("resync_field");
    end
  endfunction

  // header priority
  function automatic int header_choice(int link, longint e);
    int q;
    for (int step = 1; step <= PRIORITIES; step++) begin
      q = (header_pointer[link] + step) % PRIORITIES;
      if (pending_ring[link / LINKS][ring(e - HEADER_CHOICE_SOURCE)][q * LINKS + link % LINKS])
        return q;
    end
    return -1;
  endfunction

  // a launch picked while the reset is on its way to the picker writes its freed word, but the ports drop its
  // cell at once, so the first field of a pair after a reset may be one number further on. There are at most
  // as many such launches in a group as cycles in that wait
  function automatic void take_reset_skip(int g, logic [47:0] launched);
    int pair;
    logic [14:0] word_number;
    logic [14:0] seen;
    logic [23:0] value;

    pair = pair_of(g, field_link(launched), field_priority(launched));
    if (!reset_skip_open[pair])
      return;
    reset_skip_open[pair] = 0;
    value = field_value(launched);
    seen = field_sequence(launched) == 0 ? value[14:0] : cbfc_ref_model::previous_sequence(field_sequence(launched));
    word_number = cbfc_ref_model::freed[pair].sequence_number;
    if (seen != cbfc_ref_model::next_sequence(word_number))
      return;
    reset_skips[g]++;
    if (reset_skips[g] > PICKER_RESET_EDGE)
      fail("reset_skip", $sformatf("group %0d: %0d pairs one number on after the reset", g, reset_skips[g]));
    else
      pass("reset_skip");
    cbfc_ref_model::freed[pair].sequence_number = seen;
  endfunction

  // follow a field that the model cannot judge
  function automatic void follow_launch_field(int g, longint pick, logic [47:0] launched);
    int pair;
    word_t word;

    if (launched[47:46] == KIND_IDLE)
      return;
    pair = pair_of(g, field_link(launched), field_priority(launched));
    cbfc_ref_model::learn_number(pair, launched);
    reset_skip_open[pair] = 0;
    word = cbfc_ref_model::freed[pair];
    if (launched[47:46] == KIND_RESYNC) begin
      word.last_resync = word.cumulative;
      if (field_sequence(launched) != 0)
        word.sequence_number = field_sequence(launched);
      resync_pointer[g] = (field_priority(launched) * LINKS + field_link(launched) + 1) % (LINKS * PRIORITIES);
      last_resync[g] = pick;
    end
    else begin
      word.cumulative = word.cumulative + field_value(launched);
      word.sequence_number = field_sequence(launched);
      word.start = 1;
      cbfc_ref_model::pending[pair] = cbfc_ref_model::pending[pair] - int'(field_value(launched));
      if (cbfc_ref_model::pending[pair] < 0)
        cbfc_ref_model::pending[pair] = 0;
      header_pointer[pair / PRIORITIES] = pair % PRIORITIES;
    end
    cbfc_ref_model::freed[pair] = word;
  endfunction

  // a field that left before the reset took effect moves its pair's number, which the clear keeps
  function automatic void follow_number(int g, logic [47:0] launched);
    int pair;

    if (launched[47:46] == KIND_IDLE)
      return;
    pair = pair_of(g, field_link(launched), field_priority(launched));
    cbfc_ref_model::learn_number(pair, launched);
    reset_skip_open[pair] = 0;
    if (!(launched[47:46] == KIND_RESYNC && field_sequence(launched) == 0))
      cbfc_ref_model::freed[pair].sequence_number = field_sequence(launched);
  endfunction

  function automatic void check_resync_order(int g, longint pick, logic [47:0] launched);
    int index;
    int gap;
    int link;

    index = field_priority(launched) * LINKS + field_link(launched);
    if (index != resync_pointer[g])
      fail("resync_order", $sformatf("group %0d resync of pair %0d, expected pair %0d", g, index, resync_pointer[g]));
    else
      pass("resync_order");
    resync_pointer[g] = (index + 1) % (LINKS * PRIORITIES);
    link = g * LINKS + field_link(launched);
    if (last_resync[g] > resync_gap_from[g] && config_settled(g, pick) && model_interval > 0) begin
      gap = int'(pick - last_resync[g]);
      if (gap != RESYNC_LOOP + model_interval
          && !(gap > RESYNC_LOOP + model_interval && pick - previous_launch[link] == 16))
        fail("r2_resync_interval", $sformatf("group %0d resync %0d cycles after the last, interval %0d", g, gap,
                                             model_interval));
      else
        pass("r2_resync_interval");
    end
    last_resync[g] = pick;
  endfunction

  // axi master
  function automatic void axi_step();
    bit write_handshake;
    bit read_handshake;
    bit b_handshake;
    bit r_handshake;

    if (axi_scripted) begin
      axi_script_step();
      return;
    end
    if (!axi_rst_n) begin
      if (axi_operation != 0 && !axi_operation_done && (axi_write_wanted || axi_read_wanted)) begin
        axi_dropped = 1;
        axi_operation_done = 1;
      end
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_bready = 0;
      axi_rready = 0;
      axi_write_wanted = 0;
      axi_read_wanted = 0;
      if (cycle >= axi_reset_cycle + AXI_RESET_SETTLE) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0
            || axi_rvalid !== 1'b0)
          fail("axi_reset_idle", "AXI outputs not idle in AXI reset");
        else
          pass("axi_reset_idle");
      end
      save_axi_outputs();
      return;
    end

    write_handshake = axi_awvalid && axi_awready_seen === 1'b1;
    if (axi_awvalid && (axi_awready_seen !== axi_wready_seen))
      fail("axi_write_channels", "awready and wready differ");
    read_handshake = axi_arvalid && axi_arready_seen === 1'b1;
    b_handshake = axi_bready && axi_bvalid_seen === 1'b1;
    r_handshake = axi_rready && axi_rvalid_seen === 1'b1;

    // response stability
    if (axi_bvalid_seen === 1'b1 && !b_handshake && (axi_bvalid !== 1'b1 || axi_bresp !== axi_bresp_seen))
      fail("axi_stable", "write response changed counter_before it was taken");
    if (axi_rvalid_seen === 1'b1 && !r_handshake
        && (axi_rvalid !== 1'b1 || axi_rresp !== axi_rresp_seen || axi_rdata !== axi_rdata_seen))
      fail("axi_stable", "read response changed counter_before it was taken");
    if (b_handshake && !(axi_write_accepted && !axi_write_answered))
      fail("axi_unexpected", "write response without a write");
    else if (b_handshake || r_handshake)
      pass("axi_unexpected");
    if (r_handshake && !(axi_read_accepted && !axi_read_answered))
      fail("axi_unexpected", "read response without a read");

    if (write_handshake) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_write_accepted = 1;
      axi_write_handshake = cycle;
    end
    if (read_handshake) begin
      axi_arvalid = 0;
      axi_read_accepted = 1;
    end
    if (b_handshake && axi_write_accepted && !axi_write_answered) begin
      axi_write_answered = 1;
      axi_write_response = axi_bresp_seen;
    end
    if (r_handshake && axi_read_accepted && !axi_read_answered) begin
      axi_read_answered = 1;
      axi_read_response = axi_rresp_seen;
      axi_read_data = axi_rdata_seen;
    end

    // next operation
    if (axi_operation != 0 && !axi_operation_done && !axi_write_wanted && !axi_read_wanted) begin
      axi_write_wanted = axi_operation == 1 || axi_operation == 3;
      axi_read_wanted = axi_operation == 2 || axi_operation == 3;
      axi_write_accepted = 0;
      axi_read_accepted = 0;
      axi_write_answered = 0;
      axi_read_answered = 0;
      if (axi_write_wanted) begin
        axi_awvalid = 1;
        axi_wvalid = 1;
        axi_awaddr = axi_write_address;
        axi_wdata = axi_write_data;
        axi_wstrb = 4'hf;
      end
      if (axi_read_wanted) begin
        axi_arvalid = 1;
        axi_araddr = axi_read_address;
      end
    end
    if (axi_write_wanted && axi_write_answered && (!axi_read_wanted || axi_read_answered)
        || axi_read_wanted && axi_read_answered && !axi_write_wanted) begin
      axi_write_wanted = 0;
      axi_read_wanted = 0;
      axi_operation_done = 1;
    end
    axi_bready = !axi_hold_response && axi_write_accepted && !axi_write_answered;
    axi_rready = !axi_hold_response && axi_read_accepted && !axi_read_answered;
    if (!axi_awvalid) begin
      axi_awaddr = 16'($urandom());
      axi_wdata = $urandom();
    end
    if (!axi_arvalid)
      axi_araddr = 16'($urandom());
    save_axi_outputs();
  endfunction

  // outputs after the last edge, then the inputs for the next one; valids low once the script has run out
  function automatic void axi_script_step();
    axi_cycle_t step;

    axi_ready_seen.push_back(axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1);
    axi_response_seen.push_back(axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0);
    step = '{awvalid: 0, wvalid: 0, awaddr: 16'($urandom()), wdata: $urandom(), arvalid: 0, araddr: 16'($urandom()),
             reset_n: 1};
    if (axi_script.size() > 0)
      step = axi_script.pop_front();
    axi_awvalid = step.awvalid;
    axi_wvalid = step.wvalid;
    axi_awaddr = step.awaddr;
    axi_wdata = step.wdata;
    axi_arvalid = step.arvalid;
    axi_araddr = step.araddr;
    axi_bready = 0;
    axi_rready = 0;
    drive_axi_rst_n = step.reset_n;
    save_axi_outputs();
  endfunction

  function automatic void save_axi_outputs();
    axi_awready_seen = axi_awready;
    axi_wready_seen = axi_wready;
    axi_arready_seen = axi_arready;
    axi_bvalid_seen = axi_bvalid;
    axi_bresp_seen = axi_bresp;
    axi_rvalid_seen = axi_rvalid;
    axi_rdata_seen = axi_rdata;
    axi_rresp_seen = axi_rresp;
  endfunction

  // tests step on rising edges, so that the cycle process sees their knobs at the next falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (!ready_seen) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("ready_time", "ready never rose");
        return;
      end
    end
  endtask

  task automatic axi_start(int operation, logic [15:0] write_address, logic [31:0] write_data, logic [15:0] read_address);
    axi_write_address = write_address;
    axi_write_data = write_data;
    axi_read_address = read_address;
    axi_operation_done = 0;
    axi_dropped = 0;
    axi_operation = operation;
    @(posedge core_clk);
  endtask

  task automatic axi_wait(int limit);
    int waited;
    waited = 0;
    while (!axi_operation_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("axi_hang", $sformatf("AXI operation %0d on %h / %h did not finish", axi_operation, axi_write_address,
                                   axi_read_address));
        break;
      end
    end
    axi_operation = 0;
    @(posedge core_clk);
  endtask

  task automatic axi_run(int operation, logic [15:0] write_address, logic [31:0] write_data, logic [15:0] read_address,
                         int limit);
    int waited;
    axi_write_address = write_address;
    axi_write_data = write_data;
    axi_read_address = read_address;
    axi_operation_done = 0;
    axi_dropped = 0;
    axi_operation = operation;
    waited = 0;
    @(posedge core_clk);
    while (!axi_operation_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("axi_hang", $sformatf("AXI operation %0d on %h / %h did not finish", operation, write_address, read_address));
        break;
      end
    end
    axi_operation = 0;
    @(posedge core_clk);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data, output logic [1:0] response);
    axi_run(1, address, data, '0, 400);
    response = axi_write_response;
    if (axi_dropped)
      fail("axi_hang", $sformatf("write of %h dropped", address));
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_run(2, '0, '0, address, 400);
    data = axi_read_data;
    response = axi_read_response;
    if (axi_dropped)
      fail("axi_hang", $sformatf("read of %h dropped", address));
  endtask

  // register write, timed for the model
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    logic [1:0] expected;
    longint at;
    change_t change;

    axi_write(address, data, response);
    cbfc_ref_model::predict_write(address, data, expected);
    expect_equal("axi_write_response", response, expected, $sformatf("write response of %h", address));
    at = axi_write_handshake + CONFIG_EDGE;
    if (address == ADDRESS_CONTROL) begin
      for (int g = 0; g < GROUPS; g++) begin
        change.at = at;
        change.kind = CHANGE_HOLD;
        change.pair = g;
        change.value = int'(data[g]);
        changes.push_back(change);
        mark_uncertain(g, at);
      end
    end
    else if (address == ADDRESS_IDLE_TIME) begin
      change.at = at;
      change.kind = CHANGE_IDLE;
      change.pair = 0;
      change.value = int'(data[7:0]);
      changes.push_back(change);
      for (int g = 0; g < GROUPS; g++)
        mark_uncertain(g, at);
    end
    else if (address == ADDRESS_RESYNC_DEADLINE) begin
      deadline_change_at = axi_write_handshake + DEADLINE_EDGE;
      deadline_change_value = int'(data[15:0]);
    end
    else if (address == ADDRESS_SEQUENCE_FLAG_LOW || address == ADDRESS_SEQUENCE_FLAG_HIGH) begin
      flag_clear_at.push_back(axi_write_handshake + FLAG_CLEAR_EDGE);
      flag_clear_mask.push_back((address == ADDRESS_SEQUENCE_FLAG_LOW) ? {32'd0, data} : {data, 32'd0});
    end
    else if (address == ADDRESS_RESYNC_INTERVAL) begin
      change.at = at;
      change.kind = CHANGE_INTERVAL;
      change.pair = 0;
      change.value = int'(data[15:0]);
      changes.push_back(change);
      for (int g = 0; g < GROUPS; g++) begin
        mark_uncertain(g, at);
        resync_gap_from[g] = at;
      end
    end
  endtask

  function automatic void mark_uncertain(int g, longint at);
    if (config_uncertain_to[g] < at - CONFIG_WINDOW)
      config_uncertain_from[g] = at - CONFIG_WINDOW;
    config_uncertain_to[g] = at + CONFIG_WINDOW + 16;
  endfunction

  task automatic write_limit(int link, int priority_level, int value);
    logic [1:0] response;
    change_t change;
    int pair;

    pair = link * PRIORITIES + priority_level;
    axi_write(ADDRESS_LIMIT + 16'(4 * pair), 32'(value), response);
    expect_equal("axi_write_response", response, RESPONSE_OKAY, "limit write response");
    limit_written[pair] = value & COUNT_MAX;
    change.at = axi_write_handshake + LIMIT_EDGE;
    change.kind = CHANGE_LIMIT;
    change.pair = pair;
    change.value = value & COUNT_MAX;
    changes.push_back(change);
  endtask

  task automatic check_register(logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    logic [1:0] expected_response;

    axi_read(address, data, response);
    cbfc_ref_model::predict_read(address, 1'b1, expected, expected_response);
    if (address >= ADDRESS_LIMIT && address < ADDRESS_LIMIT + 16'h0800)
      expected = 32'(limit_written[int'(address - ADDRESS_LIMIT) / 4]);
    expect_equal("axi_read_response", response, expected_response, $sformatf("read response of %h", address));
    expect_equal("axi_read_data", data, expected, $sformatf("register %h", address));
  endtask

  task automatic check_statistics(int link, int kind);
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] address;

    address = ADDRESS_STATISTICS + 16'(8 * (link * STATISTIC_KINDS + kind));
    axi_read(address, data, response);
    expect_equal("r10_statistics", response, RESPONSE_OKAY, "statistics read response");
    expect_equal("r10_statistics", data, cbfc_ref_model::statistics[link][kind][31:0],
                 $sformatf("statistics of link %0d kind %0d", link, kind));
  endtask

  // statistics compare
  task automatic compare_statistics(int links [$], int extra);
    int quiet_kind;
    foreach (links[n]) begin
      quiet_kind = -1;
      for (int kind = 0; kind < STATISTIC_KINDS; kind++) begin
        if (cbfc_ref_model::statistics[links[n]][kind] != 0)
          check_statistics(links[n], kind);
        else if (quiet_kind < 0 || $urandom_range(1, 0) == 1)
          quiet_kind = kind;
      end
      if (quiet_kind >= 0)
        check_statistics(links[n], quiet_kind);
    end
    for (int n = 0; n < extra; n++)
      check_statistics($urandom_range(ALL_LINKS - 1, 0), $urandom_range(STATISTIC_KINDS - 1, 0));
    check_statistics_high($urandom_range(ALL_LINKS - 1, 0), STATISTIC_RESTART);
  endtask

  task automatic check_statistics_high(int link, int kind);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(ADDRESS_STATISTICS + 16'(8 * (link * STATISTIC_KINDS + kind) + 4), data, response);
    expect_equal("r10_statistics", response, RESPONSE_OKAY, "statistics read response");
    expect_equal("r10_statistics", data, cbfc_ref_model::statistics[link][kind][63:32],
                 $sformatf("upper statistics word of link %0d kind %0d", link, kind));
  endtask

  // statistics after a flush pass
  task automatic settle_statistics(int links [$], int extra);
    wait_cycles(FLUSH_WAIT);
    compare_statistics(links, extra);
    check_register(ADDRESS_SEQUENCE_FLAG_LOW);
    check_register(ADDRESS_SEQUENCE_FLAG_HIGH);
  endtask

  // every kind of the given links, zero counts included
  task automatic compare_every_kind(int links [$]);
    foreach (links[n])
      for (int kind = 0; kind < STATISTIC_KINDS - 1; kind++)
        check_statistics(links[n], kind);
  endtask

  task automatic settle_every_kind(int links [$]);
    wait_cycles(FLUSH_WAIT);
    compare_every_kind(links);
    check_register(ADDRESS_SEQUENCE_FLAG_LOW);
    check_register(ADDRESS_SEQUENCE_FLAG_HIGH);
  endtask

  task automatic start_pairs(int priorities_per_link, int limit, int link_count);
    for (int g = 0; g < GROUPS; g++) begin
      request_pairs[g].delete();
      release_pairs[g].delete();
    end
    for (int link = 0; link < ALL_LINKS; link++) begin
      if (link % LINKS >= link_count)
        continue;
      for (int n = 0; n < priorities_per_link; n++) begin
        int priority_level;
        priority_level = (link + n * 3) % PRIORITIES;
        write_limit(link, priority_level, limit);
        request_pairs[link / LINKS].push_back(link * PRIORITIES + priority_level);
      end
      for (int q = 0; q < PRIORITIES; q++)
        release_pairs[link / LINKS].push_back(link * PRIORITIES + q);
    end
  endtask

  task automatic bring_up();
    drive_core_rst_n = 0;
    drive_axi_rst_n = 0;
    wait_cycles(16);
    drive_core_rst_n = 1;
    drive_axi_rst_n = 1;
    // a netlist starts from random flops, which can show fields and grants before the reset acts: they are
    // dropped from the history and the numbers learnt from them forgotten, since nothing leaves between the
    // reset and the end of the clears
    for (int g = 0; g < GROUPS; g++)
      for (int h = 0; h < HISTORY; h++) begin
        grant_history[g][h] = '0;
        credit_out_history[g][h] = '0;
      end
    cbfc_ref_model::power_up();
    wait_ready();
    check_register(ADDRESS_ID);
    check_register(ADDRESS_CONTROL);
    write_register(ADDRESS_CONTROL, 32'h0);
    peer_restart_all();
  endtask

  // peer bring-up with restarts
  task automatic peer_restart_all();
    int saved_interval;
    for (int g = 0; g < GROUPS; g++)
      reset_peer_group(g);
    peer_on = 1;
    peer_sweep();
  endtask

  // a credit on its way to a pair with cells still requested brings another grant
  function automatic bit peer_quiet();
    if (cycle - last_grant_cycle < 64)
      return 0;
    for (int pair = 0; pair < ALL_PAIRS; pair++)
      if (peer_buffer[pair] != 0 || peer_pending[pair] != 0
          || (requested_outstanding[pair] > 0 && cbfc_ref_model::limit[pair] > 0))
        return 0;
    for (int g = 0; g < GROUPS; g++)
      if (request_inject[g].size() != 0)
        return 0;
    for (int link = 0; link < ALL_LINKS; link++)
      if (held_field[link].size() != 0)
        return 0;
    for (int g = 0; g < GROUPS; g++)
      if (control_queue[g].size() != 0 || inject_queue[g].size() != 0)
        return 0;
    return 1;
  endfunction

  // after a core reset the first resync of a pair sets its starting point, and a header that it overtook is
  // stale, so limits are written only after a round of peer resyncs
  task automatic peer_sweep();
    int saved_interval;
    saved_interval = peer_resync_interval;
    peer_resync_interval = 1;
    for (int g = 0; g < GROUPS; g++)
      peer_resync_due[g] = cycle;
    wait_cycles(LINKS * PRIORITIES + 16);
    peer_resync_interval = saved_interval;
  endtask

  // drain and conservation
  task automatic drain();
    int saved_interval;
    int waited;
    traffic_on = 0;
    releases_on = 0;
    peer_loss_permille = 0;
    peer_repeat_permille = 0;
    waited = 0;
    while (!peer_quiet() && waited < 4000) begin
      wait_cycles(16);
      waited += 16;
    end
    if (!peer_quiet())
      fail("credits_conserved", "the peer still holds cells or credits after the drain");
    peer_sweep();
    wait_cycles(MODEL_LAG + 64);
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      if (cbfc_ref_model::pending[pair] != 0)
        fail("drain_pending", $sformatf("pair %0d keeps %0d credits pending", pair, cbfc_ref_model::pending[pair]));
      if (cbfc_ref_model::counter[pair] + credits_lost[pair] != cbfc_ref_model::limit[pair])
        fail("credits_conserved", $sformatf("pair %0d has %0d credits of its limit %0d after the drain", pair,
                                            cbfc_ref_model::counter[pair], cbfc_ref_model::limit[pair]));
    end
    pass("drain_pending");
    pass("credits_conserved");
  endtask

  // directed fields
  function automatic void inject(int g, logic [47:0] field, int delay);
    inject_queue[g].push_back(field);
    inject_at[g].push_back(cycle + delay);
  endfunction

  // field from freed credits
  function automatic logic [47:0] peer_header_of(int pair, int value, logic [1:0] kind);
    int kept;
    logic [47:0] field;
    if (value > peer_pending[pair])
      value = peer_pending[pair];
    kept = peer_pending[pair] - value;
    peer_pending[pair] = value;
    field = peer_header(pair, kind);
    peer_pending[pair] = kept;
    return field;
  endfunction

  // credits never freed
  function automatic logic [47:0] peer_extra_credits(int pair, int value, logic [1:0] kind);
    int kept;
    logic [47:0] field;
    kept = peer_pending[pair];
    peer_pending[pair] = value;
    field = peer_header(pair, kind);
    peer_pending[pair] = kept;
    return field;
  endfunction

  task automatic wait_injected(int g);
    int waited;
    waited = 0;
    while (inject_queue[g].size() > 0 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(MODEL_LAG + 8);
  endtask

  task automatic request(int pair, int count);
    request_inject[pair / (LINKS * PRIORITIES)].push_back({1'b1, 4'((pair / PRIORITIES) % LINKS), 3'(pair % PRIORITIES),
                                                           16'(count)});
    requested_outstanding[pair] += count;
  endtask

  task automatic release_credits(int pair, int count);
    release_inject[pair / (LINKS * PRIORITIES)].push_back({1'b1, 4'((pair / PRIORITIES) % LINKS), 3'(pair % PRIORITIES),
                                                           8'(count)});
    released_total[pair] += count;
  endtask

  function automatic int active_links(int link_count, output int links [$]);
    links.delete();
    for (int link = 0; link < ALL_LINKS; link++)
      if (link % LINKS < link_count)
        links.push_back(link);
    return links.size();
  endfunction

  // restart procedure
  task automatic restart_procedure(int repeats_wanted);
    bit done;
    int waited;
    write_register(ADDRESS_RESYNC_INTERVAL, 32'd1);
    waited = 0;
    done = 0;
    while (!done && waited < 6000) begin
      wait_cycles(32);
      waited += 32;
      done = 1;
      for (int pair = 0; pair < ALL_PAIRS; pair++)
        if (restarts_seen[pair] < 1 || (pair % PRIORITIES == 0 && (pair / PRIORITIES) % LINKS < 2 && restarts_seen[pair] < repeats_wanted))
          done = 0;
    end
    if (!done)
      fail("restart_hold", "not every pair sent its restart in restart hold");
    else
      pass("restart_hold");
    write_register(ADDRESS_CONTROL, 32'h0);
    write_register(ADDRESS_RESYNC_INTERVAL, 32'd64);
  endtask

  task automatic test_workload();
    int links [$];
    note("limits");
    start_pairs(2, 24, LINKS);
    note("traffic");
    request_target = 8;
    release_permille = 900;
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(600);
    window_open = 1;
    window_start = cycle;
    wait_cycles(2400);
    window_open = 0;
    window_end = cycle;
    $display("FIGURE gcells_per_s %0.4f", real'(window_launches) / (real'(window_end - window_start) * period_ns));
    $display("FIGURE gcells_data_per_s %0.4f", real'(window_data) / (real'(window_end - window_start) * period_ns));
    if (window_launches < 4 * (window_end - window_start))
      fail("r2_throughput", $sformatf("%0d launches in %0d cycles", window_launches, window_end - window_start));
    else
      pass("r2_throughput");
    note("drain");
    drain();
    note("statistics");
    links = '{0, 17, 34, 51};
    settle_statistics(links, 2);
  endtask

  // core reset
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    int links [$];
    int cut_link;
    longint cut_count;

    start_pairs(2, 16, 4);
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(600);
    write_register(ADDRESS_IDLE_TIME, 32'd40);

    // response held across the reset; inputs during the clear must be ignored
    note("read held across the core reset");
    junk_in_clear = 1;
    axi_hold_response = 1;
    axi_start(2, '0, '0, ADDRESS_IDLE_TIME);
    while (axi_rvalid_seen !== 1'b1)
      wait_cycles(1);
    drive_core_rst_n = 0;
    wait_cycles(24);
    drive_core_rst_n = 1;
    wait_cycles(8);
    axi_hold_response = 0;
    axi_wait(200);
    expect_equal("case6_held_response", axi_read_response, RESPONSE_OKAY, "held read response");
    expect_equal("case6_held_response", axi_read_data, 32'd40, "held read data");

    // first access after ready
    first_cycle_probe = 1;
    for (int g = 0; g < GROUPS; g++)
      request_pairs[g].delete();
    inject(0, make_field(KIND_CREDIT, 1, 2, 24'd3, 15'd1), 0);
    for (int g = 1; g < GROUPS; g++)
      inject(g, make_field(KIND_CREDIT, 1, 2, 24'd3, 15'd1), 0);
    axi_start(2, '0, '0, ADDRESS_CONTROL);
    wait_ready();
    axi_wait(600);
    expect_equal("r7_first_cycle", axi_read_response, RESPONSE_OKAY, "first read after the reset");
    expect_equal("r7_first_cycle", axi_read_data, 32'hf, "CONTROL after the reset");
    check_register(ADDRESS_IDLE_TIME);
    check_register(ADDRESS_RESYNC_INTERVAL);
    check_register(ADDRESS_RESYNC_DEADLINE);
    check_register(ADDRESS_LIMIT + 16'(4 * 8));

    // returns clipped at the zero limit
    while (!peer_quiet())
      wait_cycles(16);
    wait_cycles(MODEL_LAG);
    begin
      longint clips;
      clips = 0;
      for (int link = 0; link < ALL_LINKS; link++)
        clips += cbfc_ref_model::statistics[link][EVENT_CLIP];
      if (clips == 0)
        fail("case5_clipped_returns", "no return was clipped at the zero limit after the reset");
      else
        pass("case5_clipped_returns");
      note($sformatf("%0d returns clipped at the zero limit", clips));
    end
    begin
      int links [$];
      void'(active_links(4, links));
      settle_statistics(links, 0);
    end

    // read cut by a reset
    note("read accepted just before a core reset");
    begin
      int busiest;
      busiest = 0;
      for (int link = 0; link < ALL_LINKS; link++)
        if (cbfc_ref_model::statistics[link][EVENT_CLIP] > cbfc_ref_model::statistics[busiest][EVENT_CLIP])
          busiest = link;
      cut_link = busiest;
    end
    cut_count = cbfc_ref_model::statistics[cut_link][EVENT_CLIP];
    axi_start(2, '0, '0, ADDRESS_STATISTICS + 16'(8 * (cut_link * STATISTIC_KINDS + EVENT_CLIP)));
    while (!axi_read_accepted)
      wait_cycles(1);
    drive_core_rst_n = 0;
    wait_cycles(20);
    drive_core_rst_n = 1;
    axi_wait(600);
    if (axi_read_response == RESPONSE_SLVERR && axi_read_data == 0)
      pass("case6_slverr");
    else if (axi_read_response == RESPONSE_OKAY && axi_read_data == cut_count && cut_count != 0)
      pass("case6_slverr");
    else
      fail("case6_slverr", $sformatf("response %0d with data %0d to a read cut by a core reset", axi_read_response,
                                     axi_read_data));
    note($sformatf("the cut read ended with response %0d", axi_read_response));
    wait_ready();

    // bring-up after the reset
    note("restart procedure");
    restart_procedure(1);
    traffic_on = 0;
    while (!peer_quiet())
      wait_cycles(16);
    peer_sweep();

    // field lost at the zero limit
    note("field lost at the zero limit");
    begin
      int x;
      logic [47:0] lost;
      int clips_before;
      x = pair_of(0, 1, 1);
      clips_before = int'(cbfc_ref_model::statistics[1][EVENT_CLIP]);
      lost = peer_extra_credits(x, 1, KIND_CREDIT);
      inject(0, peer_resync(x), 0);
      wait_injected(0);
      expect_equal("case_drain_resync", cbfc_ref_model::statistics[1][EVENT_CLIP], clips_before + 1,
                   "clip of a resync at the zero limit");
      expect_equal("case_drain_resync", cbfc_ref_model::returned[x].cumulative, peer_cumulative[x],
                   "returned count after the clipped resync");
    end
    note("limits after the drain");
    start_pairs(2, 16, 4);
    traffic_on = 1;
    wait_cycles(800);
    drain();
    void'(active_links(4, links));
    settle_statistics(links, 2);
  endtask

  // register rules
  task automatic check_register_rules();
    logic [1:0] response;
    logic [31:0] data;
    check_register(16'h0018);
    check_register(16'h3000);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_ID + 16'd2);
    write_register(ADDRESS_ID, 32'h1234_5678);
    write_register(ADDRESS_STATUS, 32'h0);
    write_register(ADDRESS_STATISTICS + 16'd8, 32'h1);
    write_register(16'h001c, 32'h1);
    check_register(ADDRESS_ID);
    write_register(ADDRESS_IDLE_TIME, 32'hffff_ff28);
    check_register(ADDRESS_IDLE_TIME);
    axi_run(3, ADDRESS_RESYNC_DEADLINE, 32'h0001_0120, ADDRESS_RESYNC_DEADLINE, 400);
    expect_equal("axi_write_first", axi_read_data, 32'h0000_0120, "read of a register written in the same transfer pair");
    expect_equal("axi_write_first", axi_write_response, RESPONSE_OKAY, "write response of the pair");
    cbfc_ref_model::resync_deadline = 16'h0120;
    deadline_change_at = axi_write_handshake + DEADLINE_EDGE;
    deadline_change_value = 32'h0120;
    check_register(ADDRESS_RESYNC_DEADLINE);
  endtask

  // axi reset
  task automatic test_axi_reset();
    int links [$];

    start_pairs(2, 16, 4);
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(400);
    check_register_rules();
    write_register(ADDRESS_IDLE_TIME, 32'd40);
    write_register(ADDRESS_RESYNC_DEADLINE, 32'd300);

    // responses dropped by the reset
    note("AXI reset with responses outstanding");
    axi_hold_response = 1;
    axi_start(3, ADDRESS_IDLE_TIME, 32'd44, ADDRESS_LIMIT + 16'(4 * 9));
    while (axi_rvalid_seen !== 1'b1 || axi_bvalid_seen !== 1'b1)
      wait_cycles(1);
    cbfc_ref_model::idle_time = 8'd44;
    drive_axi_rst_n = 0;
    wait_cycles(24);
    axi_wait(100);
    if (!axi_dropped)
      fail("axi_reset_drop", "the outstanding transfer was not dropped");
    else
      pass("axi_reset_drop");
    axi_hold_response = 0;
    drive_axi_rst_n = 1;
    check_register(ADDRESS_IDLE_TIME);
    check_register(ADDRESS_RESYNC_DEADLINE);
    check_register(ADDRESS_LIMIT + 16'(4 * 9));
    check_register(ADDRESS_CONTROL);
    check_register(ADDRESS_ID);
    wait_cycles(400);

    // read accepted, then reset
    axi_start(2, '0, '0, ADDRESS_STATISTICS + 16'(8 * 13));
    while (!axi_read_accepted)
      wait_cycles(1);
    drive_axi_rst_n = 0;
    wait_cycles(16);
    axi_wait(100);
    drive_axi_rst_n = 1;
    check_register(ADDRESS_LIMIT + 16'(4 * 9));
    drain();
    void'(active_links(4, links));
    settle_statistics(links, 2);
  endtask

  // lost fields
  task automatic test_loss();
    int links [$];
    start_pairs(2, 16, 8);
    peer_resync_interval = 4;
    traffic_on = 1;
    releases_on = 1;
    peer_loss_permille = 40;
    wait_cycles(3000);
    peer_loss_permille = 0;
    note($sformatf("%0d fields lost", peer_lost));
    drain();
    void'(active_links(8, links));
    settle_statistics(links, 2);
  endtask

  // each sequence bit rises alone in a gap, and the values add up to every value bit, on one pair of each group
  task automatic field_bit_walk();
    int pair;
    logic [14:0] sequence_number;
    logic [23:0] value;
    logic [23:0] total;

    note("field bit walk");
    peer_resyncs_on = 0;
    wait_cycles(64);
    for (int g = 0; g < GROUPS; g++) begin
      pair = pair_of(g, 15, 1);
      // the walk starts from number 0
      peer_sequence[pair] = 15'd0;
      inject(g, peer_restart_now(pair), 0);
      total = '0;
      for (int k = 0; k < SEQUENCE_WIDTH; k++) begin
        sequence_number = (k < SEQUENCE_WIDTH - 1) ? 15'((1 << (k + 1)) - 1) : 15'(1 << k);
        value = 24'(1 << k);
        if (k + SEQUENCE_WIDTH < VALUE_WIDTH)
          value = value | 24'(1 << (k + SEQUENCE_WIDTH));
        total = total + value;
        inject(g, make_field(KIND_HEADER, 15, 1, value, sequence_number), k + 1);
      end
      peer_cumulative[pair] = peer_cumulative[pair] + total;
      peer_sequence[pair] = 15'(1 << (SEQUENCE_WIDTH - 1)) + 15'd1;
      inject(g, make_field(KIND_RESYNC, 15, 1, peer_cumulative[pair], peer_sequence[pair]), SEQUENCE_WIDTH + 1);
    end
    for (int g = 0; g < GROUPS; g++)
      wait_injected(g);
    for (int g = 0; g < GROUPS; g++) begin
      pair = pair_of(g, 15, 1);
      expect_equal("field_bit_walk", cbfc_ref_model::returned[pair].cumulative, peer_cumulative[pair],
                   $sformatf("returned count of group %0d after the walk", g));
      expect_equal("field_bit_walk", cbfc_ref_model::returned[pair].sequence_number, peer_sequence[pair],
                   $sformatf("sequence of group %0d after the walk", g));
    end
    peer_resyncs_on = 1;
  endtask

  // stale fields and sequence flags
  task automatic test_stale();
    int links [$];
    int pair;
    logic [47:0] field;

    start_pairs(2, 16, 6);
    peer_resync_interval = 8;
    traffic_on = 1;
    releases_on = 1;
    peer_repeat_permille = 40;
    wait_cycles(1500);

    // old and far-ahead fields
    for (int g = 0; g < GROUPS; g++) begin
      pair = pair_of(g, 2, 2);
      inject(g, make_field(KIND_HEADER, 2, 2, 24'd7, peer_sequence[pair] - 15'd1000), 0);
      inject(g, make_field(KIND_HEADER, 2, 2, 24'd7, peer_sequence[pair] + 15'd16384), 1);
      inject(g, make_field(KIND_RESYNC, 2, 2, peer_cumulative[pair], peer_sequence[pair]), 2);
    end
    wait_cycles(400);
    peer_repeat_permille = 0;
    field_bit_walk();

    // sequence flags
    note("sequence flags");
    pair = pair_of(1, 5, 3);
    inject(1, peer_resync(pair), 0);
    peer_group_on[2] = 0;
    write_register(ADDRESS_SEQUENCE_FLAG_HIGH, 32'h0000_0200);
    wait_cycles(MODEL_LAG);
    for (int n = 0; n < 2; n++) begin
      int restarted;
      restarted = pair_of(2, 9, n == 0 ? 5 : 2);
      inject(2, peer_restart_now(restarted), n);
    end
    wait_injected(2);
    begin
      logic [31:0] data;
      logic [1:0] response;
      axi_read(ADDRESS_SEQUENCE_FLAG_HIGH, data, response);
      expect_equal("sequence_restart_turn", data[9], 1, "flag of link 41, whose second restart was out of turn");
    end
    peer_group_on[2] = 1;
    write_register(ADDRESS_RESYNC_DEADLINE, 32'd2);
    wait_cycles(300);

    // windows of 16 cycles against one resync per link every 16 cycles, so some arrivals meet the window's end
    write_register(ADDRESS_RESYNC_DEADLINE, 32'd1);
    peer_resync_interval = 1;
    wait_cycles(300);
    peer_resync_interval = 8;
    write_register(ADDRESS_RESYNC_DEADLINE, 32'd0);

    // no resync arrives while flags are read, since the model sees them MODEL_LAG cycles late
    peer_resyncs_on = 0;
    wait_cycles(MODEL_LAG + 16);
    check_register(ADDRESS_SEQUENCE_FLAG_LOW);
    check_register(ADDRESS_SEQUENCE_FLAG_HIGH);
    write_register(ADDRESS_SEQUENCE_FLAG_LOW, 32'h0000_ffff);
    write_register(ADDRESS_SEQUENCE_FLAG_HIGH, 32'hffff_0000);
    wait_cycles(MODEL_LAG);
    check_register(ADDRESS_SEQUENCE_FLAG_LOW);
    check_register(ADDRESS_SEQUENCE_FLAG_HIGH);
    peer_resyncs_on = 1;
    write_register(ADDRESS_RESYNC_DEADLINE, 32'd256);
    note($sformatf("%0d deadline misses", deadline_misses));
    drain();
    void'(active_links(6, links));
    links.push_back(21);
    links.push_back(2 * LINKS + 9);
    settle_statistics(links, 2);
    links.delete();
    for (int g = 0; g < GROUPS; g++)
      links.push_back(g * LINKS + 15);
    compare_every_kind(links);
  endtask

  // limits and large requests
  task automatic test_limits();
    int links [$];
    int pair;
    int value;
    logic [31:0] data;
    logic [1:0] response;

    start_pairs(3, 12, 4);
    traffic_on = 1;
    releases_on = 1;
    peer_loss_permille = 10;
    peer_resync_interval = 8;

    // requests above 2^W, a starved low priority
    write_limit(4, 1, 8);
    write_limit(5, 0, 8);
    write_limit(5, 7, 8);
    write_limit(6, 2, 8);
    request(4 * PRIORITIES + 1, 16384);
    request(5 * PRIORITIES + 0, 20000);
    request(6 * PRIORITIES + 2, 65535);
    for (int n = 0; n < 40; n++)
      request(5 * PRIORITIES + 7, 2);
    wait_cycles(600);

    // limit writes in traffic
    note("limit writes in traffic");
    for (int n = 0; n < 24; n++) begin
      int g;
      g = $urandom_range(GROUPS - 1, 0);
      pair = request_pairs[g][$urandom_range(request_pairs[g].size() - 1, 0)];
      case (n % 4)
        0: value = 20;
        1: value = 2;
        2: value = 0;
        default: value = 12;
      endcase
      write_limit(pair / PRIORITIES, pair % PRIORITIES, value);
      wait_cycles($urandom_range(60, 10));
    end

    // restore, clip and error against a new limit
    note("restore, clip and error against a new limit");
    pair = pair_of(0, 7, 3);
    peer_group_on[0] = 0;
    write_limit(7, 3, 6);
    request(pair, 3);
    wait_cycles(200);
    begin
      logic [47:0] lost;
      int errors_before;
      int clips_before;
      int restores_before;
      restores_before = int'(cbfc_ref_model::statistics[7][EVENT_RESTORE]);
      clips_before = int'(cbfc_ref_model::statistics[7][EVENT_CLIP]);
      errors_before = int'(cbfc_ref_model::statistics[7][EVENT_ERROR]);
      inject(0, peer_header_of(pair, 1, KIND_CREDIT), 0);
      lost = peer_header_of(pair, 1, KIND_HEADER);
      wait_cycles(40);
      write_limit(7, 3, 4);
      wait_cycles(20);
      inject(0, peer_resync(pair), 0);
      wait_cycles(20);
      inject(0, peer_extra_credits(pair, 5, KIND_CREDIT), 0);
      wait_cycles(20);
      peer_cumulative[pair] = peer_cumulative[pair] + 24'd7;
      inject(0, peer_resync(pair), 0);
      wait_cycles(20);
      inject(0, make_field(KIND_RESYNC, 7, 3, peer_cumulative[pair] - 24'd3, next_sequence(peer_sequence[pair])), 0);
      peer_sequence[pair] = next_sequence(peer_sequence[pair]);
      inject(0, peer_resync(pair), 10);
      wait_injected(0);
      expect_equal("case2_partition_limit", cbfc_ref_model::statistics[7][EVENT_RESTORE], restores_before + 1,
                   "restores against the new limit");
      expect_equal("case2_partition_limit", cbfc_ref_model::statistics[7][EVENT_CLIP], clips_before + 2,
                   "clips against the new limit");
      expect_equal("case2_partition_limit", cbfc_ref_model::statistics[7][EVENT_ERROR], errors_before + 1,
                   "errors against the new limit");
      request(pair, 4);
      peer_group_on[0] = 1;
    end

    // limit width, and credits left saturated while the pair holds thousands
    write_limit(2, 2, 32'hffff_ffff);
    check_register(ADDRESS_LIMIT + 16'(4 * (2 * PRIORITIES + 2)));
    request(2 * PRIORITIES + 2, 4);
    wait_cycles(80);
    write_limit(2, 2, 12);

    // clips
    note("clips");
    for (int g = 0; g < GROUPS; g++) begin
      pair = request_pairs[g][0];
      inject(g, peer_extra_credits(pair, 30, KIND_CREDIT), 0);
    end
    wait_cycles(300);
    for (int g = 0; g < GROUPS; g++)
      foreach (request_pairs[g][n])
        write_limit(request_pairs[g][n] / PRIORITIES, request_pairs[g][n] % PRIORITIES, 12);
    write_limit(4, 1, 0);
    write_limit(5, 0, 0);
    write_limit(5, 7, 0);
    write_limit(6, 2, 0);
    peer_loss_permille = 0;
    if (granted_total[4 * PRIORITIES + 1] < 20 || granted_total[5 * PRIORITIES + 0] < 5 || granted_total[6 * PRIORITIES + 2] < 20)
      fail("r4_large_request", $sformatf("grants of the large requests %0d %0d %0d", granted_total[4 * PRIORITIES + 1],
                                         granted_total[5 * PRIORITIES + 0], granted_total[6 * PRIORITIES + 2]));
    else
      pass("r4_large_request");
    drain();
    check_register(ADDRESS_LIMIT + 16'(4 * (5 * PRIORITIES + 0)));
    last_credit_neighbours();
    drain();
    void'(active_links(7, links));
    settle_statistics(links, 2);
  endtask

  // a grant that takes the last credit of (l, q) must leave (l + 8, q) alone; links 8 to 15 are granted every
  // 16 cycles and links 0 to 7 get a credit every 19, so the two meet at every distance (at 17 the round robin
  // locks them one cycle apart); group 0 keeps clear of the large requests still outstanding
  task automatic last_credit_neighbours();
    int q;
    int neighbour_priority [2][GROUPS] = '{'{3, 5, 6, 7}, '{4, 0, 1, 2}};

    note("last credits beside busy links");
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = 0;
    for (int round = 0; round < 2; round++) begin
      for (int g = 0; g < GROUPS; g++) begin
        q = neighbour_priority[round][g];
        for (int l = 0; l < LINKS / 2; l++) begin
          write_limit(g * LINKS + l, q, 1);
          write_limit(g * LINKS + l + LINKS / 2, q, 40);
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        q = neighbour_priority[round][g];
        for (int l = 0; l < LINKS / 2; l++) begin
          request(pair_of(g, l, q), 32);
          request(pair_of(g, l + LINKS / 2, q), 40);
        end
      end
      for (int n = 0; n < 32; n++) begin
        for (int g = 0; g < GROUPS; g++) begin
          q = neighbour_priority[round][g];
          for (int l = 0; l < LINKS / 2; l++)
            inject(g, peer_extra_credits(pair_of(g, l, q), 1, KIND_CREDIT), 2 * l);
        end
        wait_cycles(19);
      end
      wait_cycles(100);
    end
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = 1;
  endtask

  // a restore and a newer return of one pair on consecutive edges, in every group
  // the counter steps from 2 to 3 and then 4, so that both sums written at once (3 or 4 is 7) would show in the
  // credits of the next grants
  task automatic restore_meets_return();
    int pair [GROUPS];
    bit peer_was_on [GROUPS];
    logic [47:0] lost;

    note("restore meeting a return");
    for (int g = 0; g < GROUPS; g++) begin
      peer_was_on[g] = peer_group_on[g];
      peer_group_on[g] = 0;
      pair[g] = pair_of(g, 14, 5);
      write_limit(g * LINKS + 14, 5, 8);
      request(pair[g], 6);
    end
    wait_cycles(200);
    for (int g = 0; g < GROUPS; g++) begin
      lost = peer_header_of(pair[g], 1, KIND_HEADER);
      inject(g, peer_resync(pair[g]), 0);
      inject(g, peer_header_of(pair[g], 1, KIND_HEADER), 1);
    end
    for (int g = 0; g < GROUPS; g++)
      wait_injected(g);
    for (int g = 0; g < GROUPS; g++) begin
      expect_equal("case_restore_meets_return", cbfc_ref_model::counter[pair[g]], 4,
                   $sformatf("counter of group %0d after a restore and a return", g));
      request(pair[g], 4);
    end
    wait_cycles(100);
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = peer_was_on[g];
  endtask

  // field order
  task automatic test_order();
    int links [$];
    int a;
    int b;
    int c;
    logic [47:0] header;
    logic [47:0] other;
    logic [47:0] resync;
    int g;

    start_pairs(2, 16, 4);
    traffic_on = 1;
    releases_on = 1;
    g = 3;
    peer_group_on[g] = 0;
    a = pair_of(g, 9, 2);
    b = pair_of(g, 9, 6);
    c = pair_of(g, 9, 4);
    write_limit(g * LINKS + 9, 2, 20);
    write_limit(g * LINKS + 9, 6, 20);
    write_limit(g * LINKS + 9, 4, 20);
    request(a, 12);
    request(b, 12);
    request(c, 12);
    wait_cycles(400);

    // held header overtaken
    note("held header overtaken");
    header = peer_header_of(a, 3, KIND_HEADER);
    inject(g, peer_resync(b), 0);
    inject(g, peer_header_of(c, 2, KIND_CREDIT), 1);
    inject(g, header, 30);
    wait_injected(g);
    expect_equal("r1_held_header", cbfc_ref_model::returned[a].cumulative, peer_cumulative[a], "returned count of the held pair");
    expect_equal("r1_held_header", cbfc_ref_model::returned[a].sequence_number, peer_sequence[a], "sequence of the held pair");

    // back-to-back fields
    note("back-to-back fields");
    for (int distance = 1; distance <= 3; distance++) begin
      header = peer_header_of(a, 1, KIND_HEADER);
      inject(g, header, 0);
      inject(g, peer_resync(a), distance);
      other = peer_header_of(b, 1, KIND_HEADER);
      inject(g, other, distance + 4);
      inject(g, peer_header_of(b, 1, KIND_CREDIT), 2 * distance + 4);
      inject(g, peer_resync(b), 3 * distance + 4);
      wait_injected(g);
      expect_equal("r3_forwarding", cbfc_ref_model::returned[a].cumulative, peer_cumulative[a], "returned count after a return and a resync");
      expect_equal("r3_forwarding", cbfc_ref_model::returned[b].cumulative, peer_cumulative[b], "returned count after two returns and a resync");
    end
    request(a, 4);
    request(b, 4);

    // resync ahead of its own header
    note("resync racing a header");
    header = peer_header_of(c, 2, KIND_HEADER);
    resync = peer_resync(c);
    inject(g, resync, 0);
    inject(g, header, 1);
    wait_injected(g);
    expect_equal("r8_resync_race", cbfc_ref_model::returned[c].cumulative, peer_cumulative[c], "returned count after the race");
    request(c, 4);

    restore_meets_return();

    // fields two cycles after a restart
    note("fields two cycles after a restart");
    begin
      int d;
      int restarts_before;
      d = pair_of(g, 10, 1);
      restarts_before = int'(cbfc_ref_model::statistics[g * LINKS + 10][EVENT_RESTART]);
      inject(g, peer_restart_now(d), 0);
      inject(g, peer_header_of(d, 1, KIND_HEADER), 2);
      wait_injected(g);
      expect_equal("case_forward_distance_2", cbfc_ref_model::returned[d].cumulative, peer_cumulative[d],
                   "returned count after a restart and a header two cycles later");
      expect_equal("case_forward_distance_2", cbfc_ref_model::statistics[g * LINKS + 10][EVENT_RESTART],
                   restarts_before + 1, "restarts taken");
      d = pair_of(g, 13, 1);
      inject(g, peer_restart_now(d), 0);
      inject(g, peer_resync(d), 2);
      wait_injected(g);
      expect_equal("case_forward_distance_2", cbfc_ref_model::returned[d].cumulative, peer_cumulative[d],
                   "returned count after a restart and a resync two cycles later");
    end

    // two resyncs back to back
    note("two resyncs back to back");
    begin
      int r;
      logic [47:0] lost;
      int clips_before;
      r = pair_of(g, 11, 0);
      write_limit(g * LINKS + 11, 0, 1);
      request(r, 1);
      wait_cycles(120);
      clips_before = int'(cbfc_ref_model::statistics[g * LINKS + 11][EVENT_CLIP]);
      lost = peer_header_of(r, 1, KIND_HEADER);
      inject(g, peer_resync(r), 0);
      peer_cumulative[r] = peer_cumulative[r] + 24'd1;
      inject(g, peer_resync(r), 1);
      wait_injected(g);
      expect_equal("case_restore_room", cbfc_ref_model::counter[r], 1, "counter after two restores with room for one");
      expect_equal("case_restore_room", cbfc_ref_model::statistics[g * LINKS + 11][EVENT_CLIP], clips_before + 1,
                   "clips of the second resync");
      request(r, 1);
    end

    // sequence wrap
    note("sequence wrap");
    begin
      int w;
      int gaps_before;
      w = pair_of(g, 12, 6);
      gaps_before = int'(cbfc_ref_model::statistics[g * LINKS + 12][EVENT_GAP]);
      inject(g, make_field(KIND_HEADER, 12, 6, 24'd0, 15'd16000), 0);
      inject(g, make_field(KIND_HEADER, 12, 6, 24'd0, 15'd32000), 1);
      inject(g, make_field(KIND_HEADER, 12, 6, 24'd0, 15'd32766), 2);
      inject(g, make_field(KIND_RESYNC, 12, 6, peer_cumulative[w], 15'd32767), 3);
      inject(g, make_field(KIND_HEADER, 12, 6, 24'd0, 15'd1), 4);
      inject(g, make_field(KIND_HEADER, 12, 6, 24'd0, 15'd3), 5);
      peer_sequence[w] = 15'd3;
      wait_injected(g);
      expect_equal("case_sequence_wrap", cbfc_ref_model::statistics[g * LINKS + 12][EVENT_GAP], gaps_before + 4,
                   "gaps over the wrap");
      expect_equal("case_sequence_wrap", cbfc_ref_model::returned[w].sequence_number, 3, "sequence after the wrap");
    end

    // resync behind the word
    resync = make_field(KIND_RESYNC, 9, 4, peer_cumulative[c] - 24'd2, next_sequence(peer_sequence[c]));
    peer_sequence[c] = next_sequence(peer_sequence[c]);
    inject(g, resync, 0);
    inject(g, peer_resync(c), 8);
    wait_injected(g);
    wait_cycles(200);
    peer_group_on[g] = 1;
    drain();
    void'(active_links(4, links));
    links.push_back(g * LINKS + 9);
    links.push_back(g * LINKS + 10);
    links.push_back(g * LINKS + 11);
    links.push_back(g * LINKS + 12);
    links.push_back(g * LINKS + 13);
    settle_statistics(links, 2);
  endtask

  // restarts
  task automatic test_restart();
    int links [$];
    int pair;
    int q;

    start_pairs(2, 16, 4);
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(600);

    // peer reset of group 1
    note("peer restart");
    for (pair = pair_of(1, 0, 0); pair < pair_of(2, 0, 0); pair++) begin
      credits_lost[pair] = peer_buffer[pair] + peer_pending[pair];
    end
    for (int link = LINKS; link < 2 * LINKS; link++)
      foreach (held_field[link][n])
        credits_lost[link * PRIORITIES + field_priority(held_field[link][n])] += int'(field_value(held_field[link][n]));
    reset_peer_group(1);
    peer_sweep();
    wait_cycles(400);
    for (int link = LINKS; link < 2 * LINKS; link++)
      if (cbfc_ref_model::statistics[link][EVENT_RESTART] < 2 * PRIORITIES)
        fail("r9_restart", $sformatf("link %0d took %0d restarts", link, cbfc_ref_model::statistics[link][EVENT_RESTART]));
      else
        pass("r9_restart");
    drain();
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(300);

    // core reset and restart hold
    note("core reset with restart hold");
    drive_core_rst_n = 0;
    wait_cycles(16);
    for (int g = 0; g < GROUPS; g++)
      request_pairs[g].delete();
    drive_core_rst_n = 1;
    for (pair = 0; pair < ALL_PAIRS; pair++)
      credits_lost[pair] = 0;

    // starting point
    q = pair_of(2, 12, 5);
    inject(2, make_field(KIND_HEADER, 12, 5, peer_cumulative[q] + 24'd5, 15'd100), 0);
    inject(2, make_field(KIND_HEADER, 12, 5, 24'd3, 15'd50), 1);
    inject(2, make_field(KIND_RESYNC, 12, 5, peer_cumulative[q], 15'd101), 2);
    inject(2, make_field(KIND_HEADER, 12, 5, 24'd0, 15'd101), 3);
    inject(2, make_field(KIND_HEADER, 12, 5, 24'd0, 15'd102), 4);
    peer_sequence[q] = 15'd102;
    wait_ready();
    for (int n = 0; n < 70; n++)
      release_credits(pair_of(0, 3, 3), 255);
    wait_injected(2);
    expect_equal("case4_starting_point", cbfc_ref_model::returned[q].sequence_number, 102, "sequence after the starting point");
    expect_equal("case4_starting_point", cbfc_ref_model::statistics[2 * LINKS + 12][EVENT_STALE], 1, "stale fields of the pair");
    expect_equal("case4_starting_point", cbfc_ref_model::statistics[2 * LINKS + 12][EVENT_ERROR], 0, "errors of the pair");

    restart_procedure(2);
    traffic_on = 0;
    while (!peer_quiet())
      wait_cycles(16);
    peer_sweep();
    start_pairs(2, 16, 4);
    traffic_on = 1;
    wait_cycles(600);
    drain();
    void'(active_links(4, links));
    links.push_back(2 * LINKS + 12);
    settle_statistics(links, 2);
    compare_every_kind('{2 * LINKS + 12});
  endtask

  // core reset of the peer alone: its pending credits are lost, its link layer keeps its buffers and held cells
  function automatic void reset_peer_core(int g);
    for (int pair = g * GROUP_PAIRS; pair < (g + 1) * GROUP_PAIRS; pair++) begin
      credits_lost[pair] += peer_pending[pair];
      peer_pending[pair] = 0;
      peer_cumulative[pair] = 0;
    end
    peer_resync_pointer[g] = 0;
    peer_in_reset[g] = 1;
    peer_hold[g] = 1;
  endfunction

  function automatic int peer_pending_credits(int g);
    int credits;
    credits = 0;
    for (int pair = g * GROUP_PAIRS; pair < (g + 1) * GROUP_PAIRS; pair++)
      credits += peer_pending[pair];
    return credits;
  endfunction

  task automatic read_restart_count(int link, output longint count);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(ADDRESS_STATISTICS + 16'(8 * (link * STATISTIC_KINDS + STATISTIC_RESTART)), data, response);
    expect_equal("rx_reset_confirm", response, RESPONSE_OKAY, "restart count read response");
    count = longint'(data);
  endtask

  // restarts on every pair of a group, confirmed by registers as software does it at the peer
  task automatic confirm_restarts(int g);
    logic [15:0] flag_address;
    logic [31:0] flag_mask;
    logic [31:0] data;
    logic [1:0] response;
    longint first_count [LINKS];
    longint count;
    bit grown [LINKS];
    int links_grown;
    longint started;
    bit confirmed;

    flag_address = (g < 2) ? ADDRESS_SEQUENCE_FLAG_LOW : ADDRESS_SEQUENCE_FLAG_HIGH;
    flag_mask = 32'hffff << (16 * (g % 2));
    confirmed = 0;
    for (int attempt = 0; attempt < 4 && !confirmed; attempt++) begin
      write_register(flag_address, flag_mask);
      wait_cycles(ONE_US);
      for (int l = 0; l < LINKS; l++) begin
        read_restart_count(g * LINKS + l, first_count[l]);
        grown[l] = 0;
      end
      links_grown = 0;
      started = cycle;
      while (links_grown < LINKS && cycle - started < 8000) begin
        wait_cycles(64);
        for (int l = 0; l < LINKS; l++) begin
          if (grown[l])
            continue;
          read_restart_count(g * LINKS + l, count);
          if (count >= first_count[l] + PRIORITIES) begin
            grown[l] = 1;
            links_grown++;
          end
        end
      end
      axi_read(flag_address, data, response);
      confirmed = links_grown == LINKS && (data & flag_mask) == 0;
      note($sformatf("restart confirmation %0d: %0d links with 8 restarts, flags %h", attempt, links_grown,
                     data & flag_mask));
    end
    if (confirmed)
      pass("rx_reset_confirm");
    else
      fail("rx_reset_confirm", $sformatf("restarts of group %0d not confirmed", g));
  endtask

  // grants of every requested pair with the peers holding their returns
  task automatic grants_without_returns(string name, int g, int short_by [ALL_PAIRS]);
    int pair;
    longint granted_before [ALL_PAIRS];

    for (int h = 0; h < GROUPS; h++)
      peer_group_on[h] = 0;
    for (int h = 0; h < GROUPS; h++)
      foreach (request_pairs[h][n]) begin
        pair = request_pairs[h][n];
        granted_before[pair] = granted_total[pair];
        request(pair, limit_written[pair] + 4);
      end
    wait_cycles(1200);
    for (int h = 0; h < GROUPS; h++)
      foreach (request_pairs[h][n]) begin
        pair = request_pairs[h][n];
        expect_equal(h == g ? name : "full_limit", granted_total[pair] - granted_before[pair],
                     limit_written[pair] - short_by[pair], $sformatf("grants of pair %0d without returns", pair));
      end
    for (int h = 0; h < GROUPS; h++)
      peer_group_on[h] = 1;
    drain();
  endtask

  // receive-side reset in mid-traffic loses the credits pending there, and a reset of both blocks brings them back
  task automatic test_rx_reset();
    int g;
    int links [$];
    int waited;
    int lost;
    int short_credits;
    int pending_at_reset [ALL_PAIRS];
    int none [ALL_PAIRS];

    g = 1;
    start_pairs(2, 16, 4);
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(600);

    note("core reset of the peer of group 1");
    waited = 0;
    while (peer_pending_credits(g) < 4 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    lost = peer_pending_credits(g);
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      pending_at_reset[pair] = pair / GROUP_PAIRS == g ? peer_pending[pair] : 0;
      none[pair] = 0;
    end
    note($sformatf("%0d credits pending at the peer", lost));
    if (lost == 0)
      fail("rx_reset_loss", "no credits pending at the peer when its core was reset");
    reset_peer_core(g);
    wait_cycles(RESET_SETTLE + TOP_CLEAR + READY_SLACK);
    peer_in_reset[g] = 0;

    // the peer is in restart hold with a short resync interval
    note("restart confirmation");
    peer_resync_interval = 4;
    peer_resync_due[g] = cycle;
    confirm_restarts(g);
    peer_hold[g] = 0;
    peer_resync_interval = 64;
    wait_cycles(800);

    // the credits pending at the peer are lost, no more, and every other credit is accounted for
    note("drain after the one-sided reset");
    drain();
    short_credits = 0;
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      short_credits += cbfc_ref_model::limit[pair] - cbfc_ref_model::counter[pair];
      expect_equal("rx_reset_loss", cbfc_ref_model::limit[pair] - cbfc_ref_model::counter[pair], pending_at_reset[pair],
                   $sformatf("credits short on pair %0d after the one-sided reset", pair));
    end
    $display("FIGURE rx_reset_credits_short %0d", short_credits);
    expect_equal("rx_reset_loss", short_credits, lost, "credits short against those pending at the peer's reset");
    grants_without_returns("rx_reset_loss_grants", g, pending_at_reset);

    // recovery: both blocks reset together, then brought up with the limits written at once
    note("core reset of the block and its peers");
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(400);
    traffic_on = 0;
    releases_on = 0;
    drive_core_rst_n = 0;
    for (int h = 0; h < GROUPS; h++) begin
      reset_peer_core(h);
      reset_peer_group(h);
      request_pairs[h].delete();
      release_pairs[h].delete();
    end
    wait_cycles(16);
    drive_core_rst_n = 1;
    for (int pair = 0; pair < ALL_PAIRS; pair++)
      credits_lost[pair] = 0;
    wait_ready();
    peer_resync_interval = 4;
    for (int h = 0; h < GROUPS; h++) begin
      peer_in_reset[h] = 0;
      peer_resync_due[h] = cycle;
    end

    note("restart confirmation at both blocks");
    for (int h = 0; h < GROUPS; h++)
      confirm_restarts(h);
    for (int h = 0; h < GROUPS; h++)
      peer_hold[h] = 0;
    peer_resync_interval = 64;
    restart_procedure(1);
    start_pairs(2, 16, 4);
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(800);

    // whole again on every pair
    note("drain after the recovery");
    drain();
    short_credits = 0;
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      short_credits += cbfc_ref_model::limit[pair] - cbfc_ref_model::counter[pair];
      expect_equal("rx_reset_whole", cbfc_ref_model::counter[pair], cbfc_ref_model::limit[pair],
                   $sformatf("counter of pair %0d after the recovery", pair));
    end
    $display("FIGURE rx_reset_credits_short_after_recovery %0d", short_credits);
    grants_without_returns("rx_reset_full_limit", g, none);
    void'(active_links(4, links));
    settle_statistics(links, 2);
  endtask

  // repeated fields
  task automatic test_stats();
    int links [$];
    logic [47:0] stale_a;
    logic [47:0] stale_b;
    logic [47:0] stale_c;
    logic [31:0] data;
    logic [1:0] response;

    start_pairs(1, 16, 4);
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(400);
    peer_group_on[0] = 0;
    peer_group_on[1] = 0;
    stale_a = make_field(KIND_HEADER, 3, 1, 24'd1, peer_sequence[pair_of(0, 3, 1)]);
    stale_b = make_field(KIND_RESYNC, 2, 2, 24'd1, peer_sequence[pair_of(0, 2, 2)]);
    stale_c = make_field(KIND_CREDIT, 3, 6, 24'd1, peer_sequence[pair_of(1, 3, 6)]);
    note("repeated fields");
    for (int n = 0; n < 700; n++) begin
      inject(0, (n % 3 == 2) ? stale_b : stale_a, 0);
      inject(1, stale_c, 0);
    end
    for (int n = 0; n < 40; n++) begin
      axi_read(ADDRESS_STATISTICS + 16'(8 * ((LINKS + 3) * STATISTIC_KINDS + EVENT_STALE)), data, response);
      expect_equal("r10_statistics", response, RESPONSE_OKAY, "statistics read during events");
    end
    wait_injected(0);
    wait_injected(1);
    peer_group_on[0] = 1;
    peer_group_on[1] = 1;
    drain();
    event_storm(70);
    for (int link = 0; link < ALL_LINKS; link++)
      links.push_back(link);
    settle_every_kind(links);
  endtask

  // every link of every group counts each kind of event well past 64: restarts of one priority, which are
  // also out of turn, gaps with clipped credits, errors and repeats
  task automatic event_storm(int rounds);
    int pair;
    int priority_level;
    logic [47:0] field;

    note("event storm");
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = 0;
    wait_cycles(32);
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < LINKS; l++) begin
        priority_level = (l + 4) % PRIORITIES;
        pair = pair_of(g, l, priority_level);
        for (int n = 0; n < rounds; n++)
          inject(g, peer_restart_now(pair), 0);
        for (int n = 0; n < rounds; n++) begin
          peer_sequence[pair] = next_sequence(next_sequence(peer_sequence[pair]));
          peer_cumulative[pair] = peer_cumulative[pair] + 24'd1;
          inject(g, make_field(KIND_HEADER, l, priority_level, 24'd1, peer_sequence[pair]), 0);
        end
        for (int n = 0; n < rounds; n++) begin
          peer_sequence[pair] = next_sequence(peer_sequence[pair]);
          field = make_field(KIND_RESYNC, l, priority_level, peer_cumulative[pair] - 24'd1, peer_sequence[pair]);
          inject(g, field, 0);
          inject(g, field, 0);
        end
        peer_sequence[pair] = next_sequence(peer_sequence[pair]);
        inject(g, make_field(KIND_RESYNC, l, priority_level, peer_cumulative[pair], peer_sequence[pair]), 0);
      end
    end
    for (int g = 0; g < GROUPS; g++)
      wait_injected(g);
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = 1;
  endtask

  // cell bus
  task automatic test_cellbus();
    int links [$];
    start_pairs(1, 16, 2);
    traffic_on = 1;
    cell_permille = 1000;
    wait_cycles(200);
    cell_permille = 0;
    wait_cycles(60);
    cell_permille = 500;
    wait_cycles(400);
    cell_permille = 100;
    wait_cycles(300);
    cell_permille = 1000;
    drive_core_rst_n = 0;
    wait_cycles(12);
    drive_core_rst_n = 1;
    wait_ready();
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_cycles(300);
    cell_permille = 700;
    wait_cycles(300);
  endtask

  // one-cycle core resets at each phase of a grant of pair (13, 0), which must leave no grant at n_grant
  // during the clear and no request in the tables; a limit without a request follows each reset
  task automatic test_short_reset();
    logic [15:0] grant;
    int waited;

    for (int offset = 0; offset < 16; offset++) begin
      for (int g = 0; g < GROUPS; g++) begin
        write_limit(g * LINKS + 13, 0, 200);
        request(pair_of(g, 13, 0), 1000);
      end
      wait_cycles(40);
      waited = 0;
      do begin
        wait_cycles(1);
        waited++;
        grant = grant_history[0][slot(cycle)];
      end while (!(grant[15] && grant[14:11] == 4'd13 && grant[10:8] == 3'd0) && waited < 100);
      if (waited >= 100)
        fail("short_reset", "no grant of pair (13, 0) to time the reset by");
      wait_cycles(offset);
      note($sformatf("one-cycle core reset %0d cycles after a grant", offset));
      drive_core_rst_n = 0;
      wait_cycles(1);
      drive_core_rst_n = 1;
      wait_ready();
      for (int g = 0; g < GROUPS; g++)
        write_limit(g * LINKS + 13, 0, 4);
      wait_cycles(40);
    end
  endtask

  // every pair with a small limit of its own, large requests and releases
  task automatic pairs_round(int round);
    int pair;
    for (int g = 0; g < GROUPS; g++) begin
      request_pairs[g].delete();
      release_pairs[g].delete();
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < LINKS * PRIORITIES; p++) begin
        pair = pair_of(g, p % LINKS, p / LINKS);
        write_limit(g * LINKS + p % LINKS, p / LINKS, pairs_limit(g, p, round));
        request_pairs[g].push_back(pair);
        release_pairs[g].push_back(pair);
      end
    end
    // the large requests move from group to group, so that every pair of some group takes part in
    // the request and pending checks that follow
    for (int g = 0; g < GROUPS; g++) begin
      request(pair_of(g, 4 + g, 5), 257);
      request(pair_of(g, 9 + g, 2), 300 + 37 * round);
      request(pair_of(g, 14 - g, 7), 1029);
    end
    request_target = 3;
    release_largest = 255;
    release_permille = 500;
    peer_loss_permille = 10;
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(1500);

    // links go idle with credits pending, so credit cells carry them
    traffic_on = 0;
    for (int g = 0; g < GROUPS; g++) begin
      write_limit(g * LINKS + 4 + g, 5, 0);
      write_limit(g * LINKS + 9 + g, 2, 0);
      write_limit(g * LINKS + 14 - g, 7, 0);
    end
    wait_cycles(300);
    releases_on = 0;
    peer_loss_permille = 0;
    drain();
  endtask

  // limits differ between pairs whose word addresses differ in one bit, and between the two limit srams
  function automatic int pairs_limit(int g, int p, int round);
    return 1 + (p * 7 + g * 2 + round * 3) % 6;
  endfunction

  task automatic check_all_limits();
    for (int pair = 0; pair < ALL_PAIRS; pair++)
      check_register(ADDRESS_LIMIT + 16'(4 * pair));
  endtask

  // every pair holds 682 credits pending (bits 1, 3, 5, 7 and 9) with credit cells off, and eight data grants on
  // each link carry them all in headers
  task automatic pending_bits();
    note("pending bits");
    write_register(ADDRESS_IDLE_TIME, 32'd0);
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < LINKS * PRIORITIES; p++) begin
        release_credits(pair_of(g, p % LINKS, p / LINKS), 255);
        release_credits(pair_of(g, p % LINKS, p / LINKS), 255);
        release_credits(pair_of(g, p % LINKS, p / LINKS), 172);
      end
    wait_cycles(3 * LINKS * PRIORITIES + 40);
    for (int g = 0; g < GROUPS; g++)
      for (int l = 0; l < LINKS; l++)
        request(pair_of(g, l, 3), PRIORITIES);
    wait_cycles(600);
    for (int pair = 0; pair < ALL_PAIRS; pair++)
      if (cbfc_ref_model::pending[pair] != 0)
        fail("pending_bits", $sformatf("pair %0d still holds %0d credits pending", pair, cbfc_ref_model::pending[pair]));
      else
        pass("pending_bits");
    write_register(ADDRESS_IDLE_TIME, 32'd64);
  endtask

  // every pair's count passes bit 2 on a request and bit 8 on a grant, so a count that lost either runs out
  // early and misses a pick; the pairs of the large requests keep their zero limits, and the large counts are
  // still outstanding when the reset comes
  task automatic request_bits();
    int waited;
    bit outstanding;

    note("request bits");
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < LINKS * PRIORITIES; p++)
        request(pair_of(g, p % LINKS, p / LINKS), 4);
    waited = 0;
    outstanding = 1;
    while (outstanding && waited < 4000) begin
      wait_cycles(32);
      waited += 32;
      outstanding = 0;
      for (int pair = 0; pair < ALL_PAIRS; pair++)
        if (requested_outstanding[pair] != 0 && cbfc_ref_model::limit[pair] != 0)
          outstanding = 1;
    end
    if (outstanding) begin
      for (int pair = 0; pair < ALL_PAIRS; pair++)
        if (requested_outstanding[pair] != 0 && cbfc_ref_model::limit[pair] != 0)
          fail("request_bits", $sformatf("pair %0d keeps %0d cells requested", pair, requested_outstanding[pair]));
    end
    else begin
      pass("request_bits");
    end

    // each priority takes over from the one below
    for (int q = 0; q < PRIORITIES; q++) begin
      for (int g = 0; g < GROUPS; g++)
        for (int l = 0; l < LINKS; l++)
          request(pair_of(g, l, q), 257);
      wait_cycles(160);
    end
  endtask

  // the first data pick of each priority since the reset, with links 0 and 1 both waiting
  task automatic first_pick_after_reset();
    note("first pick after the reset");
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = 0;
    for (int q = PRIORITIES - 1; q > 0; q--)
      credit_burst_pick(q);
    queue_pick();
    write_register(ADDRESS_IDLE_TIME, 32'd64);
    wait_cycles(40);
    for (int g = 0; g < GROUPS; g++) begin
      for (int q = 0; q < PRIORITIES; q++)
        if (!first_pick_tied[g][q])
          fail("first_pick_tie", $sformatf("group %0d made its first pick of priority %0d with one link to choose", g, q));
        else
          pass("first_pick_tie");
      peer_group_on[g] = 1;
    end
  endtask

  // links 2 to 15 send credit cells in 14 consecutive cycles once IDLE_TIME turns from 0 to 1, and the requests
  // of links 0 and 1 arrive meanwhile
  task automatic credit_burst_pick(int q);
    for (int g = 0; g < GROUPS; g++)
      for (int l = 0; l < 2; l++)
        write_limit(g * LINKS + l, q, 2);
    write_register(ADDRESS_IDLE_TIME, 32'd0);
    for (int g = 0; g < GROUPS; g++)
      for (int l = 2; l < LINKS; l++)
        release_credits(pair_of(g, l, q), 1);
    wait_cycles(40);
    fork
      write_register(ADDRESS_IDLE_TIME, 32'd1);
      begin
        wait_cycles(1);
        while (!(axi_write_wanted && axi_write_accepted))
          wait_cycles(1);
        wait_cycles(2);
        for (int g = 0; g < GROUPS; g++) begin
          request(pair_of(g, 0, q), 1);
          request(pair_of(g, 1, q), 1);
        end
      end
    join
    wait_cycles(60);
  endtask

  // links 0 and 1 wait at priority 0 behind a queue of priority 7 cells, which two ports fill faster than the
  // picker drains it
  task automatic queue_pick();
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < 2; l++)
        write_limit(g * LINKS + l, 0, 2);
      for (int l = 2; l < LINKS; l++)
        write_limit(g * LINKS + l, 7, 1);
      for (int l = 2; l < 9; l++)
        request(pair_of(g, l, 7), 2);
    end
    wait_cycles(100);

    // requests for links 9 to 15 and credits for links 2 to 8, one of each per cycle
    for (int g = 0; g < GROUPS; g++) begin
      for (int n = 0; n < 7; n++) begin
        request(pair_of(g, 9 + n, 7), 1);
        inject(g, peer_header_of(pair_of(g, 2 + n, 7), 1, KIND_CREDIT), n);
        if (n == 3) begin
          request(pair_of(g, 0, 0), 1);
          request(pair_of(g, 1, 0), 1);
        end
      end
    end
    for (int g = 0; g < GROUPS; g++)
      wait_injected(g);
    wait_cycles(40);
  endtask

  task automatic test_pairs();
    int links [$];
    watchdog_cycles = 100000;
    write_register(ADDRESS_IDLE_TIME, 32'd64);
    peer_resync_interval = 8;
    pairs_round(0);
    check_all_limits();
    for (int l = 0; l < ALL_LINKS; l += 2)
      links.push_back(l);
    settle_statistics(links, 1);
    pending_bits();
    request_bits();

    // a core reset: every pair's limit, pointer and word starts again
    note("core reset");
    drive_core_rst_n = 0;
    wait_cycles(16);
    drive_core_rst_n = 1;
    wait_ready();
    check_all_limits();
    restart_procedure(1);
    write_register(ADDRESS_IDLE_TIME, 32'd64);
    while (!peer_quiet())
      wait_cycles(16);
    peer_sweep();
    first_pick_after_reset();
    pairs_round(1);

    // every link, so that nothing from before the reset is left in an accumulator
    links.delete();
    for (int link = 0; link < ALL_LINKS; link++)
      links.push_back(link);
    settle_every_kind(links);
  endtask

  // latency
  task automatic test_latency();
    int pair;
    logic [47:0] resync;
    int return_latency;
    int resync_latency;

    pair = pair_of(0, 5, 3);
    peer_group_on[0] = 0;
    write_limit(5, 3, 4);
    request(pair, 12);
    wait_cycles(200);

    probe_pair = pair;
    probe_field_cycle = -1;
    probe_grant_cycle = -1;
    inject(0, peer_header_of(pair, 4, KIND_HEADER), 0);
    wait_cycles(60);
    return_latency = int'(probe_grant_cycle - probe_field_cycle) - PICK_TO_PORT;
    $display("FIGURE latency_return_cycles %0d", return_latency);
    if (probe_grant_cycle < 0 || return_latency > 6)
      fail("r14_latency", $sformatf("return to grant took %0d cycles beyond P", return_latency));
    else
      pass("r14_latency");
    wait_cycles(100);

    // resync latency
    void'(peer_header_of(pair, 4, KIND_HEADER));
    resync = peer_resync(pair);
    probe_field_cycle = -1;
    probe_grant_cycle = -1;
    inject(0, resync, 0);
    wait_cycles(60);
    resync_latency = int'(probe_grant_cycle - probe_field_cycle) - PICK_TO_PORT;
    $display("FIGURE latency_resync_cycles %0d", resync_latency);
    if (probe_grant_cycle < 0 || resync_latency > 7)
      fail("r14_latency", $sformatf("resync to grant took %0d cycles beyond P", resync_latency));
    else
      pass("r14_latency");
    probe_pair = -1;
    wait_cycles(100);
    peer_group_on[0] = 1;
    drain();
    settle_statistics('{5}, 1);
  endtask

  task automatic wait_grants(int pair, longint total, int limit);
    int waited;
    waited = 0;
    while (granted_total[pair] < total && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  // restarts carry the number reached, on the receiving side and on the reset side
  task automatic test_restart_number();
    int a;
    int x;
    int y;
    longint granted_before;
    longint events_before [6];
    logic [14:0] number;
    logic [5:0] events;
    logic [23:0] far_count [ALL_PAIRS];
    int first_credit [int];

    // receiving side: the far block had numbered up to 1000 when its core was reset
    note("restart after the far block numbered 1000");
    a = pair_of(0, 2, 1);
    peer_group_on[0] = 0;
    write_register(ADDRESS_RESYNC_INTERVAL, 32'd0);
    write_register(ADDRESS_IDLE_TIME, 32'd0);
    write_limit(2, 1, 8);
    granted_before = granted_total[a];
    request(a, 8);
    wait_grants(a, granted_before + 8, 400);
    wait_cycles(MODEL_LAG + 8);
    expect_equal("restart_number_receive", cbfc_ref_model::counter[a], 0, "counter of (2, 1) after eight grants");
    for (int kind = 0; kind < 6; kind++)
      events_before[kind] = cbfc_ref_model::statistics[2][kind];
    inject(0, make_field(KIND_RESYNC, 2, 1, 24'd1000, 15'd0), 0);
    inject(0, make_field(KIND_HEADER, 2, 1, 24'd2, 15'd1000), 12);
    for (int n = 1; n <= 3; n++)
      inject(0, make_field(KIND_HEADER, 2, 1, 24'd1, 15'(1000 + n)), 12 * (n + 1));
    inject(0, make_field(KIND_RESYNC, 2, 1, 24'd3, 15'd1004), 60);
    peer_sequence[a] = 15'd1004;
    peer_cumulative[a] = 24'd3;
    wait_injected(0);
    expect_equal("restart_number_receive", cbfc_ref_model::counter[a], 3, "model counter of (2, 1)");
    expect_equal("restart_number_receive", cbfc_ref_model::returned[a].cumulative, 3, "model cum of (2, 1)");
    expect_equal("restart_number_receive", cbfc_ref_model::statistics[2][EVENT_STALE] - events_before[EVENT_STALE], 1,
                 "stale fields of link 2");
    expect_equal("restart_number_receive", cbfc_ref_model::statistics[2][EVENT_GAP] - events_before[EVENT_GAP], 0,
                 "gaps of link 2");
    expect_equal("restart_number_receive", cbfc_ref_model::statistics[2][EVENT_ERROR] - events_before[EVENT_ERROR], 0,
                 "errors of link 2");
    granted_before = granted_total[a];
    request(a, 6);
    wait_cycles(300);
    expect_equal("restart_number_receive", granted_total[a] - granted_before, 3,
                 "grants of (2, 1) after the restart, old header 1000 and headers 1001 to 1003");
    write_register(ADDRESS_RESYNC_INTERVAL, 32'd64);
    write_register(ADDRESS_IDLE_TIME, 32'd32);
    peer_group_on[0] = 1;
    drain();
    settle_every_kind('{2});

    // reset side: the header of (6, 4) in group 1 is held back across the block's core reset
    note("header held back across the core reset");
    x = pair_of(1, 6, 4);
    y = pair_of(1, 6, 0);
    write_register(ADDRESS_IDLE_TIME, 32'd0);
    write_limit(LINKS + 6, 0, 4);
    release_credits(x, 5);
    wait_cycles(20);
    held_back_pair = x;
    held_back_taken = 0;
    held_back_armed = 1;
    request(y, 1);
    wait_grants(y, granted_total[y] + 1, 400);
    wait_cycles(8);
    if (!held_back_taken) begin
      fail("restart_number_reset_side", "no header of (6, 4) left with the grant of (6, 0)");
      held_back_armed = 0;
      return;
    end
    number = field_sequence(held_back_field);
    note($sformatf("held header: %s", show_field(held_back_field)));
    wait_cycles(40);
    drive_core_rst_n = 0;
    wait_cycles(16);
    drive_core_rst_n = 1;
    for (int pair = 0; pair < ALL_PAIRS; pair++)
      credits_lost[pair] = 0;
    wait_ready();
    far_restart[x] = '0;
    restart_procedure(1);
    if (far_restart[x][47:46] != KIND_RESYNC)
      fail("restart_number_reset_side", "no restart of (6, 4) reached the far end");
    expect_equal("restart_number_reset_side", field_value(far_restart[x]), number,
                 "number that the restart of (6, 4) carried");
    events = cbfc_ref_model::receive_field(far_word[x], held_back_field);
    if (events != 6'(1 << EVENT_STALE))
      fail("restart_number_reset_side", $sformatf("held header %0d of (6, 4) after the restarts gave events %b, not stale",
                                                  number, events));
    else
      pass("restart_number_reset_side");
    traffic_on = 0;
    while (!peer_quiet())
      wait_cycles(16);
    peer_sweep();

    // later fields of the pair are newer at the far end; priorities 1 and 2 of every link wait with it, so
    // that the first header or credit cell of each link since the reset shows the pointer that the reset set
    write_register(ADDRESS_IDLE_TIME, 32'd0);
    for (int g = 0; g < GROUPS; g++)
      for (int l = 0; l < LINKS; l++) begin
        release_credits(pair_of(g, l, 2), 1);
        release_credits(pair_of(g, l, 1), 1);
      end
    release_credits(x, 3);
    write_limit(LINKS + 6, 0, 4);
    request(y, 3);
    wait_grants(y, granted_total[y] + 3, 400);
    wait_cycles(8);
    if (far_last[x][47:46] != KIND_HEADER && far_last[x][47:46] != KIND_CREDIT)
      fail("restart_number_reset_side", $sformatf("last field of (6, 4) at the far end is %s, not its credits",
                                                  show_field(far_last[x])));
    expect_equal("restart_number_reset_side", far_events[x], 0, "events of the first return of (6, 4) after the reset");
    expect_equal("restart_number_reset_side", far_word[x].cumulative, 3, "count of (6, 4) at the far end");

    // the model does not judge picks this close to the write, so the first credit cells are checked here
    first_credit.delete();
    write_register(ADDRESS_IDLE_TIME, 32'd1);
    for (int n = 0; n < 200; n++) begin
      wait_cycles(1);
      for (int g = 0; g < GROUPS; g++) begin
        logic [47:0] field;
        field = credit_out_history[g][slot(cycle)];
        if (field[47:46] == KIND_CREDIT && !first_credit.exists(g * LINKS + field_link(field)))
          first_credit[g * LINKS + field_link(field)] = field_priority(field);
      end
    end
    for (int link = 0; link < ALL_LINKS; link++)
      if (link != LINKS + 6)
        expect_equal("header_pointer_reset", first_credit.exists(link) ? first_credit[link] : -1, 1,
                     $sformatf("priority of the first credit cell of link %0d since the reset", link));
    write_register(ADDRESS_IDLE_TIME, 32'd0);

    // a round of resyncs passes every pair of link 7 while it holds a pending credit, which must stay for
    // its next header
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < PRIORITIES; q++) begin
        release_credits(pair_of(g, 7, q), 1);
        far_count[pair_of(g, 7, q)] = far_word[pair_of(g, 7, q)].cumulative;
      end
    write_register(ADDRESS_RESYNC_INTERVAL, 32'd1);
    wait_cycles(LINKS * PRIORITIES * (RESYNC_LOOP + 1) + 100);
    write_register(ADDRESS_RESYNC_INTERVAL, 32'd64);
    expect_equal("restart_number_reset_side", far_last[x][47:46], KIND_RESYNC, "kind of the last field of (6, 4)");
    expect_equal("restart_number_reset_side", far_events[x], 0, "events of the next resync of (6, 4)");
    expect_equal("restart_number_reset_side", far_word[x].cumulative, 3, "count of (6, 4) after the resync");
    for (int g = 0; g < GROUPS; g++) begin
      write_limit(g * LINKS + 7, 0, 8);
      request(pair_of(g, 7, 0), PRIORITIES);
    end
    wait_cycles(16 * PRIORITIES + 100);
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < PRIORITIES; q++)
        expect_equal("pending_across_resync", far_word[pair_of(g, 7, q)].cumulative - far_count[pair_of(g, 7, q)], 1,
                     $sformatf("credits of (7, %0d) in group %0d that reached the far end after its resync", q, g));
    write_register(ADDRESS_IDLE_TIME, 32'd32);
    start_pairs(2, 16, 4);
    traffic_on = 1;
    releases_on = 1;
    wait_cycles(600);
    drain();
    settle_statistics('{0, 1, 2, 3, 16, 22}, 1);
  endtask

  // resync cells every 192 cycles on a link must not keep it from a credit cell, with every field looped back.
  // Each resync of link 3 takes 16 cycles off its count, and one or two of them fall in the wait for 255, so
  // the cell leaves 271 or 287 cycles after the last data launch, or a cycle later when another link's resync
  // takes that slot
  task automatic test_idle_credit();
    int pair;
    longint fourth;
    longint credit_cell;
    longint granted_before;
    int waited;
    logic [47:0] field;

    note("loopback with IDLE_TIME 255 and RESYNC_INTERVAL 4");
    pair = pair_of(0, 3, 2);
    traffic_on = 0;
    releases_on = 0;
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = 0;
    drive_core_rst_n = 0;
    wait_cycles(16);
    drive_core_rst_n = 1;
    for (int p = 0; p < ALL_PAIRS; p++)
      credits_lost[p] = 0;
    loopback_on = 1;
    wait_ready();
    write_register(ADDRESS_CONTROL, 32'h0);
    write_register(ADDRESS_IDLE_TIME, 32'd255);
    write_register(ADDRESS_RESYNC_INTERVAL, 32'd4);
    write_limit(3, 2, 4);
    granted_before = granted_total[pair];
    request(pair, 8);
    wait_grants(pair, granted_before + 4, 400);
    fourth = grant_cycle[pair];
    wait_cycles(20 - int'(cycle - fourth));
    release_credits(pair, 4);
    credit_cell = -1;
    waited = 0;
    while (granted_total[pair] < granted_before + 8 && waited < 3000) begin
      wait_cycles(1);
      waited++;
      field = credit_out_history[0][slot(cycle)];
      if (credit_cell < 0 && field[47:46] == KIND_CREDIT && field_link(field) == 3 && field_priority(field) == 2)
        credit_cell = cycle;
    end
    note($sformatf("fourth grant at %0d, credit cell at %0d, %0d grants", fourth, credit_cell,
                   granted_total[pair] - granted_before));
    expect_equal("idle_credit", granted_total[pair] - granted_before, 8, "cells of (3, 2) granted");
    if (credit_cell < 0)
      fail("idle_credit", "no credit cell of (3, 2) left in 3,000 cycles");
    else if (credit_cell - fourth < 255 + 16 || credit_cell - fourth > 255 + 2 * 16 + 1)
      fail("idle_credit", $sformatf("credit cell of (3, 2) left %0d cycles after the last data launch",
                                    credit_cell - fourth));
    else
      pass("idle_credit");
    wait_cycles(100);
    loopback_on = 0;
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = 1;
  endtask

  // every link of every partition loaded at the reset values, with every field looped back to its own link
  task automatic test_loaded();
    int waited;

    // the resyncs stop before the reset, because a resync picked as the reset arrives has taken its number but
    // never leaves, and the model would then number the pair one short
    note("loopback of every link, requests on every pair");
    traffic_on = 0;
    releases_on = 0;
    write_register(ADDRESS_RESYNC_INTERVAL, 32'd0);
    wait_cycles(64);
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = 0;
    drive_core_rst_n = 0;
    wait_cycles(16);
    drive_core_rst_n = 1;
    for (int p = 0; p < ALL_PAIRS; p++)
      credits_lost[p] = 0;
    clear_loop();
    loaded_on = 1;
    wait_ready();
    write_register(ADDRESS_CONTROL, 32'h0);
    for (int link = 0; link < ALL_LINKS; link++)
      for (int q = 0; q < PRIORITIES; q++)
        write_limit(link, q, 255);
    for (int g = 0; g < GROUPS; g++) begin
      request_pairs[g].delete();
      release_pairs[g].delete();
      for (int p = 0; p < LINKS * PRIORITIES; p++)
        request_pairs[g].push_back(g * LINKS * PRIORITIES + p);
    end
    request_target = 4;
    request_largest = 4;
    traffic_on = 1;

    note("warm-up");
    wait_cycles(LOADED_WARM_UP);
    window_launches = 0;
    window_data = 0;
    window_open = 1;
    window_start = cycle;
    wait_cycles(LOADED_WINDOW);
    window_open = 0;
    window_end = cycle;
    $display("FIGURE loaded_gcells_per_s %0.4f", real'(window_launches) / (real'(window_end - window_start) * period_ns));
    $display("FIGURE loaded_gcells_data_per_s %0.4f", real'(window_data) / (real'(window_end - window_start) * period_ns));
    if (real'(window_data) < LOADED_DATA_RATE * real'(window_end - window_start) * period_ns)
      fail("loaded_data_rate", $sformatf("%0d data grants in %0d cycles", window_data, window_end - window_start));
    else
      pass("loaded_data_rate");

    // the last pending credits leave in credit cells once the links fall idle
    note("drain");
    traffic_on = 0;
    waited = 0;
    while ((!loop_empty() || cycle - last_grant_cycle < 64) && waited < 3000) begin
      wait_cycles(16);
      waited += 16;
    end
    wait_cycles(MODEL_LAG + 64);
    for (int pair = 0; pair < ALL_PAIRS; pair++) begin
      if (requested_outstanding[pair] != 0)
        fail("loaded_drain", $sformatf("pair %0d keeps %0d cells requested", pair, requested_outstanding[pair]));
      else if (cbfc_ref_model::pending[pair] != 0)
        fail("loaded_drain", $sformatf("pair %0d keeps %0d credits pending", pair, cbfc_ref_model::pending[pair]));
      else if (cbfc_ref_model::counter[pair] != cbfc_ref_model::limit[pair])
        fail("loaded_drain", $sformatf("pair %0d has %0d credits of its limit %0d after the drain", pair,
                                       cbfc_ref_model::counter[pair], cbfc_ref_model::limit[pair]));
      else
        pass("loaded_drain");
    end
    loaded_on = 0;
    for (int g = 0; g < GROUPS; g++)
      peer_group_on[g] = 1;
  endtask

  // valids withdrawn by axi_rst_n before the block's ready: nothing is performed and nothing answered
  task automatic axi_withdrawn(bit write, logic [15:0] first_address, logic [15:0] reset_address);
    axi_cycle_t step;
    string transfer;

    transfer = write ? "write" : "read";

    axi_ready_seen.delete();
    axi_response_seen.delete();
    axi_script.delete();
    step = '{awvalid: 0, wvalid: 0, awaddr: '0, wdata: '0, arvalid: 0, araddr: '0, reset_n: 1};
    axi_script.push_back(step);
    step.awvalid = write;
    step.wvalid = write;
    step.arvalid = !write;
    step.awaddr = first_address;
    step.araddr = first_address;
    step.wdata = 32'd100;
    axi_script.push_back(step);
    step = '{awvalid: 0, wvalid: 0, awaddr: reset_address, wdata: 32'd1000, arvalid: 0, araddr: reset_address, reset_n: 0};
    for (int n = 0; n < 3; n++)
      axi_script.push_back(step);
    step.reset_n = 1;
    for (int n = 0; n < 12; n++)
      axi_script.push_back(step);
    axi_scripted = 1;
    while (axi_script.size() > 0)
      wait_cycles(1);
    wait_cycles(4);
    axi_scripted = 0;
    wait_cycles(4);
    note($sformatf("%s withdrawn in axi reset: ready after the reset edge %b", transfer, axi_ready_seen[3]));
    for (int n = 6; n < axi_response_seen.size(); n++)
      if (axi_response_seen[n])
        fail("axi_withdrawn", $sformatf("a response left after the reset for the withdrawn %s", transfer));
    pass("axi_withdrawn");
  endtask

  task automatic test_axi_withdraw();
    logic [31:0] data;
    logic [1:0] response;
    int low;
    int high;
    longint granted_before;

    note("transfers withdrawn by axi_rst_n");
    low = 5 * PRIORITIES + 3;
    high = 40 * PRIORITIES + 6;
    peer_group_on[0] = 0;
    peer_group_on[2] = 0;
    write_limit(5, 3, 7);
    write_limit(40, 6, 9);
    wait_cycles(20);
    axi_withdrawn(1, ADDRESS_LIMIT + 16'(4 * low), ADDRESS_LIMIT + 16'(4 * high));
    axi_read(ADDRESS_LIMIT + 16'(4 * high), data, response);
    expect_equal("axi_withdrawn", data, 9, "LIMIT of link 40 priority 6 after the withdrawn write");
    axi_read(ADDRESS_LIMIT + 16'(4 * low), data, response);
    if (data != 7 && data != 100) begin
      fail("axi_withdrawn", $sformatf("LIMIT of link 5 priority 3 reads %0d, not 7 or 100", data));
    end
    else begin
      pass("axi_withdrawn");
      if (data == 100) begin
        change_t change;
        limit_written[low] = 100;
        change.at = cycle;
        change.kind = CHANGE_LIMIT;
        change.pair = low;
        change.value = 100;
        changes.push_back(change);
      end
    end
    note($sformatf("LIMIT of link 5 priority 3 reads %0d", data));
    axi_withdrawn(0, ADDRESS_LIMIT + 16'(4 * low), ADDRESS_LIMIT + 16'(4 * high));
    check_register(ADDRESS_ID);
    check_register(ADDRESS_LIMIT + 16'(4 * high));
    check_register(ADDRESS_LIMIT + 16'(4 * low));

    // the partitions hold the limits read back
    granted_before = granted_total[high];
    request(high, 12);
    wait_cycles(12 * 16 + 100);
    expect_equal("axi_withdrawn", granted_total[high] - granted_before, 9, "grants of link 40 priority 6 without returns");
    granted_before = granted_total[low];
    request(low, limit_written[low] + 3);
    wait_cycles((limit_written[low] + 3) * 16 + 100);
    expect_equal("axi_withdrawn", granted_total[low] - granted_before, limit_written[low],
                 "grants of link 5 priority 3 without returns");
    peer_group_on[0] = 1;
    peer_group_on[2] = 1;
    drain();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "loss": test_loss();
      "stale": test_stale();
      "limits": test_limits();
      "order": test_order();
      "restart": test_restart();
      "stats": test_stats();
      "cellbus": test_cellbus();
      "latency": test_latency();
      "pairs": test_pairs();
      "short_reset": test_short_reset();
      "rx_reset": test_rx_reset();
      "restart_number": test_restart_number();
      "idle_credit": test_idle_credit();
      "loaded": test_loaded();
      "axi_withdraw": test_axi_withdraw();
      default: begin
        $display("ERROR unknown test %s", name);
        error_count++;
      end
    endcase
  endtask

  // +then= runs a second test in the same run, because the sign-off list holds twelve runs
  initial begin
    string then_name;
    @(posedge core_clk);
    bring_up();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name))
      run_test(then_name);
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(MODEL_LAG + 8);
    foreach (checks[name])
      $display("CHECK %-24s %6d%s", name, checks[name], failures.exists(name) ? $sformatf("  FAILED %0d", failures[name]) : "");
    $display("test %s: %0d cycles, %0d peer fields sent, %0d lost, %0d repeated", test_name, cycle, peer_sent, peer_lost,
             peer_repeated);
    for (int g = 0; g < GROUPS; g++)
      $display("group %0d: %0d launches since the last reset, %0d data grants, %0d control cells", g, launches[g],
               data_launches[g], control_launches[g]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

endmodule
