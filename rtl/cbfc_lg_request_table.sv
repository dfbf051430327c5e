module cbfc_lg_request_table
  import cbfc_pkg::*;
(
  input  logic             core_clk,
  input  logic             reset_n,

  input  logic             request_valid,
  input  logic [6:0]       request_pair,
  input  logic [15:0]      request_count,

  input  logic             pick_grant,
  input  logic [6:0]       pick_pair,

  output logic [PAIRS-1:0] requested
);

  logic [15:0] table_count [PAIRS];

  // both ports read their pair's count one cycle ahead
  logic grant_valid;
  logic [6:0] grant_pair;
  logic [15:0] grant_base;
  logic add_valid;
  logic [6:0] add_pair;
  logic [15:0] add_count;
  logic [15:0] add_base;

  // add port, which also takes a grant of its own pair
  logic add_has_grant;
  logic [16:0] add_sum;
  logic [15:0] add_next;

  assign add_has_grant = grant_valid && (grant_pair == add_pair);
  assign add_sum = {1'b0, add_base} + {1'b0, add_count} - 17'(add_has_grant);
  assign add_next = add_sum[16] ? 16'hffff : add_sum[15:0];

  // grant port
  logic grant_active;
  logic [15:0] grant_next;

  assign grant_active = grant_valid && !(add_valid && add_has_grant);
  assign grant_next = grant_base - 16'd1;

  function automatic logic [15:0] next_count(input logic [6:0] pair);
    if (add_valid && (add_pair == pair)) begin
      next_count = add_next;
    end else if (grant_valid && (grant_pair == pair)) begin
      next_count = grant_next;
    end else begin
      next_count = table_count[pair];
    end
  endfunction

  always_ff @(posedge core_clk) begin
    grant_valid <= reset_n && pick_grant;
    grant_pair <= pick_pair;
    grant_base <= next_count(pick_pair);
    add_valid <= reset_n && request_valid;
    add_pair <= request_pair;
    add_count <= request_count;
    add_base <= next_count(request_pair);
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic write_add;
    logic write_grant;
    logic keep;

    assign write_add = reset_n && add_valid && (add_pair == 7'(p));
    assign write_grant = reset_n && grant_active && (grant_pair == 7'(p));
    assign keep = reset_n && !write_add && !write_grant;

    always_ff @(posedge core_clk) begin
      table_count[p] <= ({16{write_add}} & add_next)
                        | ({16{write_grant}} & grant_next)
                        | ({16{keep}} & table_count[p]);
    end

    assign requested[p] = |table_count[p];
  end

endmodule
