// Lane entry unit

module entry_unit #(
  parameter int MULTIPLIERS = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issue_valid,
  input  logic [1:0]         issue_context,
  input  logic [2:0]         issue_row,
  input  logic [2:0]         issue_column,
  input  logic [4:0]         issue_entry,
  input  logic signed [19:0] pivot_i,
  input  logic signed [19:0] pivot_q,
  output logic [1:0]         x_read_context,
  output logic [2:0]         x_read_row,
  input  logic signed [19:0] x_i,
  input  logic signed [19:0] x_q,

  input  logic signed [15:0] old_i,
  input  logic signed [15:0] old_q,

  output logic               xnew_valid,
  output logic [1:0]         xnew_context,
  output logic [2:0]         xnew_row,
  output logic signed [19:0] xnew_i,
  output logic signed [19:0] xnew_q,

  output logic [1:0]         beta_context,
  output logic [2:0]         beta_column,
  input  logic signed [19:0] beta_i,
  input  logic signed [19:0] beta_q,
  input  logic signed [20:0] beta_sum,

  output logic               write_valid,
  output logic [1:0]         write_context,
  output logic [4:0]         write_entry,
  output logic signed [15:0] new_i,
  output logic signed [15:0] new_q,
  output logic [31:0]        old_word
);

  // One complex multiplier for each product. One or three multipliers would need another slot table.
  if (MULTIPLIERS != 2) begin : unsupported_g
    $error("entry_unit supports MULTIPLIERS = 2 only");
  end

  localparam int LAST = 11;

  // Slot tag, index n is visible in cycle T+n
  // The valid flags are a packed vector, because the sign-off RTL reader renumbers an unpacked array
  // of single bits from 0, which would pair each flag with its neighbour in the netlist.
  logic [LAST:1] slot_valid;
  logic [1:0] slot_context [LAST:1];
  logic [2:0] slot_row    [LAST:1];
  logic [2:0] slot_column [LAST:1];
  logic [4:0] slot_entry  [3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        slot_valid[stage] <= 1'b0;
      end
    end else begin
      slot_valid[1] <= issue_valid;
      for (int stage = 2; stage <= LAST; stage++) begin
        slot_valid[stage] <= slot_valid[stage - 1];
      end
    end
  end

  // Load each stage only with a valid slot, so that idle stages and the logic behind them hold still
  logic [LAST:1] stage_load;

  assign stage_load = {slot_valid[LAST-1:1], issue_valid};

  always_ff @(posedge clk) begin
    if (stage_load[1]) begin
      slot_context[1] <= issue_context;
      slot_row[1] <= issue_row;
      slot_column[1] <= issue_column;
      slot_entry[1] <= issue_entry;
    end
    for (int stage = 2; stage <= LAST; stage++) begin
      if (stage_load[stage]) begin
        slot_context[stage] <= slot_context[stage - 1];
        slot_row[stage] <= slot_row[stage - 1];
        slot_column[stage] <= slot_column[stage - 1];
      end
    end
    for (int stage = 2; stage <= 3; stage++) begin
      if (stage_load[stage]) begin
        slot_entry[stage] <= slot_entry[stage - 1];
      end
    end
  end

  // Pivot until the first product
  logic signed [19:0] pivot_real [3:1];
  logic signed [19:0] pivot_imag [3:1];

  always_ff @(posedge clk) begin
    if (stage_load[1]) begin
      pivot_real[1] <= pivot_i;
      pivot_imag[1] <= pivot_q;
    end
    for (int stage = 2; stage <= 3; stage++) begin
      if (stage_load[stage]) begin
        pivot_real[stage] <= pivot_real[stage - 1];
        pivot_imag[stage] <= pivot_imag[stage - 1];
      end
    end
  end

  // Read x_i at T+4 for the new x
  // Only this entry writes x_i between its issue and T+5, so the context still holds the value of T.
  logic signed [19:0] x_real;
  logic signed [19:0] x_imag;

  assign x_read_context = slot_context[4];
  assign x_read_row = slot_row[4];

  always_ff @(posedge clk) begin
    if (stage_load[5]) begin
      x_real <= x_i;
      x_imag <= x_q;
    end
  end

  // Old entry and its index until the write
  // They wait in a ring of eight words, so that one word is clocked a cycle where a shift line would
  // clock all eight. The entry at T+3 writes the word of the ring's count, which comes round again at
  // T+11, when the entry reads it and the entry issued at T+8 writes it.
  localparam int OLD_WORDS = LAST - 3;

  logic [2:0]         old_word_index;
  logic signed [15:0] old_ring_real [OLD_WORDS];
  logic signed [15:0] old_ring_imag [OLD_WORDS];
  logic [4:0]         entry_ring    [OLD_WORDS];
  logic signed [15:0] old_last_real;
  logic signed [15:0] old_last_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_word_index <= 3'd0;
    end else begin
      old_word_index <= old_word_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < OLD_WORDS; word++) begin
      if (slot_valid[3] && old_word_index == 3'(word)) begin
        old_ring_real[word] <= old_i;
        old_ring_imag[word] <= old_q;
        entry_ring[word] <= slot_entry[3];
      end
    end
  end

  assign old_last_real = old_ring_real[old_word_index];
  assign old_last_imag = old_ring_imag[old_word_index];

  // First product p L (T+3 and T+4)
  logic signed [36:0] first_real;
  logic signed [36:0] first_imag;
  logic signed [20:0] pivot_sum;

  assign pivot_sum = {pivot_real[3][19], pivot_real[3]} + {pivot_imag[3][19], pivot_imag[3]};

  complex_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (16)
  ) u_first_product (
    .clk          (clk),
    .a_i          (pivot_real[3]),
    .a_q          (pivot_imag[3]),
    .a_sum        (pivot_sum),
    .b_i          (old_i),
    .b_q          (old_q),
    .product_i    (first_real),
    .product_q    (first_imag),
    .parts_load   (slot_valid[3]),
    .product_load (slot_valid[4])
  );

  // New x (T+5), rounded to nearest
  logic signed [36:0] first_rounded_real;
  logic signed [36:0] first_rounded_imag;
  logic signed [23:0] x_difference_real;
  logic signed [23:0] x_difference_imag;
  logic signed [19:0] x_new_real;
  logic signed [19:0] x_new_imag;
  logic [13:0]        unused_first_real;
  logic [13:0]        unused_first_imag;

  assign first_rounded_real = first_real + 37'sd8192;
  assign first_rounded_imag = first_imag + 37'sd8192;
  assign unused_first_real = first_rounded_real[13:0];
  assign unused_first_imag = first_rounded_imag[13:0];
  assign x_difference_real = {{4{x_real[19]}}, x_real} - {first_rounded_real[36], first_rounded_real[36:14]};
  assign x_difference_imag = {{4{x_imag[19]}}, x_imag} - {first_rounded_imag[36], first_rounded_imag[36:14]};
  assign x_new_real = saturate_20(x_difference_real);
  assign x_new_imag = saturate_20(x_difference_imag);

  assign xnew_valid = slot_valid[5];
  assign xnew_context = slot_context[5];
  assign xnew_row = slot_row[5];
  assign xnew_i = x_new_real;
  assign xnew_q = x_new_imag;

  // New x until the second product
  logic signed [19:0] x_held_real [9:6];
  logic signed [19:0] x_held_imag [9:6];

  always_ff @(posedge clk) begin
    if (stage_load[6]) begin
      x_held_real[6] <= x_new_real;
      x_held_imag[6] <= x_new_imag;
    end
    for (int stage = 7; stage <= 9; stage++) begin
      if (stage_load[stage]) begin
        x_held_real[stage] <= x_held_real[stage - 1];
        x_held_imag[stage] <= x_held_imag[stage - 1];
      end
    end
  end

  // Second product beta x (T+9 and T+10)
  assign beta_context = slot_context[9];
  assign beta_column = slot_column[9];

  logic signed [40:0] second_real;
  logic signed [40:0] second_imag;

  complex_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (20)
  ) u_second_product (
    .clk          (clk),
    .a_i          (beta_i),
    .a_q          (beta_q),
    .a_sum        (beta_sum),
    .b_i          (x_held_real[9]),
    .b_q          (x_held_imag[9]),
    .product_i    (second_real),
    .product_q    (second_imag),
    .parts_load   (slot_valid[9]),
    .product_load (slot_valid[10])
  );

  // New entry (T+11), rounded to nearest
  logic signed [40:0] second_rounded_real;
  logic signed [40:0] second_rounded_imag;
  logic signed [23:0] entry_sum_real;
  logic signed [23:0] entry_sum_imag;
  logic [17:0]        unused_second_real;
  logic [17:0]        unused_second_imag;

  assign second_rounded_real = second_real + 41'sd131072;
  assign second_rounded_imag = second_imag + 41'sd131072;
  assign unused_second_real = second_rounded_real[17:0];
  assign unused_second_imag = second_rounded_imag[17:0];
  assign entry_sum_real = {{8{old_last_real[15]}}, old_last_real} + {second_rounded_real[40], second_rounded_real[40:18]};
  assign entry_sum_imag = {{8{old_last_imag[15]}}, old_last_imag} + {second_rounded_imag[40], second_rounded_imag[40:18]};

  assign write_valid = slot_valid[LAST];
  assign write_context = slot_context[LAST];
  assign write_entry = entry_ring[old_word_index];
  assign new_i = saturate_16(entry_sum_real);
  assign new_q = saturate_16(entry_sum_imag);
  assign old_word = {old_last_imag, old_last_real};

  // Saturate to 20 bits
  function automatic logic signed [19:0] saturate_20(input logic signed [23:0] value);
    if (value > 24'sd524287) begin
      saturate_20 = 20'sh7FFFF;
    end else if (value < -24'sd524288) begin
      saturate_20 = 20'sh80000;
    end else begin
      saturate_20 = value[19:0];
    end
  endfunction

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate_16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      saturate_16 = 16'sh7FFF;
    end else if (value < -24'sd32768) begin
      saturate_16 = 16'sh8000;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

endmodule
