// Inverse square root against release 1.0

`timescale 1ns / 1ps

module tb_inverse_sqrt_compare;

  localparam int TAG_WIDTH = 6;
  localparam int START_SPACING = 4;
  localparam int MAX_ERRORS = 20;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 start_valid = 1'b0;
  logic [24:0]          quotient = '0;
  logic [4:0]           shift = '0;
  logic                 small_diagonal = 1'b0;
  logic [TAG_WIDTH-1:0] start_tag = '0;

  logic                 current_valid;
  logic [15:0]          current_gain;
  logic [TAG_WIDTH-1:0] current_tag;
  logic                 release_valid;
  logic [15:0]          release_gain;
  logic [TAG_WIDTH-1:0] release_tag;

  inverse_sqrt #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_current (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_valid    (start_valid),
    .quotient       (quotient),
    .shift          (shift),
    .small_diagonal (small_diagonal),
    .start_tag      (start_tag),
    .done_valid     (current_valid),
    .gain           (current_gain),
    .done_tag       (current_tag)
  );

  inverse_sqrt_r10 #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_valid    (start_valid),
    .quotient       (quotient),
    .shift          (shift),
    .small_diagonal (small_diagonal),
    .start_tag      (start_tag),
    .done_valid     (release_valid),
    .gain           (release_gain),
    .done_tag       (release_tag)
  );

  always #5 clk = ~clk;

  int unsigned diagonal_stride;
  int unsigned mantissa_stride;
  longint      starts = 0;
  longint      results = 0;
  longint      idle_differences = 0;
  int          errors = 0;
  longint      cycles = 0;

  task automatic report_error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycles, message);
    if (errors >= MAX_ERRORS) begin
      $display("inverse_sqrt compare: FAIL, stopped after %0d errors", errors);
      $fatal(1);
    end
  endtask

  // Quotient of the reciprocal, 2^47 over the mantissa, with zero taken as 2^23
  function automatic logic [24:0] reciprocal_of(input logic [23:0] mantissa);
    if (mantissa == 24'd0) begin
      return 25'h1000000;
    end
    return 25'((64'd1 << 47) / {40'd0, mantissa});
  endfunction

  // Check this cycle's outputs
  // Outside done_valid the gain of the folded unit follows its idle loop, so only the valid is
  // compared there.
  task automatic check();
    @(negedge clk);
    cycles++;
    if (current_valid !== release_valid) begin
      report_error($sformatf("done_valid %b, release 1.0 %b", current_valid, release_valid));
    end else if (current_valid === 1'b1) begin
      results++;
      if (current_gain !== release_gain || current_tag !== release_tag) begin
        report_error($sformatf("gain %h tag %h, release 1.0 gain %h tag %h", current_gain, current_tag,
                               release_gain, release_tag));
      end
    end else if (current_gain !== release_gain) begin
      idle_differences++;
    end
  endtask

  // Start one root, then drive random inputs until the next start
  task automatic start(input logic [24:0] value, input logic [4:0] distance, input logic small_flag, input int gap);
    check();
    start_valid = 1'b1;
    quotient = value;
    shift = distance;
    small_diagonal = small_flag;
    start_tag = TAG_WIDTH'($urandom);
    starts++;
    for (int count = 1; count < gap; count++) begin
      check();
      start_valid = 1'b0;
      quotient = 25'($urandom);
      shift = 5'($urandom);
      small_diagonal = 1'($urandom);
      start_tag = TAG_WIDTH'($urandom);
    end
  endtask

  function automatic int spacing(input bit least);
    return least ? START_SPACING : int'($urandom_range(9, START_SPACING));
  endfunction

  // Start from a diagonal as the pivot unit does: normalise, divide, and flag a small diagonal
  task automatic start_diagonal(input logic [23:0] diagonal, input int gap);
    int          zeros;
    logic [23:0] mantissa;
    zeros = 0;
    while (zeros < 24 && diagonal[23 - zeros] == 1'b0) begin
      zeros++;
    end
    mantissa = diagonal << zeros;
    start(reciprocal_of(mantissa), 5'(zeros), diagonal[23:16] == 8'd0, gap);
  endtask

  // Let every root in flight finish
  task automatic drain();
    for (int count = 0; count < 12; count++) begin
      check();
      start_valid = 1'b0;
    end
    if (results != starts) begin
      report_error($sformatf("%0d starts, %0d results", starts, results));
    end
  endtask

  // Corner diagonals at both spacings
  task automatic corners();
    logic [23:0] values [$];
    longint      first_results;
    first_results = results;
    values = '{24'h000000, 24'h00FFFF, 24'h010000, 24'h010001, 24'hFFFFFF, 24'hFFFFFE, 24'hAAAAAA};
    for (int position = 0; position < 24; position++) begin
      values.push_back(24'd1 << position);
      values.push_back((24'd1 << position) | 24'd1);
      values.push_back(24'((33'd1 << (position + 1)) - 33'd1));
    end
    $display("inverse_sqrt compare: %0d corner diagonals", values.size());
    foreach (values[index]) begin
      start_diagonal(values[index], START_SPACING);
      start_diagonal(values[index], spacing(1'b0));
    end
    drain();
    $display("inverse_sqrt compare: corners, %0d results, %0d errors", results - first_results, errors);
  endtask

  // Sweep the diagonals, one in each stride
  task automatic sweep_diagonals(input string name, input bit least);
    longint      first_results;
    int unsigned offset;
    first_results = results;
    $display("inverse_sqrt compare: diagonals at %s, one in %0d", name, diagonal_stride);
    for (int unsigned base = 0; base <= 32'hFFFFFF; base += diagonal_stride) begin
      offset = $urandom_range(diagonal_stride - 1, 0);
      start_diagonal((base + offset > 32'hFFFFFF) ? 24'hFFFFFF : 24'(base + offset), spacing(least));
      if (((base + diagonal_stride) & 32'h1FFFFF) == 0) begin
        $display("inverse_sqrt compare: diagonals at %s, up to %h, %0d errors", name,
                 24'(base + diagonal_stride - 1), errors);
      end
    end
    drain();
    $display("inverse_sqrt compare: diagonals at %s, %0d results, %0d errors", name, results - first_results,
             errors);
  endtask

  // Sweep the quotients of the normalised mantissas, one in each stride, with shifts 0 to 7 and once
  // with a small diagonal
  task automatic sweep_quotients(input string name, input bit least);
    longint      first_results;
    int unsigned offset;
    logic [24:0] value;
    first_results = results;
    $display("inverse_sqrt compare: quotients at %s, one mantissa in %0d", name, mantissa_stride);
    for (int unsigned base = 32'h800000; base <= 32'hFFFFFF; base += mantissa_stride) begin
      offset = $urandom_range(mantissa_stride - 1, 0);
      value = reciprocal_of((base + offset > 32'hFFFFFF) ? 24'hFFFFFF : 24'(base + offset));
      for (int distance = 0; distance < 8; distance++) begin
        start(value, 5'(distance), 1'b0, spacing(least));
      end
      start(value, 5'($urandom_range(24, 8)), 1'b1, spacing(least));
      if (((base + mantissa_stride) & 32'h0FFFFF) == 0) begin
        $display("inverse_sqrt compare: quotients at %s, up to %h, %0d errors", name,
                 24'(base + mantissa_stride - 1), errors);
      end
    end
    drain();
    $display("inverse_sqrt compare: quotients at %s, %0d results, %0d errors", name, results - first_results,
             errors);
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("diagonal_stride=%d", diagonal_stride) || diagonal_stride == 0) begin
      diagonal_stride = 64;
    end
    if (!$value$plusargs("mantissa_stride=%d", mantissa_stride) || mantissa_stride == 0) begin
      mantissa_stride = 256;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    corners();
    sweep_diagonals("random spacing", 1'b0);
    sweep_diagonals("spacing of four", 1'b1);
    sweep_quotients("random spacing", 1'b0);
    sweep_quotients("spacing of four", 1'b1);

    $display("inverse_sqrt compare: %0d idle cycles with another gain", idle_differences);
    if (errors != 0 || results == 0) begin
      $display("inverse_sqrt compare: FAIL, %0d errors in %0d results", errors, results);
      $fatal(1);
    end
    $display("inverse_sqrt compare: PASS, %0d results in %0d cycles", results, cycles);
    $finish;
  end

endmodule
