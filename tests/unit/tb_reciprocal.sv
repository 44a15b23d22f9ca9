// Reciprocal testbench

`timescale 1ns / 1ps

module tb_reciprocal;

  localparam int LATENCY = 7;
  localparam int TAG_WIDTH = 8;
  localparam int RANDOM_COUNT = 6000;
  // The pivot unit starts a division at most once every four cycles
  localparam int START_SPACING = 4;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 start_valid = 1'b0;
  logic [23:0]          mantissa = 24'd0;
  logic [TAG_WIDTH-1:0] start_tag = '0;
  logic                 done_valid;
  logic [24:0]          quotient;
  logic [TAG_WIDTH-1:0] done_tag;

  reciprocal #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (start_valid),
    .mantissa    (mantissa),
    .start_tag   (start_tag),
    .done_valid  (done_valid),
    .quotient    (quotient),
    .done_tag    (done_tag)
  );

  always #5 clk = ~clk;

  // Reference from the fixed-point formats
  function automatic logic [24:0] reference_quotient(input logic [23:0] divisor);
    longint unsigned dividend;
    dividend = 64'd1 << 47;
    // Bit 23 is not carried, so a zero mantissa divides as 2^23
    if (divisor == 24'd0) begin
      reference_quotient = 25'h1000000;
    end else begin
      reference_quotient = 25'(dividend / {40'd0, divisor});
    end
  endfunction

  // Expected outputs by cycle
  logic                 expected_valid [0:LATENCY];
  logic [24:0]          expected_quotient [0:LATENCY];
  logic [TAG_WIDTH-1:0] expected_tag [0:LATENCY];

  int errors = 0;
  int checked = 0;

  // Check the outputs of this cycle, then drive the next input
  task automatic cycle(input logic valid, input logic [23:0] value);
    @(negedge clk);
    if (done_valid !== expected_valid[LATENCY]) begin
      errors++;
      $display("ERROR valid %b, expected %b", done_valid, expected_valid[LATENCY]);
    end else if (done_valid) begin
      checked++;
      if (quotient !== expected_quotient[LATENCY] || done_tag !== expected_tag[LATENCY]) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR quotient %h tag %h, expected %h tag %h", quotient, done_tag,
                   expected_quotient[LATENCY], expected_tag[LATENCY]);
        end
      end
    end
    for (int stage = LATENCY; stage > 0; stage--) begin
      expected_valid[stage] = expected_valid[stage - 1];
      expected_quotient[stage] = expected_quotient[stage - 1];
      expected_tag[stage] = expected_tag[stage - 1];
    end
    start_valid = valid;
    mantissa = value;
    start_tag = TAG_WIDTH'($urandom);
    expected_valid[1] = valid;
    expected_quotient[1] = reference_quotient(value);
    expected_tag[1] = start_tag;
  endtask

  // Start one division, then leave the unit idle for the rest of the spacing
  task automatic start(input logic [23:0] value, input int spacing);
    cycle(1'b1, value);
    for (int count = 1; count < spacing; count++) begin
      cycle(1'b0, 24'h800000);
    end
  endtask

  initial begin
    for (int stage = 0; stage <= LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
      expected_quotient[stage] = 25'd0;
      expected_tag[stage] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Corner mantissas
    $display("reciprocal: corner cases");
    start(24'h800000, START_SPACING);
    start(24'h800001, START_SPACING);
    start(24'hFFFFFF, START_SPACING);
    start(24'hFFFFFE, START_SPACING);
    start(24'hC00000, START_SPACING);
    start(24'hAAAAAA, START_SPACING);
    start(24'h000000, START_SPACING);
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      start(24'h800000 | (24'd1 << bit_index), START_SPACING);
      start(24'hFFFFFF & ~(24'd1 << bit_index), START_SPACING);
    end

    // Random mantissas, four to seven cycles apart, most at the least spacing
    $display("reciprocal: %0d random inputs", RANDOM_COUNT);
    for (int count = 0; count < RANDOM_COUNT; count++) begin
      start(24'h800000 | 24'($urandom), ($urandom % 2 == 0) ? START_SPACING : START_SPACING + int'($urandom % 4));
    end

    // Drain
    for (int count = 0; count < LATENCY + 2; count++) begin
      cycle(1'b0, 24'h800000);
    end

    if (errors != 0 || checked == 0) begin
      $fatal(1, "reciprocal: FAIL, %0d errors in %0d results", errors, checked);
    end
    $display("reciprocal: PASS, %0d results", checked);
    $finish;
  end

endmodule
