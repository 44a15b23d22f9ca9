// Folded inverse square root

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
  localparam int LAST_STAGE = INVERSE_SQRT_LATENCY - 1;
  localparam int BLOCKS = 3;
  localparam int FIRST = 0;
  localparam int SECOND = 1;
  localparam int LOOP = 2;

  // The first block takes two root bits at the start and the second block two in stage 1. The loop
  // block takes three in each of stages 2 to 5.
  function automatic int step_count(input int block);
    step_count = (block == LOOP) ? 3 : 2;
  endfunction

  // Index of the block's first step in the latest stage that it works
  function automatic int latest_step(input int block);
    latest_step = (block == FIRST) ? 0 : ((block == SECOND) ? 2 : 13);
  endfunction

  // Form the radicand
  // Shift is at most 7 whenever small_diagonal is low, so its upper bits are not needed.
  logic [32:0] radicand_wide;
  logic [2:0]  shift_low;
  logic [1:0]  unused_shift;
  logic        unused_radicand;

  assign {unused_shift, shift_low} = shift;
  assign radicand_wide = {8'd0, quotient} << ({1'b0, shift_low} + 4'd1);
  // The shift is one at least, so bit 0 is zero and is not stored.
  assign unused_radicand = radicand_wide[0];

  // The root of 2^32 or more is 65536 or more and saturates, as does a small diagonal.
  logic force_limit;

  assign force_limit = small_diagonal | radicand_wide[32];

  // Stage 1 and loop registers
  logic                 entry_valid;
  logic                 entry_limit;
  logic [TAG_WIDTH-1:0] entry_tag;
  logic [27:1]          entry_radicand;
  logic [2:0]           entry_remainder;
  logic [1:0]           entry_root;
  logic [LAST_STAGE:2]  loop_stage;
  logic                 loop_limit;
  logic [TAG_WIDTH-1:0] loop_tag;
  logic [23:1]          loop_radicand;
  logic [13:0]          loop_remainder;
  logic [12:0]          loop_root;

  // Feed the blocks
  logic [17:0] block_remainder     [BLOCKS];
  logic [15:0] block_root          [BLOCKS];
  logic [5:0]  block_pairs         [BLOCKS];
  logic [17:0] block_remainder_out [BLOCKS];
  logic [15:0] block_root_out      [BLOCKS];

  assign block_remainder[FIRST] = 18'd0;
  assign block_root[FIRST] = 16'd0;
  assign block_pairs[FIRST] = {radicand_wide[31:28], 2'b00};
  assign block_remainder[SECOND] = {15'd0, entry_remainder};
  assign block_root[SECOND] = {14'd0, entry_root};
  assign block_pairs[SECOND] = {entry_radicand[27:24], 2'b00};
  assign block_remainder[LOOP] = {4'd0, loop_remainder};
  assign block_root[LOOP] = {3'd0, loop_root};
  assign block_pairs[LOOP] = loop_radicand[23:18];

  for (genvar block = 0; block < BLOCKS; block++) begin : block_g
    localparam int STEPS = step_count(block);

    logic [17:0] step_remainder [0:STEPS];
    logic [15:0] step_root      [0:STEPS];

    assign step_remainder[0] = block_remainder[block];
    assign step_root[0] = block_root[block];

    for (genvar step = 0; step < STEPS; step++) begin : step_g
      // The remainder before step n is at most twice the root, so below 2^(n+1), and the step
      // works n+3 bits.
      localparam int WIDTH = latest_step(block) + step + 3;

      logic [WIDTH-1:0]  shifted;
      logic [WIDTH-1:0]  trial;
      logic [WIDTH-1:0]  difference;
      logic              borrow;
      logic              root_bit;
      logic [19-WIDTH:0] unused_remainder;
      logic              unused_root;

      // Bring down the next pair of radicand bits
      assign unused_remainder = step_remainder[step][17:WIDTH-2];
      assign shifted = {step_remainder[step][WIDTH-3:0], block_pairs[block][5-2*step -: 2]};
      assign trial = {step_root[step][WIDTH-3:0], 2'b01};

      if (WIDTH < 18) begin : spare_g
        logic [17-WIDTH:0] unused_root_bits;

        assign unused_root_bits = step_root[step][15:WIDTH-2];
      end

      // Subtract and select
      assign {borrow, difference} = {1'b0, shifted} - {1'b0, trial};
      assign root_bit = ~borrow;
      assign step_remainder[step + 1] = 18'(root_bit ? difference : shifted);
      assign unused_root = step_root[step][15];
      assign step_root[step + 1] = {step_root[step][14:0], root_bit};
    end

    assign block_remainder_out[block] = step_remainder[STEPS];
    assign block_root_out[block] = step_root[STEPS];
  end

  // Register the first two root bits
  logic [14:0] unused_first_remainder;
  logic [13:0] unused_first_root;

  assign unused_first_remainder = block_remainder_out[FIRST][17:3];
  assign unused_first_root = block_root_out[FIRST][15:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_limit <= force_limit;
    entry_tag <= start_tag;
    entry_radicand <= radicand_wide[27:1];
    entry_remainder <= block_remainder_out[FIRST][2:0];
    entry_root <= block_root_out[FIRST][1:0];
  end

  // Run stages 2 to 5 on the loop block
  // Load from stage 1 whenever no root is in stages 2 to 4, so that the loop follows the inputs while
  // idle. Starts come four cycles apart at least, so a root never finds the loop in those stages.
  logic        loop_working;
  logic [12:0] unused_second_remainder;
  logic [11:0] unused_second_root;
  logic [3:0]  unused_loop_remainder;

  assign loop_working = |loop_stage[LAST_STAGE-1:2];
  assign unused_second_remainder = block_remainder_out[SECOND][17:5];
  assign unused_second_root = block_root_out[SECOND][15:4];
  assign unused_loop_remainder = block_remainder_out[LOOP][17:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_stage <= '0;
    end else begin
      loop_stage <= {loop_stage[LAST_STAGE-1:2], entry_valid};
    end
  end

  // After stage 4 the root is below 2^13 and the remainder, at most twice the root, below 2^14.
  always_ff @(posedge clk) begin
    if (loop_working) begin
      loop_radicand <= {loop_radicand[17:1], 6'd0};
      loop_remainder <= block_remainder_out[LOOP][13:0];
      loop_root <= block_root_out[LOOP][12:0];
    end else begin
      loop_limit <= entry_limit;
      loop_tag <= entry_tag;
      loop_radicand <= entry_radicand[23:1];
      loop_remainder <= {9'd0, block_remainder_out[SECOND][4:0]};
      loop_root <= {9'd0, block_root_out[SECOND][3:0]};
    end
  end

  // Saturate the gain
  logic                 done_valid_register;
  logic [15:0]          gain_register;
  logic [TAG_WIDTH-1:0] done_tag_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid_register <= 1'b0;
    end else begin
      done_valid_register <= loop_stage[LAST_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    gain_register <= loop_limit ? 16'hFFFF : block_root_out[LOOP];
    done_tag_register <= loop_tag;
  end

  assign done_valid = done_valid_register;
  assign gain = gain_register;
  assign done_tag = done_tag_register;

  // A start must find stages 1 to 3 empty
  /* verilator lint_off SYNCASYNCNET */
  loop_free : assert property (@(posedge clk) disable iff (!rst_n)
                               start_valid |-> !entry_valid && !loop_stage[2] && !loop_stage[3]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
