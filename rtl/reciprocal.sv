// Pipelined reciprocal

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
  localparam int QUOTIENT_BITS = 25;

  // Four quotient bits in each of the first four stages, three in the last three.
  function automatic int first_step(input int stage);
    first_step = (stage < 4) ? 4 * stage : 16 + 3 * (stage - 4);
  endfunction

  function automatic int step_count(input int stage);
    step_count = (stage < 4) ? 4 : 3;
  endfunction

  // stage inputs, index 0 is the unit input
  logic                 valid     [RECIPROCAL_LATENCY:0];
  logic [22:0]          divisor   [RECIPROCAL_LATENCY-1:0];
  logic [23:0]          remainder [RECIPROCAL_LATENCY-1:0];
  logic [24:0]          partial   [RECIPROCAL_LATENCY:0];
  logic [TAG_WIDTH-1:0] tag       [RECIPROCAL_LATENCY:0];

  assign valid[0] = start_valid;
  // The mantissa is normalised, so bit 23 of the divisor is one and is not carried. A zero mantissa,
  // from a clear to a zero diagonal, is taken as 2^23, and its gain saturates all the same.
  logic unused_mantissa;

  assign unused_mantissa = mantissa[23];
  assign divisor[0] = mantissa[22:0];
  // The first stage starts from a constant
  assign remainder[0] = 24'd0;
  assign partial[0] = 25'd0;
  assign tag[0] = start_tag;

  for (genvar stage = 0; stage < RECIPROCAL_LATENCY; stage++) begin : stage_g
    localparam int STEPS = step_count(stage);
    localparam int FIRST = first_step(stage);

    logic [23:0] step_remainder [0:STEPS];
    logic [24:0] step_partial   [0:STEPS];

    assign step_remainder[0] = remainder[stage];
    assign step_partial[0] = partial[stage];

    for (genvar step = 0; step < STEPS; step++) begin : step_g
      localparam int BIT = QUOTIENT_BITS - 1 - FIRST - step;

      logic [24:0] shifted;
      logic [23:0] difference;
      logic        borrow;
      logic        unused_difference;
      logic        quotient_bit;
      logic [24:0] bit_mask;

      // The first bit compares 2^23 with the divisor, which is 2^47 scaled down by 2^24.
      if (FIRST + step == 0) begin : top_g
        assign shifted = 25'h0800000;
      end else begin : shift_g
        assign shifted = {step_remainder[step], 1'b0};
      end

      // Subtract and select
      // The remainder stays below the divisor, so bit 24 of the difference is never needed.
      assign {borrow, unused_difference, difference} = {1'b0, shifted} - {3'b001, divisor[stage]};
      assign quotient_bit = ~borrow;
      assign step_remainder[step + 1] = quotient_bit ? difference : shifted[23:0];
      assign bit_mask = {24'd0, quotient_bit} << BIT;
      assign step_partial[step + 1] = step_partial[step] | bit_mask;
    end

    // Stage register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[stage + 1] <= 1'b0;
      end else begin
        valid[stage + 1] <= valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      tag[stage + 1] <= tag[stage];
    end

    // Register only the quotient bits found so far, since the lower ones are still zero
    localparam int DONE = FIRST + STEPS;

    logic [DONE-1:0] quotient_bits;

    always_ff @(posedge clk) begin
      quotient_bits <= step_partial[STEPS][QUOTIENT_BITS-1 -: DONE];
    end

    if (DONE < QUOTIENT_BITS) begin : open_g
      logic [QUOTIENT_BITS-DONE-1:0] unused_partial;

      assign unused_partial = step_partial[STEPS][QUOTIENT_BITS-DONE-1:0];
      assign partial[stage + 1] = {quotient_bits, (QUOTIENT_BITS - DONE)'(0)};
    end else begin : full_g
      assign partial[stage + 1] = quotient_bits;
    end

    // Divisor and remainder are not needed after the last stage
    if (stage < RECIPROCAL_LATENCY - 1) begin : carry_g
      always_ff @(posedge clk) begin
        divisor[stage + 1] <= divisor[stage];
        remainder[stage + 1] <= step_remainder[STEPS];
      end
    end
  end

  assign done_valid = valid[RECIPROCAL_LATENCY];
  assign quotient = partial[RECIPROCAL_LATENCY];
  assign done_tag = tag[RECIPROCAL_LATENCY];
  // The tag in the last stage, one cycle ahead of done_tag
  assign last_tag = tag[RECIPROCAL_LATENCY - 1];

endmodule
