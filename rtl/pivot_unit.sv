// Lane pivot unit

module pivot_unit (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issue_valid,
  input  logic [1:0]         issue_context,
  input  logic [2:0]         issue_column,
  input  logic signed [19:0] pivot_i,
  input  logic signed [19:0] pivot_q,
  input  logic [23:0]        diagonal,

  output logic [1:0]         alpha_context,
  input  logic signed [27:0] alpha,
  output logic [1:0]         scale_alpha_context,
  input  logic signed [27:0] scale_alpha,

  output logic               check_valid,
  output logic [1:0]         check_context,
  output logic [2:0]         check_column,
  output logic               check_reject,
  output logic [23:0]        check_diagonal,

  output logic               update_valid,
  output logic [1:0]         update_context,
  output logic [2:0]         update_column,
  output logic signed [19:0] beta_i,
  output logic signed [19:0] beta_q,
  output logic signed [27:0] next_alpha,

  output logic               gain_valid,
  output logic [1:0]         gain_context,
  output logic [2:0]         gain_column,
  output logic [15:0]        gain,

  input  logic               clear_request,
  input  logic [23:0]        clear_diagonal,
  output logic               clear_done,
  output logic [15:0]        clear_gain
);

  // Saturate to 20 bits
  function automatic logic signed [19:0] saturate_20(input logic signed [27:0] value);
    if (value > 28'sd524287) begin
      saturate_20 = 20'sh7FFFF;
    end else if (value < -28'sd524288) begin
      saturate_20 = 20'sh80000;
    end else begin
      saturate_20 = value[19:0];
    end
  endfunction

  // Saturate to 28 bits
  function automatic logic signed [27:0] saturate_28(input logic signed [34:0] value);
    if (value > 35'sd134217727) begin
      saturate_28 = 28'sh7FFFFFF;
    end else if (value < -35'sd134217728) begin
      saturate_28 = 28'sh8000000;
    end else begin
      saturate_28 = value[27:0];
    end
  endfunction

  // Hold the pivot of each context
  // A context issues its next pivot 16 cycles after the last at the earliest, so its pivot and old
  // diagonal wait here for T+4 and T+15 instead of moving down the pipeline.
  logic signed [19:0] held_real [3:0];
  logic signed [19:0] held_imag [3:0];
  logic [23:0]        held_diagonal [3:0];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (issue_valid && issue_context == 2'(c)) begin
        held_real[c] <= pivot_i;
        held_imag[c] <= pivot_q;
        held_diagonal[c] <= diagonal;
      end
    end
  end

  // Issue register (T+1)
  logic               input_valid;
  logic [1:0]         input_context;
  logic [2:0]         input_column;
  logic signed [19:0] input_real;
  logic signed [19:0] input_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_context <= issue_context;
    input_column <= issue_column;
    input_real <= pivot_i;
    input_imag <= pivot_q;
  end

  // Squares (T+1)
  logic signed [39:0] real_square_full;
  logic signed [39:0] imag_square_full;
  logic               unused_real_square;
  logic               unused_imag_square;

  // A square of 20 bits is below 2^39, so its sign bit is clear
  assign real_square_full = input_real * input_real;
  assign imag_square_full = input_imag * input_imag;
  assign unused_real_square = real_square_full[39];
  assign unused_imag_square = imag_square_full[39];

  logic               square_valid;
  logic [1:0]         square_context;
  logic [2:0]         square_column;
  logic [38:0]        real_square;
  logic [38:0]        imag_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_context <= input_context;
    square_column <= input_column;
    real_square <= real_square_full[38:0];
    imag_square <= imag_square_full[38:0];
  end

  // Magnitude (T+2)
  logic [39:0]        square_sum;
  logic [11:0]        unused_square_sum;

  assign square_sum = {1'b0, real_square} + {1'b0, imag_square};
  assign unused_square_sum = square_sum[11:0];

  logic               magnitude_valid;
  logic [1:0]         magnitude_context;
  logic [2:0]         magnitude_column;
  logic [27:0]        magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_context <= square_context;
    magnitude_column <= square_column;
    magnitude <= square_sum[39:12];
  end

  // Alpha times magnitude (T+3)
  assign alpha_context = magnitude_context;

  logic signed [56:0] alpha_product_next;
  logic [21:0]        unused_alpha_product;
  logic               unused_alpha_sign;

  assign alpha_product_next = alpha * signed'({1'b0, magnitude});
  assign unused_alpha_product = alpha_product_next[21:0];
  assign unused_alpha_sign = alpha_product_next[56];

  logic               product_valid;
  logic [1:0]         product_context;
  logic [2:0]         product_column;
  logic signed [33:0] alpha_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_context <= magnitude_context;
    product_column <= magnitude_column;
    alpha_product <= alpha_product_next[55:22];
  end

  // Term (T+4)
  logic               term_valid;
  logic [1:0]         term_context;
  logic [2:0]         term_column;
  logic [23:0]        term_diagonal;
  logic signed [33:0] term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_context <= product_context;
    term_column <= product_column;
    term_diagonal <= held_diagonal[product_context];
    term <= alpha_product;
  end

  // New diagonal and rejection (T+5)
  logic signed [34:0] new_sum;
  logic               new_reject;
  logic [23:0]        new_diagonal;

  assign new_sum = signed'({11'd0, term_diagonal}) + signed'({term[33], term});
  assign new_reject = new_sum[34] | (new_sum == 35'sd0);
  assign new_diagonal = (|new_sum[33:24]) ? 24'hFFFFFF : new_sum[23:0];

  logic               check_valid_register;
  logic               check_clear;
  logic               check_reject_register;
  logic [1:0]         check_context_register;
  logic [2:0]         check_column_register;
  logic [23:0]        check_new_diagonal;

  // The clear enters here while the lane is idle and takes the pivot path from normalisation on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_register <= 1'b0;
      check_clear <= 1'b0;
    end else begin
      check_valid_register <= term_valid & ~clear_request;
      check_clear <= clear_request;
    end
  end

  always_ff @(posedge clk) begin
    check_reject_register <= new_reject;
    check_context_register <= term_context;
    check_column_register <= term_column;
    check_new_diagonal <= clear_request ? clear_diagonal : new_diagonal;
  end

  assign check_valid = check_valid_register;
  assign check_context = check_context_register;
  assign check_column = check_column_register;
  assign check_reject = check_reject_register;
  assign check_diagonal = check_new_diagonal;

  // Normalise (T+6)
  logic [4:0]  leading_zeros;
  logic [23:0] normal_mantissa_next;
  logic        small_next;

  always_comb begin
    leading_zeros = 5'd24;
    for (int position = 0; position < 24; position++) begin
      if (check_new_diagonal[position]) begin
        leading_zeros = 5'(23 - position);
      end
    end
  end

  assign normal_mantissa_next = check_new_diagonal << leading_zeros;
  assign small_next = ~|check_new_diagonal[23:16];

  logic               normal_valid;
  logic               normal_clear;
  logic [1:0]         normal_context;
  logic [2:0]         normal_column;
  logic [23:0]        normal_mantissa;
  logic [4:0]         normal_shift;
  logic               normal_small;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
      normal_clear <= 1'b0;
    end else begin
      normal_valid <= (check_valid_register & ~check_reject_register) | check_clear;
      normal_clear <= check_clear;
    end
  end

  always_ff @(posedge clk) begin
    normal_context <= check_context_register;
    normal_column <= check_column_register;
    normal_mantissa <= normal_mantissa_next;
    normal_shift <= leading_zeros;
    normal_small <= small_next;
  end

  // Reciprocal (T+7 to T+13)
  localparam int PIVOT_TAG_WIDTH = 1 + 2 + 3 + 5 + 1;

  logic [PIVOT_TAG_WIDTH-1:0] reciprocal_start_tag;
  logic [PIVOT_TAG_WIDTH-1:0] reciprocal_done_tag;
  logic [PIVOT_TAG_WIDTH-1:0] reciprocal_last_tag;
  logic                       reciprocal_valid;
  logic [24:0]                reciprocal_quotient;

  assign reciprocal_start_tag = {normal_clear, normal_context, normal_column, normal_shift, normal_small};

  reciprocal #(
    .TAG_WIDTH (PIVOT_TAG_WIDTH)
  ) u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (normal_valid),
    .mantissa    (normal_mantissa),
    .start_tag   (reciprocal_start_tag),
    .done_valid  (reciprocal_valid),
    .quotient    (reciprocal_quotient),
    .done_tag    (reciprocal_done_tag),
    .last_tag    (reciprocal_last_tag)
  );

  logic               quotient_clear;
  logic [1:0]         quotient_context;
  logic [2:0]         quotient_column;
  logic [4:0]         quotient_shift;
  logic               quotient_small;
  logic signed [27:0] quotient_alpha;
  logic [9:0]         unused_last_tag;

  assign {quotient_clear, quotient_context, quotient_column, quotient_shift, quotient_small} = reciprocal_done_tag;

  // Read alpha again from the context in the last reciprocal stage
  // The context's alpha holds from T+3 until this pivot's own next alpha at T+18.
  assign scale_alpha_context = reciprocal_last_tag[10:9];
  assign unused_last_tag = {reciprocal_last_tag[11], reciprocal_last_tag[8:0]};

  always_ff @(posedge clk) begin
    quotient_alpha <= scale_alpha;
  end

  // Gain (T+14 on)
  logic [5:0] gain_start_tag;
  logic [5:0] gain_done_tag;
  logic       gain_done;
  logic [15:0] gain_value;
  logic       gain_clear;

  assign gain_start_tag = {quotient_clear, quotient_context, quotient_column};

  inverse_sqrt #(
    .TAG_WIDTH (6)
  ) u_inverse_sqrt (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_valid    (reciprocal_valid),
    .quotient       (reciprocal_quotient),
    .shift          (quotient_shift),
    .small_diagonal (quotient_small),
    .start_tag      (gain_start_tag),
    .done_valid     (gain_done),
    .gain           (gain_value),
    .done_tag       (gain_done_tag)
  );

  assign {gain_clear, gain_context, gain_column} = gain_done_tag;
  assign gain_valid = gain_done & ~gain_clear;
  assign gain = gain_value;
  assign clear_done = gain_done & gain_clear;
  assign clear_gain = gain_value;

  // Shared multipliers (T+14 and T+16)
  // Pivots issue at least four cycles apart, so w = alpha q at T+14 and w d at T+16 never meet
  // and take the same two multipliers, their product registers and their sum.
  logic               weight_valid;
  logic signed [27:0] weight;
  logic [23:0]        weight_diagonal;
  logic signed [27:0] shared_multiplicand;
  logic signed [13:0] shared_low_factor;
  logic signed [12:0] shared_high_factor;
  logic signed [41:0] shared_low_next;
  logic signed [40:0] shared_high_next;
  logic signed [41:0] shared_low;
  logic signed [40:0] shared_high;
  logic signed [53:0] shared_sum;

  always_comb begin
    if (weight_valid) begin
      shared_multiplicand = weight;
      shared_low_factor = signed'({1'b0, weight_diagonal[12:0]});
      shared_high_factor = signed'({2'b00, weight_diagonal[23:13]});
    end else begin
      shared_multiplicand = quotient_alpha;
      shared_low_factor = signed'({1'b0, reciprocal_quotient[12:0]});
      shared_high_factor = signed'({1'b0, reciprocal_quotient[24:13]});
    end
  end

  assign shared_low_next = shared_multiplicand * shared_low_factor;
  assign shared_high_next = shared_multiplicand * shared_high_factor;

  always_ff @(posedge clk) begin
    shared_low <= shared_low_next;
    shared_high <= shared_high_next;
  end

  assign shared_sum = {shared_high, 13'd0} + {{12{shared_low[41]}}, shared_low};

  // Scaled alpha, first half (T+14)
  logic               scale_valid;
  logic [1:0]         scale_context;
  logic [2:0]         scale_column;
  logic [4:0]         scale_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= reciprocal_valid & ~quotient_clear;
    end
  end

  always_ff @(posedge clk) begin
    scale_context <= quotient_context;
    scale_column <= quotient_column;
    scale_shift <= quotient_shift;
  end

  // Scaled alpha, second half (T+15)
  logic [5:0]         scale_distance;
  logic signed [53:0] scale_shifted;
  logic signed [27:0] weight_next;
  logic               scale_overflow_high;
  logic               scale_overflow_low;

  assign scale_distance = 6'd29 - {1'b0, scale_shift};
  assign scale_shifted = shared_sum >>> scale_distance;
  assign scale_overflow_high = ~scale_shifted[53] & (|scale_shifted[52:27]);
  assign scale_overflow_low = scale_shifted[53] & ~(&scale_shifted[52:27]);

  always_comb begin
    if (scale_overflow_high) begin
      weight_next = 28'sh7FFFFFF;
    end else if (scale_overflow_low) begin
      weight_next = 28'sh8000000;
    end else begin
      weight_next = scale_shifted[27:0];
    end
  end

  logic [1:0]         weight_context;
  logic [2:0]         weight_column;
  logic signed [19:0] weight_pivot_real;
  logic signed [19:0] weight_pivot_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_context <= scale_context;
    weight_column <= scale_column;
    weight_pivot_real <= held_real[scale_context];
    weight_pivot_imag <= held_imag[scale_context];
    weight_diagonal <= held_diagonal[scale_context];
    weight <= weight_next;
  end

  // Beta and next alpha, first half (T+16)
  logic signed [47:0] real_product_next;
  logic signed [47:0] imag_product_next;

  assign real_product_next = weight * weight_pivot_real;
  assign imag_product_next = weight * weight_pivot_imag;

  logic               beta_valid;
  logic [1:0]         beta_context;
  logic [2:0]         beta_column;
  logic signed [47:0] real_product;
  logic signed [47:0] imag_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beta_valid <= 1'b0;
    end else begin
      beta_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    beta_context <= weight_context;
    beta_column <= weight_column;
    real_product <= real_product_next;
    imag_product <= imag_product_next;
  end

  // Beta and next alpha, second half (T+17)
  logic signed [47:0] imag_negated;
  logic [19:0]        unused_real_product;
  logic [19:0]        unused_imag_product;

  assign imag_negated = -imag_product;
  assign unused_real_product = real_product[19:0];
  assign unused_imag_product = imag_negated[19:0];

  logic               update_valid_register;
  logic [1:0]         update_context_register;
  logic [2:0]         update_column_register;
  logic signed [19:0] beta_real_register;
  logic signed [19:0] beta_imag_register;
  logic signed [27:0] next_alpha_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_register <= 1'b0;
    end else begin
      update_valid_register <= beta_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_context_register <= beta_context;
    update_column_register <= beta_column;
    beta_real_register <= saturate_20(real_product[47:20]);
    beta_imag_register <= saturate_20(imag_negated[47:20]);
    next_alpha_register <= saturate_28(shared_sum[52:18]);
  end

  assign update_valid = update_valid_register;
  assign update_context = update_context_register;
  assign update_column = update_column_register;
  assign beta_i = beta_real_register;
  assign beta_q = beta_imag_register;
  assign next_alpha = next_alpha_register;

  // A clear must never meet a pivot at the rejection stage
  /* verilator lint_off SYNCASYNCNET */
  clear_while_idle : assert property (@(posedge clk) disable iff (!rst_n) !(clear_request && term_valid));

  // Pivots four cycles apart at least, a context's pivots sixteen
  pivot_spacing : assert property (@(posedge clk) disable iff (!rst_n)
                                   issue_valid |-> !input_valid && !square_valid && !magnitude_valid);
  shared_free : assert property (@(posedge clk) disable iff (!rst_n) !(weight_valid && reciprocal_valid && !quotient_clear));
  context_spacing : assert property (@(posedge clk) disable iff (!rst_n)
                                     issue_valid |-> !(product_valid && product_context == issue_context)
                                                     && !(term_valid && term_context == issue_context)
                                                     && !(check_valid_register && check_context_register == issue_context)
                                                     && !(normal_valid && normal_context == issue_context)
                                                     && !(scale_valid && scale_context == issue_context));
  /* verilator lint_on SYNCASYNCNET */

endmodule
