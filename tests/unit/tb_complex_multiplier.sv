// Complex multiplier testbench

`timescale 1ns / 1ps

module tb_complex_multiplier;

  localparam int LATENCY = 2;
  localparam int RANDOM_COUNT = 5000;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Both widths that the entry unit uses
  logic signed [19:0] narrow_a_i;
  logic signed [19:0] narrow_a_q;
  logic signed [15:0] narrow_b_i;
  logic signed [15:0] narrow_b_q;
  logic signed [36:0] narrow_product_i;
  logic signed [36:0] narrow_product_q;
  logic signed [19:0] wide_a_i;
  logic signed [19:0] wide_a_q;
  logic signed [19:0] wide_b_i;
  logic signed [19:0] wide_b_q;
  logic signed [40:0] wide_product_i;
  logic signed [40:0] wide_product_q;
  logic signed [20:0] narrow_a_sum;
  logic signed [20:0] wide_a_sum;

  // The caller forms a_i + a_q
  assign narrow_a_sum = 21'(narrow_a_i) + 21'(narrow_a_q);
  assign wide_a_sum = 21'(wide_a_i) + 21'(wide_a_q);

  complex_multiplier u_narrow (
    .clk       (clk),
    .a_i       (narrow_a_i),
    .a_q       (narrow_a_q),
    .a_sum     (narrow_a_sum),
    .b_i       (narrow_b_i),
    .b_q       (narrow_b_q),
    .product_i (narrow_product_i),
    .product_q (narrow_product_q)
  );

  complex_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (20)
  ) u_wide (
    .clk       (clk),
    .a_i       (wide_a_i),
    .a_q       (wide_a_q),
    .a_sum     (wide_a_sum),
    .b_i       (wide_b_i),
    .b_q       (wide_b_q),
    .product_i (wide_product_i),
    .product_q (wide_product_q)
  );

  logic signed [36:0] expected_narrow_i [0:LATENCY];
  logic signed [36:0] expected_narrow_q [0:LATENCY];
  logic signed [40:0] expected_wide_i   [0:LATENCY];
  logic signed [40:0] expected_wide_q   [0:LATENCY];
  int                 errors;
  int                 checked;

  // Check this cycle's products, then drive new operands
  task automatic step(input logic signed [19:0] a_real, input logic signed [19:0] a_imag,
                      input logic signed [19:0] b_real, input logic signed [19:0] b_imag);
    logic signed [15:0] b_real_narrow;
    logic signed [15:0] b_imag_narrow;
    @(negedge clk);
    if (checked >= LATENCY) begin
      if (narrow_product_i !== expected_narrow_i[LATENCY] || narrow_product_q !== expected_narrow_q[LATENCY]
          || wide_product_i !== expected_wide_i[LATENCY] || wide_product_q !== expected_wide_q[LATENCY]) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR products %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                   narrow_product_i, narrow_product_q, wide_product_i, wide_product_q,
                   expected_narrow_i[LATENCY], expected_narrow_q[LATENCY],
                   expected_wide_i[LATENCY], expected_wide_q[LATENCY]);
        end
      end
    end
    checked++;
    for (int stage = LATENCY; stage > 0; stage--) begin
      expected_narrow_i[stage] = expected_narrow_i[stage - 1];
      expected_narrow_q[stage] = expected_narrow_q[stage - 1];
      expected_wide_i[stage] = expected_wide_i[stage - 1];
      expected_wide_q[stage] = expected_wide_q[stage - 1];
    end
    b_real_narrow = b_real[15:0];
    b_imag_narrow = b_imag[15:0];
    narrow_a_i = a_real;
    narrow_a_q = a_imag;
    narrow_b_i = b_real_narrow;
    narrow_b_q = b_imag_narrow;
    wide_a_i = a_real;
    wide_a_q = a_imag;
    wide_b_i = b_real;
    wide_b_q = b_imag;
    expected_narrow_i[1] = 37'(longint'(a_real) * longint'(b_real_narrow) - longint'(a_imag) * longint'(b_imag_narrow));
    expected_narrow_q[1] = 37'(longint'(a_real) * longint'(b_imag_narrow) + longint'(a_imag) * longint'(b_real_narrow));
    expected_wide_i[1] = 41'(longint'(a_real) * longint'(b_real) - longint'(a_imag) * longint'(b_imag));
    expected_wide_q[1] = 41'(longint'(a_real) * longint'(b_imag) + longint'(a_imag) * longint'(b_real));
  endtask

  logic signed [19:0] extremes [0:5];

  initial begin
    errors = 0;
    checked = 0;
    extremes[0] = 20'sh80000;
    extremes[1] = 20'sh7FFFF;
    extremes[2] = 20'sh08000;
    extremes[3] = 20'shF8000;
    extremes[4] = 20'sd0;
    extremes[5] = -20'sd1;

    // Extreme operands
    $display("complex_multiplier: extreme operands");
    for (int a = 0; a < 6; a++) begin
      for (int b = 0; b < 6; b++) begin
        step(extremes[a], extremes[b], extremes[b], extremes[a]);
        step(extremes[a], extremes[a], extremes[b], extremes[b]);
        step(extremes[a], extremes[b], extremes[a], -extremes[b]);
      end
    end

    // Random operands
    $display("complex_multiplier: %0d random operands", RANDOM_COUNT);
    for (int count = 0; count < RANDOM_COUNT; count++) begin
      step(20'($urandom), 20'($urandom), 20'($urandom), 20'($urandom));
    end
    repeat (LATENCY + 1) begin
      step(20'sd0, 20'sd0, 20'sd0, 20'sd0);
    end

    if (errors != 0) begin
      $fatal(1, "complex_multiplier: FAIL, %0d errors in %0d products", errors, checked);
    end
    $display("complex_multiplier: PASS, %0d products at each width", checked - LATENCY);
    $finish;
  end

endmodule
