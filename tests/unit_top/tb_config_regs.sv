// Configuration register testbench

module tb_config_regs;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_valid = 1'b0;
  logic        reg_ready;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0]  sts_ready = 4'd0;
  logic [3:0]  sts_commit = 4'd0;
  logic [3:0]  sts_reject = 4'd0;
  logic        malformed = 1'b0;
  logic        lanes_ready;
  logic        events_enabled;
  logic [23:0] initial_diagonal;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic [7:0]  rsp_addr;
  logic [31:0] rsp_data;

  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] data;
  } response_t;

  response_t expected [$];
  int        errors = 0;
  int        responses = 0;
  int        ready_percent = 60;
  int        event_percent = 0;
  logic      pulses_on = 1'b0;
  logic [31:0] model_control = 32'd1;
  logic [31:0] model_diagonal = 32'h10_0000;
  logic [31:0] model_commit = 32'd0;
  logic [31:0] model_reject = 32'd0;
  logic [31:0] model_malformed = 32'd0;
  logic [3:0]  commit_seen = 4'd0;
  logic [3:0]  reject_seen = 4'd0;
  logic [3:0]  status_seen = 4'd0;

  always #5 clk = !clk;

  config_regs dut (
    .clk(clk),
    .rst_n(rst_n),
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

  function automatic logic [31:0] ones(input logic [3:0] bits);
    return 32'(bits[0]) + 32'(bits[1]) + 32'(bits[2]) + 32'(bits[3]);
  endfunction

  // Model the registers one edge at a time
  // Lane pulses and status take one register stage before they count.
  always @(posedge clk) begin
    if (rst_n) begin
      logic write;
      if (events_enabled != model_control[0] || {8'd0, initial_diagonal} != model_diagonal) begin
        $display("ERROR: outputs %b %h, model %b %h", events_enabled, initial_diagonal, model_control[0], model_diagonal);
        errors++;
      end
      if (lanes_ready != &status_seen) begin
        $display("ERROR: lanes_ready %b with status %b", lanes_ready, status_seen);
        errors++;
      end
      write = reg_valid && reg_ready && reg_write;
      if (reg_valid && reg_ready && !reg_write) begin
        logic [31:0] value;
        case (reg_addr)
          8'h00: value = 32'h4A4E_0002;
          8'h01: value = model_control;
          8'h02: value = model_diagonal;
          8'h03: value = {28'd0, status_seen};
          8'h04: value = model_commit;
          8'h05: value = model_reject;
          8'h06: value = model_malformed;
          default: value = 32'd0;
        endcase
        expected.push_back('{addr: reg_addr, data: value});
      end
      if (write && reg_addr == 8'h01) begin
        model_control = {31'd0, reg_wdata[0]};
      end
      if (write && reg_addr == 8'h02) begin
        model_diagonal = {8'd0, reg_wdata[23:0]};
      end
      // Restart a written counter with the events of its own cycle
      model_commit = (write && reg_addr == 8'h04 ? 32'd0 : model_commit) + ones(commit_seen);
      model_reject = (write && reg_addr == 8'h05 ? 32'd0 : model_reject) + ones(reject_seen);
      model_malformed = (write && reg_addr == 8'h06 ? 32'd0 : model_malformed) + 32'(malformed);
      if (rsp_valid && rsp_ready) begin
        responses++;
        if (expected.size() == 0) begin
          $display("ERROR: response %h %h with none expected", rsp_addr, rsp_data);
          errors++;
        end else begin
          if (rsp_addr != expected[0].addr || rsp_data != expected[0].data) begin
            $display("ERROR: response %h %h, expected %h %h", rsp_addr, rsp_data, expected[0].addr, expected[0].data);
            errors++;
          end
          void'(expected.pop_front());
        end
      end
      if (!reg_write && reg_valid && reg_ready && expected.size() > 2) begin
        $display("ERROR: read taken with the queue full");
        errors++;
      end
    end
    commit_seen <= rst_n ? sts_commit : 4'd0;
    reject_seen <= rst_n ? sts_reject : 4'd0;
    status_seen <= rst_n ? sts_ready : 4'd0;
  end

  // Drive the lane pulses and the response sink
  always @(posedge clk) begin
    #1;
    rsp_ready = $urandom_range(99) < ready_percent;
    sts_commit = pulses_on ? 4'($urandom) & 4'($urandom) : 4'd0;
    sts_reject = pulses_on ? 4'($urandom) & 4'($urandom) & 4'($urandom) : 4'd0;
    malformed = pulses_on && $urandom_range(3) == 0;
  end

  // Issue one register request and wait until it is taken
  task automatic request(input logic write, input logic [7:0] addr, input logic [31:0] data);
    #1;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(posedge clk iff reg_ready);
    #1;
    reg_valid = 1'b0;
  endtask

  task automatic wait_drained(input string name);
    int cycles;
    cycles = 0;
    while (expected.size() != 0 && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (3) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %s: %0d responses missing", name, expected.size());
      errors++;
    end
    $display("%s: %0d responses checked", name, responses);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Check that lanes_ready follows the lanes one by one
    for (int lane = 0; lane < 4; lane++) begin
      #1;
      sts_ready[lane] = 1'b1;
      repeat (3) @(posedge clk);
    end

    // Read every address, STATUS among them
    for (int addr = 0; addr < 10; addr++) begin
      request(1'b0, 8'(addr), 32'd0);
    end
    request(1'b0, 8'hFF, 32'd0);
    wait_drained("reset values");

    // Write every address, then read it back
    for (int addr = 0; addr < 8; addr++) begin
      request(1'b1, 8'(addr), 32'hFFFF_FFFF);
      request(1'b0, 8'(addr), 32'd0);
    end
    request(1'b1, 8'h01, 32'h0000_0000);
    request(1'b0, 8'h01, 32'd0);
    request(1'b1, 8'h02, 32'h0012_3456);
    request(1'b0, 8'h02, 32'd0);
    wait_drained("writes");

    // Count lane and parser events, with clears landing among them
    pulses_on = 1'b1;
    for (int count = 0; count < 3000; count++) begin
      int choice;
      choice = $urandom_range(9);
      if (choice < 6) begin
        request(1'b0, 8'($urandom_range(4, 6)), 32'd0);
      end else if (choice < 9) begin
        request(1'b1, 8'($urandom_range(4, 6)), 32'($urandom));
      end else begin
        repeat ($urandom_range(20)) @(posedge clk);
      end
    end
    pulses_on = 1'b0;
    wait_drained("counters");

    // Hold the sink off and fill the response queue
    ready_percent = 0;
    repeat (2) @(posedge clk);
    request(1'b0, 8'h00, 32'd0);
    request(1'b0, 8'h01, 32'd0);
    begin
      int write_wait;
      int read_wait;
      write_wait = 0;
      #1;
      reg_valid = 1'b1;
      reg_write = 1'b1;
      reg_addr = 8'h01;
      reg_wdata = 32'd1;
      @(posedge clk);
      while (!reg_ready) begin
        write_wait++;
        @(posedge clk);
      end
      #1;
      reg_write = 1'b0;
      reg_addr = 8'h00;
      read_wait = 0;
      repeat (20) begin
        @(posedge clk);
        if (!reg_ready) begin
          read_wait++;
        end
      end
      ready_percent = 100;
      @(posedge clk iff reg_ready);
      #1;
      reg_valid = 1'b0;
      $display("full queue: write waited %0d cycles, read held off for %0d cycles", write_wait, read_wait);
      if (write_wait != 0 || read_wait != 20) begin
        $display("ERROR: the full queue held off a write or let a read in");
        errors++;
      end
    end
    wait_drained("full queue");

    // Let a counter wrap
    ready_percent = 60;
    force dut.commit_count = 32'hFFFF_FFFE;
    @(posedge clk);
    #1;
    release dut.commit_count;
    model_commit = 32'hFFFF_FFFE;
    sts_commit = 4'b0111;
    @(posedge clk);
    #1;
    sts_commit = 4'b0000;
    repeat (3) @(posedge clk);
    request(1'b0, 8'h04, 32'd0);
    wait_drained("wrap");

    $display("tb_config_regs: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "tb_config_regs FAIL");
    end
    $display("tb_config_regs PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "tb_config_regs FAIL: time-out");
  end

endmodule
