// Iterative reciprocal

module reciprocal #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start_valid,
  input  logic [23:0]          mantissa,
  input  logic [TAG_WIDTH-1:0] start_tag,
  output logic                 done_valid,
  output logic [24:0]          quotient,
  output logic [TAG_WIDTH-1:0] done_tag,
  output logic [TAG_WIDTH-1:0] last_tag
);

  localparam int RECIPROCAL_LATENCY = 7;
  localparam int DIGITS = 3;
  localparam int LAST_STEP = 4;

  // Valid pipeline, index 0 is the unit input
  logic valid [RECIPROCAL_LATENCY:0];

  assign valid[0] = start_valid;

  for (genvar stage = 0; stage < RECIPROCAL_LATENCY; stage++) begin : valid_g
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[stage + 1] <= 1'b0;
      end else begin
        valid[stage + 1] <= valid[stage];
      end
    end
  end

  // Operands
  // The mantissa is normalised, so bit 23 of the divisor is one and is not carried. A zero mantissa,
  // from a clear to a zero diagonal, is taken as 2^23, and its gain saturates all the same.
  logic                 unused_mantissa;
  logic                 smallest_divisor;
  logic [25:0]          triple_next;
  logic                 unused_triple;

  assign unused_mantissa = mantissa[23];
  assign smallest_divisor = ~|mantissa[22:0];
  assign triple_next = {3'b001, mantissa[22:0]} + {2'b01, mantissa[22:0], 1'b0};
  assign unused_triple = triple_next[0];

  // Hold the operands
  // Bit 0 of three times the divisor equals bit 0 of the divisor and is not stored.
  logic [22:0]          divisor;
  logic [24:0]          triple;
  logic [TAG_WIDTH-1:0] engine_tag;

  always_ff @(posedge clk) begin
    if (start_valid) begin
      divisor <= mantissa[22:0];
      triple <= triple_next[25:1];
      engine_tag <= start_tag;
    end
  end

  // Radix-4 steps
  logic [23:0] remainder;
  logic [23:0] step_remainder [0:DIGITS];
  logic [1:0]  digit          [0:DIGITS-1];

  assign step_remainder[0] = remainder;

  for (genvar step = 0; step < DIGITS; step++) begin : step_g
    logic [25:0] shifted;
    logic [23:0] difference_one;
    logic [23:0] difference_two;
    logic [23:0] difference_three;
    logic        borrow_one;
    logic        borrow_two;
    logic        borrow_three;
    logic [1:0]  unused_one;
    logic [1:0]  unused_two;
    logic [1:0]  unused_three;

    assign shifted = {step_remainder[step], 2'b00};

    // Compare with the divisor, twice and three times it
    // The remainder stays below the divisor, so bits 25 and 24 of the kept difference are zero.
    assign {borrow_one, unused_one, difference_one} = {1'b0, shifted} - {4'b0001, divisor};
    assign {borrow_two, unused_two, difference_two} = {1'b0, shifted} - {3'b001, divisor, 1'b0};
    assign {borrow_three, unused_three, difference_three} = {1'b0, shifted} - {1'b0, triple, divisor[0]};

    // Pick the digit and its remainder
    assign digit[step] = {~borrow_two, borrow_two ? ~borrow_one : ~borrow_three};
    assign step_remainder[step + 1] = borrow_two ? (borrow_one ? shifted[23:0] : difference_one)
                                                 : (borrow_three ? difference_two : difference_three);
  end

  // Engine registers
  // One engine serves every division. It finds three digits in each of the four cycles after the
  // start, so it is free again by the next start, four cycles later at the earliest. The first
  // quotient bit is set only for a divisor of 2^23, which leaves a remainder of zero, and any other
  // divisor leaves 2^23.
  logic [17:0] partial;
  logic [5:0]  digits;

  assign digits = {digit[0], digit[1], digit[2]};

  always_ff @(posedge clk) begin
    if (start_valid) begin
      remainder <= {~smallest_divisor, 23'd0};
    end else begin
      remainder <= step_remainder[DIGITS];
    end
    partial <= {partial[11:0], digits};
  end

  // Result register
  // The result waits here for the last two cycles of the latency, while the engine may take the
  // next start.
  logic [23:0]          result;
  logic [TAG_WIDTH-1:0] result_tag;

  always_ff @(posedge clk) begin
    if (valid[LAST_STEP]) begin
      result <= {partial, digits};
      result_tag <= engine_tag;
    end
  end

  // Outputs
  // Bit 24 of the quotient is set exactly when bit 23 is clear, for a divisor of 2^23, so the first
  // quotient bit is not stored. The result holds until the last step of the next division, one cycle
  // after done_valid at the earliest, so one tag register serves as last_tag and done_tag.
  assign done_valid = valid[RECIPROCAL_LATENCY];
  assign quotient = {~result[23], result};
  assign done_tag = result_tag;
  assign last_tag = result_tag;

  // A start must never find the engine busy
  /* verilator lint_off SYNCASYNCNET */
  start_spacing : assert property (@(posedge clk) disable iff (!rst_n)
                                   start_valid |-> !valid[1] && !valid[2] && !valid[3]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
