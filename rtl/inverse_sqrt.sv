// Pipelined inverse square root

module inverse_sqrt #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start_valid,
  input  logic [24:0]          quotient,
  input  logic [4:0]           shift,
  input  logic                 small_diagonal,
  input  logic [TAG_WIDTH-1:0] start_tag,
  output logic                 done_valid,
  output logic [15:0]          gain,
  output logic [TAG_WIDTH-1:0] done_tag
);

  localparam int INVERSE_SQRT_LATENCY = 6;
  localparam int ROOT_BITS = 16;

  function automatic int first_step(input int stage);
    first_step = (stage < 4) ? 3 * stage : 12 + 2 * (stage - 4);
  endfunction

  function automatic int step_count(input int stage);
    step_count = (stage < 4) ? 3 : 2;
  endfunction

  // Form the radicand
  // Shift is at most 7 whenever small_diagonal is low, so its upper bits are not needed.
  logic [32:0] radicand_wide;
  logic [2:0]  shift_low;
  logic [1:0]  unused_shift;

  assign {unused_shift, shift_low} = shift;
  assign radicand_wide = {8'd0, quotient} << ({1'b0, shift_low} + 4'd1);

  // The root of 2^32 or more is 65536 or more and saturates, as does a small diagonal.
  logic force_limit;

  assign force_limit = small_diagonal | radicand_wide[32];

  // stage inputs, index 0 is the unit input
  logic                 valid     [INVERSE_SQRT_LATENCY:0];
  logic                 limit     [INVERSE_SQRT_LATENCY-1:0];
  logic [31:0]          radicand  [INVERSE_SQRT_LATENCY-1:0];
  logic [17:0]          remainder [INVERSE_SQRT_LATENCY-1:0];
  logic [15:0]          root      [INVERSE_SQRT_LATENCY-1:0];
  logic [TAG_WIDTH-1:0] tag       [INVERSE_SQRT_LATENCY:0];
  logic [15:0]          gain_register;

  assign valid[0] = start_valid;
  assign limit[0] = force_limit;
  assign radicand[0] = radicand_wide[31:0];
  assign remainder[0] = 18'd0;
  assign root[0] = 16'd0;
  assign tag[0] = start_tag;

  for (genvar stage = 0; stage < INVERSE_SQRT_LATENCY; stage++) begin : stage_g
    localparam int STEPS = step_count(stage);
    localparam int FIRST = first_step(stage);

    logic [17:0] step_remainder [0:STEPS];
    logic [15:0] step_root      [0:STEPS];

    assign step_remainder[0] = remainder[stage];
    assign step_root[0] = root[stage];

    for (genvar step = 0; step < STEPS; step++) begin : step_g
      localparam int PAIR = 2 * (ROOT_BITS - 1 - FIRST - step);

      logic [17:0] shifted;
      logic [17:0] trial;
      logic [17:0] difference;
      logic        borrow;
      logic        root_bit;
      logic [1:0]  unused_remainder;
      logic        unused_root;

      // Bring down the next pair of radicand bits
      // The remainder before a step is at most twice the root, so its two top bits are zero.
      assign unused_remainder = step_remainder[step][17:16];
      assign shifted = {step_remainder[step][15:0], radicand[stage][PAIR+1:PAIR]};
      assign trial = {step_root[step], 2'b01};

      // Subtract and select
      assign {borrow, difference} = {1'b0, shifted} - {1'b0, trial};
      assign root_bit = ~borrow;
      assign step_remainder[step + 1] = root_bit ? difference : shifted;
      assign unused_root = step_root[step][15];
      assign step_root[step + 1] = {step_root[step][14:0], root_bit};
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

    if (stage < INVERSE_SQRT_LATENCY - 1) begin : carry_g
      // Carry only the bits that can be set. After n root bits the root is below 2^n, and the
      // remainder, at most twice the root, is below 2^(n+1).
      localparam int DONE = FIRST + STEPS;

      logic [DONE-1:0] root_bits;
      logic [DONE:0]   remainder_bits;
      logic [15-DONE:0] unused_root_bits;
      logic [16-DONE:0] unused_remainder_bits;

      assign unused_root_bits = step_root[STEPS][15:DONE];
      assign unused_remainder_bits = step_remainder[STEPS][17:DONE+1];

      always_ff @(posedge clk) begin
        limit[stage + 1] <= limit[stage];
        radicand[stage + 1] <= radicand[stage];
        remainder_bits <= step_remainder[STEPS][DONE:0];
        root_bits <= step_root[STEPS][DONE-1:0];
      end

      assign remainder[stage + 1] = {(17 - DONE)'(0), remainder_bits};
      assign root[stage + 1] = {(16 - DONE)'(0), root_bits};
    end else begin : result_g
      logic [17:0] unused_final_remainder;

      assign unused_final_remainder = step_remainder[STEPS];

      // Saturate the gain
      always_ff @(posedge clk) begin
        gain_register <= limit[stage] ? 16'hFFFF : step_root[STEPS];
      end
    end
  end

  assign done_valid = valid[INVERSE_SQRT_LATENCY];
  assign gain = gain_register;
  assign done_tag = tag[INVERSE_SQRT_LATENCY];

endmodule
