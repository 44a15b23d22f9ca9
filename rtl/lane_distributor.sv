// Command distribution to the lanes

module lane_distributor (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic               cmd_last,
  input  logic [127:0]       cmd_data,

  output logic [3:0]         lane_cmd_valid,
  input  logic [3:0]         lane_cmd_ready,
  output logic [3:0]         lane_cmd_last,
  output logic [3:0][127:0]  lane_cmd_data
);

  localparam logic [7:0] TYPE_INITIALIZE = 8'h02;

  logic              first_beat;
  logic [1:0]        lane_held;
  logic              header_broadcast;
  logic [1:0]        header_lane;
  logic              beat_valid;
  logic              beat_taken;
  logic              beat_broadcast;
  logic [1:0]        beat_lane;
  logic              beat_last;
  logic [127:0]      beat_data;
  logic [1:0]        copy_index;
  logic [1:0]        target;
  logic              place;
  logic [1:0]        bus_free;
  logic [1:0]        bus_valid;
  logic [1:0]        bus_lane;
  logic [1:0][1:0]   bus_ready;
  logic [1:0]        bus_last;
  logic [1:0][127:0] bus_data;

  // Route each beat from its packet's header
  assign header_broadcast = first_beat && cmd_data[127:120] == TYPE_INITIALIZE && cmd_data[9];
  assign header_lane = first_beat ? cmd_data[1:0] : lane_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
      lane_held <= 2'd0;
    end else if (cmd_valid && cmd_ready) begin
      first_beat <= cmd_last;
      lane_held <= header_lane;
    end
  end

  // Hold the routed beat in a slice of its own
  // The route travels with the beat, so the halves' ready reaches this slice through a few gates
  // and never through the header decode or back into the parser.
  skid_buffer #(
    .WIDTH(132)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(cmd_valid),
    .in_ready(cmd_ready),
    .in_data({header_broadcast, header_lane, cmd_last, cmd_data}),
    .out_valid(beat_valid),
    .out_ready(beat_taken),
    .out_data({beat_broadcast, beat_lane, beat_last, beat_data})
  );

  // Place the beat in the slice of the target's half, once for each lane of a broadcast
  assign target = beat_broadcast ? copy_index : beat_lane;
  assign place = beat_valid && bus_free[target[1]];
  assign beat_taken = place && (!beat_broadcast || copy_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_index <= 2'd0;
    end else if (place && beat_broadcast) begin
      copy_index <= copy_index + 2'd1;
    end
  end

  // Drive each half's bus from a slice at the middle of the strip
  // The slice's registered ready is all that the parser side sees of a half, and the long run to a
  // lane's own slice starts and ends at flops.
  skid_buffer #(
    .WIDTH(130)
  ) u_half0 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(place && !target[1]),
    .in_ready(bus_free[0]),
    .in_data({target[0], beat_last, beat_data}),
    .out_valid(bus_valid[0]),
    .out_ready(bus_ready[0][bus_lane[0]]),
    .out_data({bus_lane[0], bus_last[0], bus_data[0]})
  );

  skid_buffer #(
    .WIDTH(130)
  ) u_half1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(place && target[1]),
    .in_ready(bus_free[1]),
    .in_data({target[0], beat_last, beat_data}),
    .out_valid(bus_valid[1]),
    .out_ready(bus_ready[1][bus_lane[1]]),
    .out_data({bus_lane[1], bus_last[1], bus_data[1]})
  );

  // Register the commands beside lanes 0 and 1
  skid_buffer #(
    .WIDTH(129)
  ) u_slice0 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(bus_valid[0] && bus_lane[0] == 1'b0),
    .in_ready(bus_ready[0][0]),
    .in_data({bus_last[0], bus_data[0]}),
    .out_valid(lane_cmd_valid[0]),
    .out_ready(lane_cmd_ready[0]),
    .out_data({lane_cmd_last[0], lane_cmd_data[0]})
  );

  skid_buffer #(
    .WIDTH(129)
  ) u_slice1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(bus_valid[0] && bus_lane[0] == 1'b1),
    .in_ready(bus_ready[0][1]),
    .in_data({bus_last[0], bus_data[0]}),
    .out_valid(lane_cmd_valid[1]),
    .out_ready(lane_cmd_ready[1]),
    .out_data({lane_cmd_last[1], lane_cmd_data[1]})
  );

  // Register the commands beside lanes 2 and 3
  skid_buffer #(
    .WIDTH(129)
  ) u_slice2 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(bus_valid[1] && bus_lane[1] == 1'b0),
    .in_ready(bus_ready[1][0]),
    .in_data({bus_last[1], bus_data[1]}),
    .out_valid(lane_cmd_valid[2]),
    .out_ready(lane_cmd_ready[2]),
    .out_data({lane_cmd_last[2], lane_cmd_data[2]})
  );

  skid_buffer #(
    .WIDTH(129)
  ) u_slice3 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(bus_valid[1] && bus_lane[1] == 1'b1),
    .in_ready(bus_ready[1][1]),
    .in_data({bus_last[1], bus_data[1]}),
    .out_valid(lane_cmd_valid[3]),
    .out_ready(lane_cmd_ready[3]),
    .out_data({lane_cmd_last[3], lane_cmd_data[3]})
  );

  // Check the handshakes
  assert property (@(posedge clk) disable iff (!rst_n) cmd_valid && !cmd_ready |=> cmd_valid && $stable(cmd_data) && $stable(cmd_last))
    else $error("lane_distributor: command beat changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) cmd_valid && header_broadcast |-> cmd_last)
    else $error("lane_distributor: broadcast initialize longer than one beat");

endmodule
