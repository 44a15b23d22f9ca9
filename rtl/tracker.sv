// Tracker top level

module tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,

  output logic         coef_valid,
  output logic [11:0]  coef_addr,
  output logic [127:0] coef_data,

  input  logic [268:0] tone_in,
  output logic [268:0] tone_out
);

  logic              top_rst_n;
  logic              lanes_ready;
  logic              events_enabled;
  logic [23:0]       initial_diagonal;

  logic              beat_valid;
  logic              beat_ready;
  logic              beat_last;
  logic [127:0]      beat_data;

  logic              cmd_valid;
  logic              cmd_ready;
  logic              cmd_last;
  logic [127:0]      cmd_data;

  logic              reg_valid;
  logic              reg_ready;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic              malformed;

  logic              rsp_valid;
  logic              rsp_ready;
  logic [7:0]        rsp_addr;
  logic [31:0]       rsp_data;

  logic [3:0]        lane_cmd_valid;
  logic [3:0]        lane_cmd_ready;
  logic [3:0]        lane_cmd_last;
  logic [3:0][127:0] lane_cmd_data;

  logic [3:0]        lane_res_valid;
  logic [3:0]        lane_res_ready;
  logic [3:0][9:0]   lane_res_addr;
  logic [3:0][127:0] lane_res_data;

  logic [3:0]        sts_ready;
  logic [3:0]        sts_commit;
  logic [3:0]        sts_reject;

  logic [3:0][3:0]   lane_scan_in;
  logic [3:0][3:0]   lane_scan_out;
  logic [3:0][268:0] lane_tone_in;
  logic [3:0][268:0] lane_tone_out;

  // Synchronise the release of the strip's reset
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_out(top_rst_n)
  );

  // Register the ingress at the boundary
  skid_buffer #(
    .WIDTH(129)
  ) u_ingress_slice (
    .clk(clk),
    .rst_n(top_rst_n),
    .enable(lanes_ready),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_last, in_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_last, beat_data})
  );

  // Parse packets and hold the registers
  ingress_parser u_parser (
    .clk(clk),
    .rst_n(top_rst_n),
    .lanes_ready(lanes_ready),
    .initial_diagonal(initial_diagonal),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_last(beat_last),
    .in_data(beat_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .reg_valid(reg_valid),
    .reg_ready(reg_ready),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .malformed(malformed)
  );

  config_regs u_config (
    .clk(clk),
    .rst_n(top_rst_n),
    .reg_valid(reg_valid),
    .reg_ready(reg_ready),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .sts_ready(sts_ready),
    .sts_commit(sts_commit),
    .sts_reject(sts_reject),
    .malformed(malformed),
    .lanes_ready(lanes_ready),
    .events_enabled(events_enabled),
    .initial_diagonal(initial_diagonal),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_addr(rsp_addr),
    .rsp_data(rsp_data)
  );

  // Hand commands to the lanes and merge their results
  lane_distributor u_distributor (
    .clk(clk),
    .rst_n(top_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .lane_cmd_valid(lane_cmd_valid),
    .lane_cmd_ready(lane_cmd_ready),
    .lane_cmd_last(lane_cmd_last),
    .lane_cmd_data(lane_cmd_data)
  );

  egress_merge u_egress (
    .clk(clk),
    .rst_n(top_rst_n),
    .events_enabled(events_enabled),
    .res_valid(lane_res_valid),
    .res_ready(lane_res_ready),
    .res_addr(lane_res_addr),
    .res_data(lane_res_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_addr(rsp_addr),
    .rsp_data(rsp_data),
    .coef_valid(coef_valid),
    .coef_addr(coef_addr),
    .coef_data(coef_data)
  );

  // Chain the scan segments and the tone stream through the lanes
  assign lane_scan_in[0] = scan_in[3:0];
  assign lane_scan_in[1] = lane_scan_out[0];
  assign scan_out[3:0] = lane_scan_out[1];
  assign lane_scan_in[2] = scan_in[7:4];
  assign lane_scan_in[3] = lane_scan_out[2];
  assign scan_out[7:4] = lane_scan_out[3];

  assign lane_tone_in[0] = tone_in;
  assign lane_tone_in[1] = lane_tone_out[0];
  assign lane_tone_in[2] = lane_tone_out[1];
  assign lane_tone_in[3] = lane_tone_out[2];
  assign tone_out = lane_tone_out[3];

  // Place the four lanes, north to south
  lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[0]),
    .scan_out(lane_scan_out[0]),
    .cmd_valid(lane_cmd_valid[0]),
    .cmd_ready(lane_cmd_ready[0]),
    .cmd_last(lane_cmd_last[0]),
    .cmd_data(lane_cmd_data[0]),
    .res_valid(lane_res_valid[0]),
    .res_ready(lane_res_ready[0]),
    .res_addr(lane_res_addr[0]),
    .res_data(lane_res_data[0]),
    .cfg_initial_diagonal(initial_diagonal),
    .sts_ready(sts_ready[0]),
    .sts_commit(sts_commit[0]),
    .sts_reject(sts_reject[0]),
    .tone_in(lane_tone_in[0]),
    .tone_out(lane_tone_out[0])
  );

  lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[1]),
    .scan_out(lane_scan_out[1]),
    .cmd_valid(lane_cmd_valid[1]),
    .cmd_ready(lane_cmd_ready[1]),
    .cmd_last(lane_cmd_last[1]),
    .cmd_data(lane_cmd_data[1]),
    .res_valid(lane_res_valid[1]),
    .res_ready(lane_res_ready[1]),
    .res_addr(lane_res_addr[1]),
    .res_data(lane_res_data[1]),
    .cfg_initial_diagonal(initial_diagonal),
    .sts_ready(sts_ready[1]),
    .sts_commit(sts_commit[1]),
    .sts_reject(sts_reject[1]),
    .tone_in(lane_tone_in[1]),
    .tone_out(lane_tone_out[1])
  );

  lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[2]),
    .scan_out(lane_scan_out[2]),
    .cmd_valid(lane_cmd_valid[2]),
    .cmd_ready(lane_cmd_ready[2]),
    .cmd_last(lane_cmd_last[2]),
    .cmd_data(lane_cmd_data[2]),
    .res_valid(lane_res_valid[2]),
    .res_ready(lane_res_ready[2]),
    .res_addr(lane_res_addr[2]),
    .res_data(lane_res_data[2]),
    .cfg_initial_diagonal(initial_diagonal),
    .sts_ready(sts_ready[2]),
    .sts_commit(sts_commit[2]),
    .sts_reject(sts_reject[2]),
    .tone_in(lane_tone_in[2]),
    .tone_out(lane_tone_out[2])
  );

  lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[3]),
    .scan_out(lane_scan_out[3]),
    .cmd_valid(lane_cmd_valid[3]),
    .cmd_ready(lane_cmd_ready[3]),
    .cmd_last(lane_cmd_last[3]),
    .cmd_data(lane_cmd_data[3]),
    .res_valid(lane_res_valid[3]),
    .res_ready(lane_res_ready[3]),
    .res_addr(lane_res_addr[3]),
    .res_data(lane_res_data[3]),
    .cfg_initial_diagonal(initial_diagonal),
    .sts_ready(sts_ready[3]),
    .sts_commit(sts_commit[3]),
    .sts_reject(sts_reject[3]),
    .tone_in(lane_tone_in[3]),
    .tone_out(lane_tone_out[3])
  );

  // Check the ingress handshake
  // Judge in_ready from the second edge of a reset on, because a simulation that starts in reset sees no falling edge
  assert property (@(posedge clk) !rst_n && $past(!rst_n) |-> !in_ready)
    else $error("tracker: in_ready high during reset");
  assert property (@(posedge clk) disable iff (!top_rst_n) in_valid && in_ready |-> lanes_ready)
    else $error("tracker: ingress beat accepted before every lane was ready");
  assert property (@(posedge clk) disable iff (!top_rst_n) in_valid && !in_ready |=> in_valid && $stable(in_data) && $stable(in_last))
    else $error("tracker: the sender changed a beat before it was taken");

endmodule
