module cbfc_lg_input_register (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ready,
  input  logic [47:0] credit_in,
  input  logic [15:0] release_in,
  input  logic [23:0] request_in,
  input  logic [7:0]  resync_request,
  input  logic [23:0] limit_in,
  input  logic [7:0]  cfg_idle_time,
  input  logic        cfg_restart_hold,
  output logic [47:0] credit_q,
  output logic [15:0] release_q,
  output logic [23:0] request_q,
  output logic [7:0]  resync_q,
  output logic [23:0] limit_q,
  output logic [7:0]  idle_time_q,
  output logic        restart_hold_q
);

  // valid bits are dropped in reset and until the banks are cleared
  logic accept;

  assign accept = core_rst_n && ready;

  always_ff @(posedge core_clk) begin
    credit_q <= {credit_in[47:46] & {2{accept}}, credit_in[45:0]};
    release_q <= {release_in[15] & accept, release_in[14:0]};
    request_q <= {request_in[23] & accept, request_in[22:0]};
    resync_q <= {resync_request[7] & accept, resync_request[6:0]};
    limit_q <= {limit_in[23] & accept, limit_in[22:0]};
    idle_time_q <= cfg_idle_time;
    restart_hold_q <= cfg_restart_hold;
  end

endmodule
