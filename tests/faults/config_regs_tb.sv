// Register block counters

`timescale 1ns / 1ps

module config_regs_tb;

  localparam logic [7:0] COMMIT_COUNT    = 8'h04;
  localparam logic [7:0] REJECT_COUNT    = 8'h05;
  localparam logic [7:0] MALFORMED_COUNT = 8'h06;
  localparam int         PULSE_AT        = 20;
  localparam int         EARLIEST        = -3;
  localparam int         LATEST          = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_valid = 1'b0;
  wire         reg_ready;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0]  sts_commit = '0;
  logic [3:0]  sts_reject = '0;
  logic        malformed = 1'b0;
  wire         lanes_ready;
  wire         events_enabled;
  wire  [23:0] initial_diagonal;
  wire         rsp_valid;
  wire  [7:0]  rsp_addr;
  wire  [31:0] rsp_data;

  config_regs dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_valid        (reg_valid),
    .reg_ready        (reg_ready),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .sts_ready        (4'hF),
    .sts_commit       (sts_commit),
    .sts_reject       (sts_reject),
    .malformed        (malformed),
    .lanes_ready      (lanes_ready),
    .events_enabled   (events_enabled),
    .initial_diagonal (initial_diagonal),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (1'b1),
    .rsp_addr         (rsp_addr),
    .rsp_data         (rsp_data)
  );

  always #5 clk = ~clk;

  int          failures = 0;
  int          cycle = 0;
  logic [31:0] answers [$];

  always @(posedge clk) begin
    cycle++;
    if (rsp_valid) answers.push_back(rsp_data);
  end

  initial begin : watchdog
    #1_000_000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  // Inputs change at the falling edge, so each request and pulse lasts one cycle
  task automatic idle(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      reg_valid = 1'b0;
      sts_commit = '0;
      sts_reject = '0;
      malformed = 1'b0;
    end
  endtask

  task automatic request(bit write, logic [7:0] address);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = $urandom();
  endtask

  task automatic pulse(logic [7:0] address, int events);
    logic [3:0] lanes = 4'((1 << events) - 1);
    if (address == COMMIT_COUNT) sts_commit = lanes;
    else if (address == REJECT_COUNT) sts_reject = lanes;
    else malformed = (events > 0);
  endtask

  // One trial: restart the counter, raise the events in one cycle, and place a read or a write
  // at a distance from them; then read the counter once all is quiet
  task automatic trial(logic [7:0] address, int events, bit write, int distance,
                       output logic [31:0] placed, output logic [31:0] settled);
    answers.delete();
    idle();
    request(1'b1, address);
    idle(4);
    for (int step = EARLIEST; step <= LATEST; step++) begin
      if (step == 0) pulse(address, events);
      if (step == distance) request(write, address);
      idle();
    end
    idle(4);
    request(1'b0, address);
    idle(4);
    placed = write ? '0 : answers[0];
    settled = answers[answers.size() - 1];
  endtask

  // Find by reads the cycle in which the counter takes the events, then write in it and around it
  task automatic check_counter(string name, logic [7:0] address, int events);
    logic [31:0] placed, settled;
    int          taken = LATEST + 1;

    for (int distance = LATEST; distance >= EARLIEST; distance--) begin
      trial(address, events, 1'b0, distance, placed, settled);
      if (placed == events) taken = distance - 1;
      else if (placed != 0) fail($sformatf("%s read %0d with %0d events near the read, expected 0 or %0d", name, placed, events, events));
      if (settled != events) fail($sformatf("%s settled at %0d, expected %0d", name, settled, events));
    end
    if (taken > LATEST || taken < EARLIEST) begin
      fail($sformatf("%s never counted %0d events within the window", name, events));
      return;
    end

    trial(address, events, 1'b1, taken - 1, placed, settled);
    if (settled != events) fail($sformatf("%s written a cycle before its events (%0d) reads %0d", name, events, settled));
    trial(address, events, 1'b1, taken, placed, settled);
    if (settled != events) fail($sformatf("%s written in the cycle of its events (%0d) reads %0d", name, events, settled));
    else $display("PASS  %s written in the cycle of its events (%0d) reads %0d", name, events, settled);
    trial(address, events, 1'b1, taken + 1, placed, settled);
    if (settled != 0) fail($sformatf("%s written a cycle after its events (%0d) reads %0d, expected 0", name, events, settled));
  endtask

  initial begin : main
    idle(3);
    rst_n = 1'b1;
    idle(4);
    for (int events = 1; events <= 4; events++) begin
      check_counter("COMMIT_COUNT", COMMIT_COUNT, events);
      check_counter("REJECT_COUNT", REJECT_COUNT, events);
    end
    check_counter("MALFORMED_COUNT", MALFORMED_COUNT, 1);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", failures);
    $finish;
  end

endmodule
