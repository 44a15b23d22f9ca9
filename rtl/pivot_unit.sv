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
  // diagonal wait here for T+1, T+2, T+4, T+15 and T+16 instead of moving down the pipeline. A pivot
  // issued at T+16 is written at the end of that cycle, after the last read.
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
  end

  // Front multiplier (T+1, T+2 and T+4)
  // Pivots issue at least four cycles apart, so the real square at T+1, the imaginary square at T+2
  // and alpha times the magnitude at T+4 never meet and take one multiplier.
  logic               square_valid;
  logic [1:0]         square_context;
  logic [38:0]        real_square;
  logic               product_valid;
  logic [27:0]        magnitude;
  logic signed [19:0] square_operand;
  logic signed [27:0] front_multiplicand;
  logic signed [28:0] front_factor;
  logic [38:0]        front_addend;
  logic signed [56:0] front_product;
  logic               unused_front_product;

  assign square_operand = square_valid ? held_imag[square_context] : held_real[input_context];

  always_comb begin
    if (product_valid) begin
      front_multiplicand = alpha;
      front_factor = signed'({1'b0, magnitude});
    end else begin
      front_multiplicand = {{8{square_operand[19]}}, square_operand};
      front_factor = {{9{square_operand[19]}}, square_operand};
    end
  end

  // Add the real square to the imaginary one in the product's own adder tree
  assign front_addend = square_valid ? real_square : 39'd0;
  assign front_product = front_multiplicand * front_factor + signed'({18'd0, front_addend});
  assign unused_front_product = front_product[56];

  // Real square (T+1)
  // A square of 20 bits is below 2^39, so bit 39 of the product is clear.
  logic [2:0]         square_column;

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
    real_square <= front_product[38:0];
  end

  // Magnitude (T+2)
  logic               magnitude_valid;
  logic [1:0]         magnitude_context;
  logic [2:0]         magnitude_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= square_valid;
    end
  end

  // Hold the magnitude for the alpha product at T+4
  always_ff @(posedge clk) begin
    magnitude_context <= square_context;
    magnitude_column <= square_column;
    if (square_valid) begin
      magnitude <= front_product[39:12];
    end
  end

  // Wait for the front multiplier (T+3)
  logic [1:0]         product_context;
  logic [2:0]         product_column;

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
  end

  // Alpha times magnitude (T+4)
  assign alpha_context = product_context;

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
    term <= front_product[55:22];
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
  logic signed [20:0] beta_factor;
  logic signed [20:0] beta_factor_next;

  // Take the real part for T+16 and the negated imaginary part for T+17
  // The negation is 21 bits wide, so that -(-2^19) fits and the product is exactly -(w q).
  always_comb begin
    if (weight_valid) begin
      beta_factor_next = -{held_imag[weight_context][19], held_imag[weight_context]};
    end else begin
      beta_factor_next = {held_real[scale_context][19], held_real[scale_context]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= scale_valid;
    end
  end

  // Hold the weight through T+17 for the second beta product
  always_ff @(posedge clk) begin
    weight_context <= scale_context;
    weight_column <= scale_column;
    weight_diagonal <= held_diagonal[scale_context];
    beta_factor <= beta_factor_next;
    if (scale_valid) begin
      weight <= weight_next;
    end
  end

  // Beta multiplier (T+16 and T+17)
  // Pivots issue at least four cycles apart, so w p at T+16 and w (-q) at T+17 take one multiplier.
  logic signed [48:0] beta_product;
  logic signed [27:0] beta_high;
  logic [19:0]        unused_beta_low;
  logic               unused_beta_sign;

  assign beta_product = weight * beta_factor;
  assign beta_high = beta_product[47:20];
  assign unused_beta_low = beta_product[19:0];
  assign unused_beta_sign = beta_product[48];

  // Beta and next alpha, first half (T+16)
  logic               beta_valid;
  logic [1:0]         beta_context;
  logic [2:0]         beta_column;
  logic signed [27:0] real_product;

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
    real_product <= beta_high;
  end

  // Beta and next alpha, second half (T+17)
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
    beta_real_register <= saturate_20(real_product);
    beta_imag_register <= saturate_20(beta_high);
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

  // No update may land on the context between T+3 and the alpha read at T+4
  alpha_steady : assert property (@(posedge clk) disable iff (!rst_n)
                                  magnitude_valid |-> !(update_valid_register && update_context_register == magnitude_context));
  /* verilator lint_on SYNCASYNCNET */

endmodule
