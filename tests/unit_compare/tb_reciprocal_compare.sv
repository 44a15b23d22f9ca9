// Reciprocal against release 1.0

`timescale 1ns / 1ps

module tb_reciprocal_compare;

  localparam int TAG_WIDTH = 12;
  localparam int START_SPACING = 4;
  localparam int MAX_ERRORS = 20;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 start_valid = 1'b0;
  logic [23:0]          mantissa = 24'd0;
  logic [TAG_WIDTH-1:0] start_tag = '0;

  logic                 current_valid;
  logic [24:0]          current_quotient;
  logic [TAG_WIDTH-1:0] current_done_tag;
  logic [TAG_WIDTH-1:0] current_last_tag;
  logic                 release_valid;
  logic [24:0]          release_quotient;
  logic [TAG_WIDTH-1:0] release_done_tag;
  logic [TAG_WIDTH-1:0] release_last_tag;

  reciprocal #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_current (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (start_valid),
    .mantissa    (mantissa),
    .start_tag   (start_tag),
    .done_valid  (current_valid),
    .quotient    (current_quotient),
    .done_tag    (current_done_tag),
    .last_tag    (current_last_tag)
  );

  reciprocal_r10 #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (start_valid),
    .mantissa    (mantissa),
    .start_tag   (start_tag),
    .done_valid  (release_valid),
    .quotient    (release_quotient),
    .done_tag    (release_done_tag),
    .last_tag    (release_last_tag)
  );

  always #5 clk = ~clk;

  // Reference quotient, 2^47 over the mantissa, with zero taken as 2^23
  function automatic logic [24:0] reference(input logic [23:0] value);
    longint unsigned divisor;
    divisor = (value == 24'd0) ? 64'h800000 : {40'd0, value};
    reference = 25'((64'd1 << 47) / divisor);
  endfunction

  // Divisions in flight, in start order
  logic [24:0]          expected_quotient [$];
  logic [TAG_WIDTH-1:0] expected_tag [$];

  logic [TAG_WIDTH-1:0] previous_current_last = '0;
  logic [TAG_WIDTH-1:0] previous_release_last = '0;
  int unsigned          stride;
  int unsigned          reset_count;
  int                   errors = 0;
  longint               checked = 0;
  longint               cycles = 0;

  task automatic report_error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycles, message);
    if (errors >= MAX_ERRORS) begin
      $display("reciprocal compare: FAIL, stopped after %0d errors", errors);
      $fatal(1);
    end
  endtask

  // Check this cycle's outputs, then drive the next inputs
  // The pivot unit reads last_tag in the cycle before done_valid, so last_tag is compared there.
  task automatic cycle(input logic valid, input logic [23:0] value, input logic [TAG_WIDTH-1:0] tag);
    @(negedge clk);
    cycles++;
    if (current_valid !== release_valid) begin
      report_error($sformatf("done_valid %b, release 1.0 %b", current_valid, release_valid));
    end else if (current_valid === 1'b1) begin
      checked++;
      if (expected_quotient.size() == 0) begin
        report_error("done_valid with no division in flight");
      end else begin
        logic [24:0]          want_quotient;
        logic [TAG_WIDTH-1:0] want_tag;
        want_quotient = expected_quotient.pop_front();
        want_tag = expected_tag.pop_front();
        if (current_quotient !== release_quotient || current_quotient !== want_quotient) begin
          report_error($sformatf("quotient %h, release 1.0 %h, reference %h", current_quotient,
                                 release_quotient, want_quotient));
        end
        if (current_done_tag !== release_done_tag || current_done_tag !== want_tag) begin
          report_error($sformatf("done_tag %h, release 1.0 %h, expected %h", current_done_tag,
                                 release_done_tag, want_tag));
        end
        if (previous_current_last !== previous_release_last || previous_current_last !== want_tag) begin
          report_error($sformatf("last_tag %h, release 1.0 %h, expected %h", previous_current_last,
                                 previous_release_last, want_tag));
        end
      end
    end
    previous_current_last = current_last_tag;
    previous_release_last = release_last_tag;

    start_valid = valid;
    mantissa = value;
    start_tag = tag;
    if (valid) begin
      expected_quotient.push_back(reference(value));
      expected_tag.push_back(tag);
    end
  endtask

  function automatic int spacing(input bit least);
    return least ? START_SPACING : int'($urandom_range(9, START_SPACING));
  endfunction

  // Start one division, then drive random inputs until the next start
  task automatic divide(input logic [23:0] value, input int gap);
    cycle(1'b1, value, TAG_WIDTH'($urandom));
    for (int count = 1; count < gap; count++) begin
      cycle(1'b0, 24'($urandom), TAG_WIDTH'($urandom));
    end
  endtask

  // Let every division in flight finish
  task automatic drain();
    for (int count = 0; count < 10; count++) begin
      cycle(1'b0, 24'($urandom), TAG_WIDTH'($urandom));
    end
    if (expected_quotient.size() != 0) begin
      report_error($sformatf("%0d divisions never finished", expected_quotient.size()));
      expected_quotient.delete();
      expected_tag.delete();
    end
  endtask

  // Corner mantissas at both spacings
  task automatic corners();
    logic [23:0] values [$];
    longint      first_checked;
    first_checked = checked;
    values = '{24'h000000, 24'h800000, 24'h800001, 24'hFFFFFF, 24'hFFFFFE, 24'hC00000, 24'hAAAAAA,
               24'hD55555};
    for (int position = 0; position < 23; position++) begin
      values.push_back(24'h800000 | (24'd1 << position));
      values.push_back(24'hFFFFFF & ~(24'd1 << position));
    end
    $display("reciprocal compare: %0d corner mantissas", values.size());
    foreach (values[index]) begin
      divide(values[index], START_SPACING);
      divide(values[index], spacing(1'b0));
    end
    drain();
    $display("reciprocal compare: corners, %0d results, %0d errors", checked - first_checked, errors);
  endtask

  // Sweep the normalised mantissas, one in each stride, and zero at the start and halfway
  task automatic sweep(input string name, input bit least);
    longint      first_checked;
    int unsigned offset;
    logic [23:0] value;
    first_checked = checked;
    $display("reciprocal compare: %s, one mantissa in %0d", name, stride);
    divide(24'd0, spacing(least));
    for (int unsigned base = 32'h800000; base <= 32'hFFFFFF; base += stride) begin
      offset = $urandom_range(stride - 1, 0);
      value = (base + offset > 32'hFFFFFF) ? 24'hFFFFFF : 24'(base + offset);
      divide(value, spacing(least));
      if (base == 32'hC00000) begin
        divide(24'd0, spacing(least));
      end
      if (((base + stride) & 32'h0FFFFF) == 0) begin
        $display("reciprocal compare: %s, up to %h, %0d errors", name, 24'(base + stride - 1), errors);
      end
    end
    drain();
    $display("reciprocal compare: %s, %0d results, %0d errors", name, checked - first_checked, errors);
  endtask

  // Random starts with resets now and then
  task automatic resets();
    longint first_checked;
    first_checked = checked;
    $display("reciprocal compare: %0d random starts with resets", reset_count);
    for (int unsigned index = 0; index < reset_count; index++) begin
      if ($urandom_range(99, 0) == 0) begin
        @(negedge clk);
        cycles++;
        rst_n = 1'b0;
        start_valid = 1'b0;
        expected_quotient.delete();
        expected_tag.delete();
        repeat ($urandom_range(3, 1)) @(negedge clk);
        rst_n = 1'b1;
        previous_current_last = '0;
        previous_release_last = '0;
      end
      divide({1'b1, 23'($urandom)}, spacing($urandom_range(1, 0) == 1));
    end
    drain();
    $display("reciprocal compare: resets, %0d results, %0d errors", checked - first_checked, errors);
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("stride=%d", stride) || stride == 0) begin
      stride = 16;
    end
    if (!$value$plusargs("resets=%d", reset_count)) begin
      reset_count = 20000;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    corners();
    sweep("random spacing", 1'b0);
    sweep("spacing of four", 1'b1);
    resets();

    if (errors != 0 || checked == 0) begin
      $display("reciprocal compare: FAIL, %0d errors in %0d results", errors, checked);
      $fatal(1);
    end
    $display("reciprocal compare: PASS, %0d results in %0d cycles", checked, cycles);
    $finish;
  end

endmodule
