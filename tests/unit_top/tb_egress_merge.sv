// Egress merge testbench

module tb_egress_merge;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              events_enabled = 1'b1;
  logic [3:0]        res_valid = 4'd0;
  logic [3:0]        res_ready;
  logic [3:0][9:0]   res_addr = '0;
  logic [3:0][127:0] res_data = '0;
  logic              rsp_valid = 1'b0;
  logic              rsp_ready;
  logic [7:0]        rsp_addr = '0;
  logic [31:0]       rsp_data = '0;
  logic              coef_valid;
  logic [11:0]       coef_addr;
  logic [127:0]      coef_data;

  typedef struct packed {
    logic [1:0]   lane;
    logic [9:0]   addr;
    logic [127:0] data;
  } result_t;

  typedef struct packed {
    logic [2:0]   source;
    logic [11:0]  addr;
    logic [127:0] data;
  } word_t;

  // Keep one flat queue for each side, because arrays of queues are not
  // handled alike by the two simulators
  result_t lane_queue [$];
  word_t   expected [$];
  word_t   register_queue [$];
  int      errors = 0;
  int      words_out = 0;
  int      events_sent = 0;
  int      events_dropped = 0;
  int      valid_percent = 60;
  int      rsp_percent = 30;
  int      busy_cycles = 0;
  int      finish_at [4];

  always #5 clk = !clk;

  egress_merge dut (
    .clk(clk),
    .rst_n(rst_n),
    .events_enabled(events_enabled),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_addr(res_addr),
    .res_data(res_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_addr(rsp_addr),
    .rsp_data(rsp_data),
    .coef_valid(coef_valid),
    .coef_addr(coef_addr),
    .coef_data(coef_data)
  );

  // Queue the eight result beats of one group of a lane
  task automatic queue_group(input int lane, input logic [5:0] index);
    for (int word = 0; word < 8; word++) begin
      result_t beat;
      beat.lane = 2'(lane);
      beat.addr = {1'b0, index, 3'(word)};
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      lane_queue.push_back(beat);
    end
  endtask

  // Queue one rejection event of a lane
  task automatic queue_event(input int lane, input logic [5:0] index, input logic [2:0] column);
    result_t beat;
    beat.lane = 2'(lane);
    beat.addr = {1'b1, index, column};
    beat.data = {$urandom, $urandom, $urandom, $urandom};
    lane_queue.push_back(beat);
  endtask

  // Queue one register read response
  task automatic queue_response(input logic [7:0] addr);
    word_t response;
    response.source = 3'd4;
    response.addr = {4'd0, addr};
    response.data = {96'd0, $urandom};
    register_queue.push_back(response);
  endtask

  // Predict the egress word of every beat a lane hands over
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (res_valid[lane] && res_ready[lane]) begin
          if (res_addr[lane][9]) begin
            events_sent++;
            if (events_enabled) begin
              expected.push_back('{source: 3'(lane), addr: {4'hC, res_addr[lane][8:3], 2'(lane)}, data: {125'd0, res_addr[lane][2:0]}});
            end else begin
              events_dropped++;
            end
          end else begin
            expected.push_back('{source: 3'(lane), addr: {1'b0, res_addr[lane][8:3], 2'(lane), res_addr[lane][2:0]}, data: res_data[lane]});
          end
        end
      end
      if (rsp_valid && rsp_ready) begin
        expected.push_back('{source: 3'd4, addr: {4'h8, rsp_addr}, data: {96'd0, rsp_data}});
      end
    end
  end

  // Match every egress word against its source's queue
  always @(posedge clk) begin
    if (rst_n && coef_valid) begin
      int source;
      words_out++;
      if (coef_addr[11:8] == 4'h8) begin
        source = 4;
      end else if (coef_addr[11:10] == 2'b11) begin
        source = int'(coef_addr[1:0]);
      end else if (!coef_addr[11]) begin
        source = int'(coef_addr[4:3]);
      end else begin
        source = -1;
      end
      if (source < 0) begin
        $display("ERROR: egress word at unused address %h", coef_addr);
        errors++;
      end else begin
        int position;
        position = -1;
        for (int index = 0; index < expected.size(); index++) begin
          if (position < 0 && int'(expected[index].source) == source) begin
            position = index;
          end
        end
        if (position < 0) begin
          $display("ERROR: egress word %h %h with nothing expected from source %0d", coef_addr, coef_data, source);
          errors++;
        end else begin
          if (coef_addr != expected[position].addr || coef_data != expected[position].data) begin
            $display("ERROR: source %0d gave %h %h, expected %h %h", source, coef_addr, coef_data, expected[position].addr, expected[position].data);
            errors++;
          end
          expected.delete(position);
          if (source < 4) begin
            finish_at[source] = words_out;
          end
        end
      end
    end
  end

  // Drive the lanes and the register responses
  always @(posedge clk) begin
    logic [3:0] taken;
    logic       response_taken;
    taken = res_valid & res_ready;
    response_taken = rsp_valid && rsp_ready;
    #1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!res_valid[lane] || taken[lane]) begin
        int position;
        position = -1;
        for (int index = 0; index < lane_queue.size(); index++) begin
          if (position < 0 && int'(lane_queue[index].lane) == lane) begin
            position = index;
          end
        end
        res_valid[lane] = position >= 0 && $urandom_range(99) < valid_percent;
        if (res_valid[lane]) begin
          res_addr[lane] = lane_queue[position].addr;
          res_data[lane] = lane_queue[position].data;
          lane_queue.delete(position);
        end else begin
          res_addr[lane] = 10'($urandom);
          res_data[lane] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
    if (!rsp_valid || response_taken) begin
      rsp_valid = register_queue.size() != 0 && $urandom_range(99) < rsp_percent;
      if (rsp_valid) begin
        rsp_addr = register_queue[0].addr[7:0];
        rsp_data = register_queue[0].data[31:0];
        void'(register_queue.pop_front());
      end else begin
        rsp_addr = 8'($urandom);
        rsp_data = $urandom;
      end
    end
  end

  function automatic int pending();
    return lane_queue.size() + register_queue.size() + expected.size() + int'(rsp_valid) + int'(res_valid[0]) + int'(res_valid[1]) + int'(res_valid[2]) + int'(res_valid[3]);
  endfunction

  task automatic wait_drained(input string name);
    int cycles;
    int words_before;
    cycles = 0;
    words_before = words_out;
    busy_cycles = 0;
    while (pending() != 0 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
      if (coef_valid) begin
        busy_cycles = cycles;
      end
    end
    repeat (10) @(posedge clk);
    if (pending() != 0) begin
      $display("ERROR: %s: %0d words still pending", name, pending());
      errors++;
    end
    $display("%s: %0d words out in %0d cycles", name, words_out - words_before, busy_cycles);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Finish four lanes together with register data beside them
    valid_percent = 100;
    rsp_percent = 100;
    for (int lane = 0; lane < 4; lane++) begin
      queue_group(lane, 6'(lane + 5));
    end
    queue_response(8'h00);
    queue_response(8'h04);
    wait_drained("four lanes together");
    if (busy_cycles > 34 + 8) begin
      $display("ERROR: 34 words took %0d cycles", busy_cycles);
      errors++;
    end

    // Check that round-robin lets the four lanes finish close together
    begin
      int first;
      int last;
      first = finish_at[0];
      last = finish_at[0];
      for (int lane = 1; lane < 4; lane++) begin
        first = finish_at[lane] < first ? finish_at[lane] : first;
        last = finish_at[lane] > last ? finish_at[lane] : last;
      end
      $display("lanes finished between word %0d and word %0d", first, last);
      if (last - first > 6) begin
        $display("ERROR: lanes finished %0d words apart", last - first);
        errors++;
      end
    end

    // Repeat with events in every lane
    for (int round = 0; round < 20; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        queue_group(lane, 6'($urandom));
        queue_event(lane, 6'($urandom), 3'($urandom));
      end
      queue_response(8'($urandom_range(7)));
    end
    wait_drained("four lanes with events");

    // Mix at random rates
    valid_percent = 40;
    rsp_percent = 20;
    for (int round = 0; round < 200; round++) begin
      int lane;
      lane = $urandom_range(3);
      if ($urandom_range(3) == 0) begin
        queue_event(lane, 6'($urandom), 3'($urandom));
      end else begin
        queue_group(lane, 6'($urandom));
      end
      if ($urandom_range(4) == 0) begin
        queue_response(8'($urandom_range(7)));
      end
    end
    wait_drained("random mix");

    // Drop events while CONTROL bit 0 is clear
    #1;
    events_enabled = 1'b0;
    valid_percent = 100;
    for (int round = 0; round < 30; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        queue_event(lane, 6'($urandom), 3'($urandom));
        if ($urandom_range(1) == 0) begin
          queue_group(lane, 6'($urandom));
        end
      end
      queue_response(8'($urandom_range(7)));
    end
    wait_drained("events disabled");
    #1;
    events_enabled = 1'b1;

    $display("tb_egress_merge: %0d words out, %0d events sent, %0d dropped, %0d errors", words_out, events_sent, events_dropped, errors);
    if (events_dropped == 0) begin
      $display("ERROR: no event was dropped");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tb_egress_merge FAIL");
    end
    $display("tb_egress_merge PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "tb_egress_merge FAIL: time-out");
  end

endmodule
