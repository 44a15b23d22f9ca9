// Lane distributor testbench

module tb_lane_distributor;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              cmd_valid = 1'b0;
  logic              cmd_ready;
  logic              cmd_last = 1'b0;
  logic [127:0]      cmd_data = '0;
  logic [3:0]        lane_cmd_valid;
  logic [3:0]        lane_cmd_ready = 4'd0;
  logic [3:0]        lane_cmd_last;
  logic [3:0][127:0] lane_cmd_data;

  typedef struct packed {
    logic [1:0]   lane;
    logic         last;
    logic [127:0] data;
  } beat_t;

  // Keep flat queues tagged by lane, because arrays of queues are not
  // handled alike by the two simulators
  beat_t send_queue [$];
  beat_t expected [$];
  int    errors = 0;
  int    delivered [4];
  int    broadcasts = 0;
  int    stalls = 0;
  int    valid_percent = 80;
  int    ready_percent [4] = '{70, 70, 70, 70};

  always #5 clk = !clk;

  lane_distributor dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .lane_cmd_valid(lane_cmd_valid),
    .lane_cmd_ready(lane_cmd_ready),
    .lane_cmd_last(lane_cmd_last),
    .lane_cmd_data(lane_cmd_data)
  );

  // Queue a packet and the beats each lane must see
  task automatic queue_packet(input int kind);
    logic [127:0] header;
    logic [1:0]   lane;
    header = {$urandom, $urandom, $urandom, $urandom};
    lane = header[1:0];
    if (kind == 0) begin
      header[127:120] = 8'h01;
      send_queue.push_back('{lane: lane, last: 1'b0, data: header});
      expected.push_back('{lane: lane, last: 1'b0, data: header});
      for (int index = 1; index < 3; index++) begin
        logic [127:0] beat;
        beat = {$urandom, $urandom, $urandom, $urandom};
        send_queue.push_back('{lane: lane, last: index == 2, data: beat});
        expected.push_back('{lane: lane, last: index == 2, data: beat});
      end
    end else begin
      header[127:120] = 8'h02;
      header[9] = kind == 2;
      send_queue.push_back('{lane: lane, last: 1'b1, data: header});
      if (kind == 2) begin
        for (int copy = 0; copy < 4; copy++) begin
          expected.push_back('{lane: 2'(copy), last: 1'b1, data: header});
        end
      end else begin
        expected.push_back('{lane: lane, last: 1'b1, data: header});
      end
    end
  endtask

  // Match every beat a lane takes against that lane's next expected beat
  always @(posedge clk) begin
    if (rst_n) begin
      if (cmd_valid && cmd_ready && cmd_data[127:120] == 8'h02 && cmd_data[9]) begin
        broadcasts++;
      end
      if (cmd_valid && !cmd_ready) begin
        stalls++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_cmd_valid[lane] && lane_cmd_ready[lane]) begin
          int position;
          position = -1;
          for (int index = 0; index < expected.size(); index++) begin
            if (position < 0 && int'(expected[index].lane) == lane) begin
              position = index;
            end
          end
          delivered[lane]++;
          if (position < 0) begin
            $display("ERROR: lane %0d took %h with nothing expected", lane, lane_cmd_data[lane]);
            errors++;
          end else begin
            if (lane_cmd_data[lane] != expected[position].data || lane_cmd_last[lane] != expected[position].last) begin
              $display("ERROR: lane %0d took %b %h, expected %b %h", lane, lane_cmd_last[lane], lane_cmd_data[lane], expected[position].last, expected[position].data);
              errors++;
            end
            expected.delete(position);
          end
        end
      end
    end
  end

  // Drive the parser side and the lanes
  always @(posedge clk) begin
    logic taken;
    taken = cmd_valid && cmd_ready;
    #1;
    if (!cmd_valid || taken) begin
      if (taken) begin
        void'(send_queue.pop_front());
      end
      cmd_valid = send_queue.size() != 0 && $urandom_range(99) < valid_percent;
      if (cmd_valid) begin
        cmd_last = send_queue[0].last;
        cmd_data = send_queue[0].data;
      end else begin
        cmd_last = 1'($urandom);
        cmd_data = {$urandom, $urandom, $urandom, $urandom};
        cmd_data[127:120] = 8'($urandom_range(2, 1));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_cmd_ready[lane] = $urandom_range(99) < ready_percent[lane];
    end
  end

  task automatic wait_drained(input string name);
    int cycles;
    cycles = 0;
    while ((send_queue.size() != 0 || expected.size() != 0) && cycles < 50000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (5) @(posedge clk);
    if (send_queue.size() != 0 || expected.size() != 0) begin
      $display("ERROR: %s: %0d beats unsent, %0d undelivered", name, send_queue.size(), expected.size());
      errors++;
    end
    $display("%s: lanes took %0d %0d %0d %0d beats, %0d broadcasts so far", name, delivered[0], delivered[1], delivered[2], delivered[3], broadcasts);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // Route every kind under random backpressure
    for (int count = 0; count < 500; count++) begin
      queue_packet($urandom_range(2));
    end
    wait_drained("random");

    // Stream with every lane ready
    valid_percent = 100;
    ready_percent = '{100, 100, 100, 100};
    for (int count = 0; count < 300; count++) begin
      queue_packet($urandom_range(2));
    end
    wait_drained("streaming");

    // Check that the slices pass one beat a cycle without broadcasts
    for (int count = 0; count < 300; count++) begin
      queue_packet($urandom_range(1));
    end
    repeat (2) @(posedge clk);
    stalls = 0;
    wait_drained("full rate");
    if (stalls != 0) begin
      $display("ERROR: full rate: %0d stalled cycles with every lane ready", stalls);
      errors++;
    end

    // Starve one lane of each half
    ready_percent = '{5, 100, 100, 5};
    for (int count = 0; count < 200; count++) begin
      queue_packet($urandom_range(2));
    end
    wait_drained("slow lanes 0 and 3");

    // Send broadcasts only
    ready_percent = '{60, 60, 60, 60};
    for (int count = 0; count < 100; count++) begin
      queue_packet(2);
    end
    wait_drained("broadcast");

    $display("tb_lane_distributor: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "tb_lane_distributor FAIL");
    end
    $display("tb_lane_distributor PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "tb_lane_distributor FAIL: time-out");
  end

endmodule
