// Inverse square root testbench

`timescale 1ns / 1ps

module tb_inverse_sqrt;

  localparam int LATENCY = 6;
  localparam int TAG_WIDTH = 8;
  localparam int RANDOM_COUNT = 6000;
  // The pivot unit starts a root at most once every four cycles
  localparam int START_SPACING = 4;

  logic                 clk;
  logic                 rst_n;
  logic                 start_valid;
  logic [24:0]          quotient;
  logic [4:0]           shift;
  logic                 small_diagonal;
  logic [TAG_WIDTH-1:0] start_tag;
  logic                 done_valid;
  logic [15:0]          gain;
  logic [TAG_WIDTH-1:0] done_tag;

  inverse_sqrt u_dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Reference from the fixed-point formats
  function automatic logic [15:0] reference_gain(input logic [24:0] value, input logic [4:0] zeros, input logic is_small);
    longint unsigned radicand;
    longint unsigned root;
    if (is_small) begin
      return 16'hFFFF;
    end
    radicand = {39'd0, value} << (zeros + 1);
    root = 0;
    for (int bit_index = 20; bit_index >= 0; bit_index--) begin
      if ((root + (64'd1 << bit_index)) * (root + (64'd1 << bit_index)) <= radicand) begin
        root = root + (64'd1 << bit_index);
      end
    end
    // The root of 2^32 (a diagonal of exactly 2^16) saturates to the 16-bit gain
    return (root > 65535) ? 16'hFFFF : root[15:0];
  endfunction

  logic                 expected_valid [0:LATENCY];
  logic [15:0]          expected_gain  [0:LATENCY];
  logic [TAG_WIDTH-1:0] expected_tag   [0:LATENCY];
  int                   errors;
  int                   checked;

  // Check this cycle's result, then drive the next input
  task automatic cycle(input logic valid, input logic [24:0] value, input logic [4:0] zeros, input logic is_small);
    @(negedge clk);
    if (done_valid !== expected_valid[LATENCY]) begin
      errors++;
      $display("ERROR valid %b, expected %b", done_valid, expected_valid[LATENCY]);
    end else if (done_valid) begin
      checked++;
      if (gain !== expected_gain[LATENCY] || done_tag !== expected_tag[LATENCY]) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR gain %0d tag %h, expected %0d tag %h", gain, done_tag, expected_gain[LATENCY],
                   expected_tag[LATENCY]);
        end
      end
    end
    for (int stage = LATENCY; stage > 0; stage--) begin
      expected_valid[stage] = expected_valid[stage - 1];
      expected_gain[stage] = expected_gain[stage - 1];
      expected_tag[stage] = expected_tag[stage - 1];
    end
    start_valid = valid;
    quotient = value;
    shift = zeros;
    small_diagonal = is_small;
    start_tag = TAG_WIDTH'($urandom);
    expected_valid[1] = valid;
    expected_gain[1] = reference_gain(value, zeros, is_small);
    expected_tag[1] = start_tag;
  endtask

  // Drive one input, then leave the unit idle for the rest of the spacing
  task automatic step(input logic valid, input logic [24:0] value, input logic [4:0] zeros, input logic is_small);
    int spacing;
    spacing = ($urandom % 2 == 0) ? START_SPACING : START_SPACING + int'($urandom % 4);
    cycle(valid, value, zeros, is_small);
    for (int count = 1; count < spacing; count++) begin
      cycle(1'b0, 25'd0, 5'd0, 1'b0);
    end
  endtask

  // Derive the inputs from a new diagonal, as the pivot unit does
  task automatic diagonal_step(input logic [23:0] new_diagonal);
    int          zeros;
    logic [23:0] normal;
    logic [24:0] inverse;
    zeros = 0;
    while (zeros < 24 && new_diagonal < (24'd1 << (23 - zeros))) begin
      zeros++;
    end
    normal = new_diagonal << zeros;
    inverse = (normal == 24'd0) ? 25'd0 : 25'((64'd1 << 47) / {40'd0, normal});
    step(1'b1, inverse, 5'(zeros), new_diagonal < 24'h010000);
  endtask

  initial begin
    errors = 0;
    checked = 0;
    for (int stage = 0; stage <= LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
      expected_gain[stage] = 16'd0;
      expected_tag[stage] = '0;
    end
    rst_n = 1'b0;
    start_valid = 1'b0;
    quotient = 25'd0;
    shift = 5'd0;
    small_diagonal = 1'b0;
    start_tag = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Corner diagonals
    $display("inverse_sqrt: corner cases");
    diagonal_step(24'd0);
    diagonal_step(24'd1);
    diagonal_step(24'h00FFFF);
    diagonal_step(24'h010000);
    diagonal_step(24'h010001);
    diagonal_step(24'hFFFFFF);
    diagonal_step(24'h800000);
    diagonal_step(24'h100000);
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      diagonal_step(24'd1 << bit_index);
      diagonal_step((24'd1 << bit_index) - 24'd1);
      diagonal_step((24'd1 << bit_index) + 24'd1);
    end
    for (int zeros = 0; zeros < 8; zeros++) begin
      step(1'b1, 25'h1000000, 5'(zeros), 1'b0);
      step(1'b1, 25'h0800001, 5'(zeros), 1'b0);
      step(1'b1, 25'h0FFFFFF, 5'(zeros), 1'b0);
    end

    // Random diagonals, and random inputs with the shift below 8 unless the diagonal is small
    $display("inverse_sqrt: %0d random inputs", RANDOM_COUNT);
    for (int count = 0; count < RANDOM_COUNT; count++) begin
      case ($urandom % 4)
        0: diagonal_step(24'($urandom));
        1: diagonal_step(24'($urandom) >> ($urandom % 24));
        2: step(1'b1, 25'h0800001 + 25'($urandom % 25'h0800000), 5'($urandom % 8), 1'b0);
        default: step(($urandom % 2) == 0, 25'($urandom), 5'($urandom), 1'b1);
      endcase
    end
    repeat (LATENCY + 2) begin
      cycle(1'b0, 25'd0, 5'd0, 1'b0);
    end

    if (errors != 0 || checked == 0) begin
      $fatal(1, "inverse_sqrt: FAIL, %0d errors in %0d results", errors, checked);
    end
    $display("inverse_sqrt: PASS, %0d results", checked);
    $finish;
  end

endmodule
