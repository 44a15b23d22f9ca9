// Ingress parser testbench

module tb_ingress_parser;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lanes_ready = 1'b0;
  logic [23:0]  initial_diagonal = 24'h10_0000;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic         cmd_valid;
  logic         cmd_ready = 1'b0;
  logic         cmd_last;
  logic [127:0] cmd_data;
  logic         reg_valid;
  logic         reg_ready = 1'b0;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         malformed;
  logic         lanes_were_ready = 1'b0;

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } request_t;

  beat_t    send_queue [$];
  beat_t    packet [$];
  beat_t    expected_cmd [$];
  request_t expected_reg [$];
  int       errors = 0;
  int       expected_malformed = 0;
  int       seen_malformed = 0;
  int       seen_cmd = 0;
  int       seen_reg = 0;
  int       accepted = 0;
  int       cmd_ready_percent = 70;
  int       reg_ready_percent = 70;
  int       valid_percent = 80;
  int       kind_count [11];
  string    kind_name [11] = '{"correction", "truncated correction", "overlong correction", "initialize",
                               "overlong initialize", "write", "read", "overlong write or read",
                               "unknown type", "overlong unknown type", "type zero"};

  always #5 clk = !clk;

  ingress_parser dut (
    .clk(clk),
    .rst_n(rst_n),
    .lanes_ready(lanes_ready),
    .initial_diagonal(initial_diagonal),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_last(in_last),
    .in_data(in_data),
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

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Queue one packet of the given kind
  task automatic queue_packet(input int kind);
    logic [127:0] header;
    int           beats;
    header = random_beat();
    case (kind)
      0: begin
        header[127:120] = 8'h01;
        beats = 3;
      end
      1: begin
        header[127:120] = 8'h01;
        beats = $urandom_range(2, 1);
      end
      2: begin
        header[127:120] = 8'h01;
        beats = $urandom_range(7, 4);
      end
      3: begin
        header[127:120] = 8'h02;
        beats = 1;
      end
      4: begin
        header[127:120] = 8'h02;
        beats = $urandom_range(4, 2);
      end
      5: begin
        header[127:120] = 8'h03;
        header[23:16] = 8'($urandom_range(8));
        beats = 1;
      end
      6: begin
        header[127:120] = 8'h04;
        header[23:16] = 8'($urandom_range(8));
        beats = 1;
      end
      7: begin
        header[127:120] = 8'($urandom_range(4, 3));
        beats = $urandom_range(4, 2);
      end
      8: begin
        header[127:120] = 8'($urandom_range(255, 5));
        beats = 1;
      end
      9: begin
        header[127:120] = 8'($urandom_range(255, 5));
        beats = $urandom_range(5, 2);
      end
      default: begin
        header[127:120] = 8'h00;
        beats = $urandom_range(3, 1);
      end
    endcase
    kind_count[kind]++;
    send_queue.push_back('{last: beats == 1, data: header});
    for (int index = 1; index < beats; index++) begin
      send_queue.push_back('{last: index == beats - 1, data: random_beat()});
    end
  endtask

  // Model the parser on every accepted beat
  always @(posedge clk) begin
    if (!rst_n) begin
      packet.delete();
      if (in_ready) begin
        $display("ERROR: in_ready high in reset");
        errors++;
      end
    end else begin
      if (in_ready && !lanes_were_ready) begin
        $display("ERROR: in_ready high while the lanes are not ready");
        errors++;
      end
      if (in_ready && (cmd_valid || reg_valid)) begin
        $display("ERROR: in_ready high while the path ahead is full");
        errors++;
      end
      if (!in_ready && lanes_were_ready && !cmd_valid && !reg_valid) begin
        $display("ERROR: in_ready low with the lanes ready and the path ahead empty");
        errors++;
      end
      if (in_valid && in_ready) begin
        accepted++;
        packet.push_back('{last: in_last, data: in_data});
        if (in_last) begin
          logic [7:0] kind;
          kind = packet[0].data[127:120];
          if (kind == 8'h01 && packet.size() == 3) begin
            expected_cmd.push_back(packet[0]);
            expected_cmd.push_back(packet[1]);
            expected_cmd.push_back(packet[2]);
            expected_cmd[$ - 2].last = 1'b0;
            expected_cmd[$ - 1].last = 1'b0;
          end else if (kind == 8'h02 && packet.size() == 1) begin
            beat_t forwarded;
            forwarded = packet[0];
            forwarded.data[55:32] = initial_diagonal;
            expected_cmd.push_back(forwarded);
          end else if ((kind == 8'h03 || kind == 8'h04) && packet.size() == 1) begin
            expected_reg.push_back('{write: kind == 8'h03, addr: packet[0].data[23:16], wdata: packet[0].data[63:32]});
          end else begin
            expected_malformed++;
          end
          packet.delete();
        end
      end
      if (cmd_valid && cmd_ready) begin
        seen_cmd++;
        if (expected_cmd.size() == 0) begin
          $display("ERROR: unexpected command beat %h", cmd_data);
          errors++;
        end else begin
          if (cmd_data != expected_cmd[0].data || cmd_last != expected_cmd[0].last) begin
            $display("ERROR: command beat %b %h, expected %b %h", cmd_last, cmd_data, expected_cmd[0].last, expected_cmd[0].data);
            errors++;
          end
          void'(expected_cmd.pop_front());
        end
      end
      if (reg_valid && reg_ready) begin
        seen_reg++;
        if (expected_reg.size() == 0) begin
          $display("ERROR: unexpected register request");
          errors++;
        end else begin
          if (reg_write != expected_reg[0].write || reg_addr != expected_reg[0].addr || (reg_write && reg_wdata != expected_reg[0].wdata)) begin
            $display("ERROR: register request %b %h %h, expected %b %h %h", reg_write, reg_addr, reg_wdata, expected_reg[0].write, expected_reg[0].addr, expected_reg[0].wdata);
            errors++;
          end
          void'(expected_reg.pop_front());
        end
      end
      if (malformed) begin
        seen_malformed++;
      end
    end
    lanes_were_ready <= lanes_ready && rst_n;
  end

  // Drive the source, the sinks and the diagonal register
  always @(posedge clk) begin
    logic taken;
    taken = in_valid && in_ready;
    #1;
    if (!rst_n) begin
      in_valid = 1'b0;
    end else if (!in_valid || taken) begin
      if (taken) begin
        void'(send_queue.pop_front());
      end
      in_valid = send_queue.size() != 0 && $urandom_range(99) < valid_percent;
      if (in_valid) begin
        in_last = send_queue[0].last;
        in_data = send_queue[0].data;
      end else begin
        in_last = 1'($urandom);
        in_data = random_beat();
      end
    end
    cmd_ready = $urandom_range(99) < cmd_ready_percent;
    reg_ready = $urandom_range(99) < reg_ready_percent;
    if ($urandom_range(15) == 0) begin
      initial_diagonal = 24'($urandom);
    end
  end

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while ((send_queue.size() != 0 || in_valid || cmd_valid || reg_valid) && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (5) @(posedge clk);
  endtask

  task automatic check_counts(input string name);
    if (expected_cmd.size() != 0 || expected_reg.size() != 0 || seen_malformed != expected_malformed) begin
      $display("ERROR: %s: %0d command beats and %0d requests missing, %0d of %0d malformed counted", name, expected_cmd.size(), expected_reg.size(), seen_malformed, expected_malformed);
      errors++;
    end
    $display("%s: %0d beats in, %0d command beats, %0d requests, %0d malformed", name, accepted, seen_cmd, seen_reg, seen_malformed);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // Hold the lanes not ready with beats waiting
    for (int kind = 0; kind < 11; kind++) begin
      queue_packet(kind);
    end
    repeat (50) @(posedge clk);
    if (accepted != 0) begin
      $display("ERROR: %0d beats taken before the lanes were ready", accepted);
      errors++;
    end
    #1;
    lanes_ready = 1'b1;
    wait_drained();
    check_counts("every kind once");

    // Mix every kind under random backpressure
    for (int count = 0; count < 600; count++) begin
      queue_packet($urandom_range(10));
    end
    wait_drained();
    check_counts("random backpressure");

    // Stream with no backpressure
    cmd_ready_percent = 100;
    reg_ready_percent = 100;
    valid_percent = 100;
    for (int count = 0; count < 300; count++) begin
      queue_packet($urandom_range(10));
    end
    wait_drained();
    check_counts("streaming");

    // Toggle lane readiness and stall the sinks hard
    cmd_ready_percent = 10;
    reg_ready_percent = 10;
    for (int count = 0; count < 200; count++) begin
      queue_packet($urandom_range(10));
    end
    fork
      begin
        repeat (200) begin
          @(posedge clk);
          #1;
          lanes_ready = $urandom_range(3) != 0;
        end
        lanes_ready = 1'b1;
      end
    join_none
    wait_drained();
    check_counts("stalled sinks");

    // Reset in the middle of a correction, then send whole packets
    valid_percent = 100;
    cmd_ready_percent = 100;
    queue_packet(0);
    queue_packet(3);
    @(posedge clk iff (accepted != 0 && packet.size() == 2));
    #1;
    rst_n = 1'b0;
    send_queue.delete();
    repeat (4) @(posedge clk);
    #1;
    expected_cmd.delete();
    rst_n = 1'b1;
    queue_packet(3);
    queue_packet(5);
    queue_packet(0);
    wait_drained();
    check_counts("reset inside a packet");

    for (int kind = 0; kind < 11; kind++) begin
      $display("sent %0d x %s", kind_count[kind], kind_name[kind]);
    end
    $display("tb_ingress_parser: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "tb_ingress_parser FAIL");
    end
    $display("tb_ingress_parser PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "tb_ingress_parser FAIL: time-out");
  end

endmodule
