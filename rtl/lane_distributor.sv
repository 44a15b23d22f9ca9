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
  logic [1:0]        target_held;
  logic [1:0]        copy_index;
  logic              broadcast;
  logic [1:0]        target;
  logic              place;
  logic [1:0]        bus_free;
  logic [1:0][1:0]   bus_valid;
  logic [1:0][1:0]   bus_ready;
  logic [1:0]        bus_last;
  logic [1:0][127:0] bus_data;

  // Route the packet from its header
  assign broadcast = first_beat && cmd_data[127:120] == TYPE_INITIALIZE && cmd_data[9];
  assign target = broadcast ? copy_index : (first_beat ? cmd_data[1:0] : target_held);

  // Place the beat on the bus of the target's half
  assign bus_free[0] = bus_valid[0] == 2'b00 || (bus_valid[0] & bus_ready[0]) != 2'b00;
  assign bus_free[1] = bus_valid[1] == 2'b00 || (bus_valid[1] & bus_ready[1]) != 2'b00;
  assign place = cmd_valid && bus_free[target[1]];
  assign cmd_ready = place && (!broadcast || copy_index == 2'd3);

  // Track packets and broadcast copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
      target_held <= 2'd0;
      copy_index <= 2'd0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        first_beat <= cmd_last;
        target_held <= target;
      end
      if (place && broadcast) begin
        copy_index <= copy_index + 2'd1;
      end
    end
  end

  // Drive the valid wires of each half bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (bus_free[half]) begin
          bus_valid[half] <= 2'b00;
          if (place && target[1] == half[0]) begin
            bus_valid[half] <= target[0] ? 2'b10 : 2'b01;
          end
        end
      end
    end
  end

  // Drive the shared data and last wires
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (place && bus_free[half] && target[1] == half[0]) begin
        bus_data[half] <= cmd_data;
        bus_last[half] <= cmd_last;
      end
    end
  end

  // Register the commands beside lanes 0 and 1
  skid_buffer #(
    .WIDTH(129)
  ) u_slice0 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(bus_valid[0][0]),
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
    .in_valid(bus_valid[0][1]),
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
    .in_valid(bus_valid[1][0]),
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
    .in_valid(bus_valid[1][1]),
    .in_ready(bus_ready[1][1]),
    .in_data({bus_last[1], bus_data[1]}),
    .out_valid(lane_cmd_valid[3]),
    .out_ready(lane_cmd_ready[3]),
    .out_data({lane_cmd_last[3], lane_cmd_data[3]})
  );

  // Check the handshakes
  assert property (@(posedge clk) disable iff (!rst_n) cmd_valid && !cmd_ready |=> cmd_valid && $stable(cmd_data) && $stable(cmd_last))
    else $error("lane_distributor: command beat changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) cmd_valid && broadcast |-> cmd_last)
    else $error("lane_distributor: broadcast initialize longer than one beat");

endmodule
