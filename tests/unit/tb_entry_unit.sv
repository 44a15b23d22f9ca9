// Entry unit testbench

`timescale 1ns / 1ps

module tb_entry_unit;

  localparam int OLD_DELAY = 3;
  localparam int X_DELAY = 4;
  localparam int XNEW_DELAY = 5;
  localparam int BETA_DELAY = 9;
  localparam int WRITE_DELAY = 11;
  localparam int HISTORY = 32;
  localparam int RANDOM_COUNT = 6000;

  logic               clk;
  logic               rst_n;
  logic               issue_valid;
  logic [1:0]         issue_context;
  logic [2:0]         issue_row;
  logic [2:0]         issue_column;
  logic [4:0]         issue_entry;
  logic signed [19:0] pivot_i;
  logic signed [19:0] pivot_q;
  logic [1:0]         x_read_context;
  logic [2:0]         x_read_row;
  logic signed [19:0] x_i;
  logic signed [19:0] x_q;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic               xnew_valid;
  logic [1:0]         xnew_context;
  logic [2:0]         xnew_row;
  logic signed [19:0] xnew_i;
  logic signed [19:0] xnew_q;
  logic [1:0]         beta_context;
  logic [2:0]         beta_column;
  logic signed [19:0] beta_i;
  logic signed [19:0] beta_q;
  logic signed [20:0] beta_sum;
  logic               write_valid;
  logic [1:0]         write_context;
  logic [4:0]         write_entry;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;
  logic [31:0]        old_word;

  entry_unit u_dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Reference arithmetic from the fixed-point formats
  function automatic longint saturate(input longint value, input int bits);
    longint limit_high;
    longint limit_low;
    limit_high = (longint'(1) <<< (bits - 1)) - 1;
    limit_low = -(longint'(1) <<< (bits - 1));
    if (value > limit_high) begin
      return limit_high;
    end
    if (value < limit_low) begin
      return limit_low;
    end
    return value;
  endfunction

  typedef struct {
    logic               valid;
    logic [1:0]         context_index;
    logic [2:0]         row;
    logic [2:0]         column;
    logic [4:0]         entry;
    logic signed [19:0] x_real;
    logic signed [19:0] x_imag;
    logic signed [15:0] old_real;
    logic signed [15:0] old_imag;
    logic signed [19:0] beta_real;
    logic signed [19:0] beta_imag;
    logic signed [19:0] x_new_real;
    logic signed [19:0] x_new_imag;
    logic signed [15:0] new_real;
    logic signed [15:0] new_imag;
  } expected_t;

  function automatic expected_t reference_entry(input logic signed [19:0] pivot_real, input logic signed [19:0] pivot_imag,
                                                input logic signed [19:0] x_real, input logic signed [19:0] x_imag,
                                                input logic signed [15:0] old_real, input logic signed [15:0] old_imag,
                                                input logic signed [19:0] beta_real, input logic signed [19:0] beta_imag);
    expected_t result;
    longint first_real;
    longint first_imag;
    longint second_real;
    longint second_imag;
    first_real = longint'(pivot_real) * longint'(old_real) - longint'(pivot_imag) * longint'(old_imag);
    first_imag = longint'(pivot_real) * longint'(old_imag) + longint'(pivot_imag) * longint'(old_real);
    result.x_new_real = 20'(saturate(longint'(x_real) - ((first_real + 64'sd8192) >>> 14), 20));
    result.x_new_imag = 20'(saturate(longint'(x_imag) - ((first_imag + 64'sd8192) >>> 14), 20));
    second_real = longint'(beta_real) * longint'(result.x_new_real) - longint'(beta_imag) * longint'(result.x_new_imag);
    second_imag = longint'(beta_real) * longint'(result.x_new_imag) + longint'(beta_imag) * longint'(result.x_new_real);
    result.new_real = 16'(saturate(longint'(old_real) + ((second_real + 64'sd131072) >>> 18), 16));
    result.new_imag = 16'(saturate(longint'(old_imag) + ((second_imag + 64'sd131072) >>> 18), 16));
    result.old_real = old_real;
    result.old_imag = old_imag;
    result.beta_real = beta_real;
    result.beta_imag = beta_imag;
    return result;
  endfunction

  expected_t history [0:HISTORY-1];
  int        cycle_count;
  int        errors;
  int        xnew_count;
  int        write_count;
  int        x_saturated;
  int        entry_saturated;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle_count, message);
    end
  endtask

  // x four cycles after issue, old entry three cycles after, beta nine cycles after
  always_comb begin
    x_i = history[(cycle_count - X_DELAY + HISTORY) % HISTORY].x_real;
    x_q = history[(cycle_count - X_DELAY + HISTORY) % HISTORY].x_imag;
    old_i = history[(cycle_count - OLD_DELAY + HISTORY) % HISTORY].old_real;
    old_q = history[(cycle_count - OLD_DELAY + HISTORY) % HISTORY].old_imag;
    beta_i = history[(cycle_count - BETA_DELAY + HISTORY) % HISTORY].beta_real;
    beta_q = history[(cycle_count - BETA_DELAY + HISTORY) % HISTORY].beta_imag;
    beta_sum = 21'(beta_i) + 21'(beta_q);
  end

  task automatic check_outputs();
    expected_t at_x;
    expected_t at_xnew;
    expected_t at_beta;
    expected_t at_write;
    at_x = history[(cycle_count - X_DELAY + HISTORY) % HISTORY];
    at_xnew = history[(cycle_count - XNEW_DELAY + HISTORY) % HISTORY];
    at_beta = history[(cycle_count - BETA_DELAY + HISTORY) % HISTORY];
    at_write = history[(cycle_count - WRITE_DELAY + HISTORY) % HISTORY];

    if (xnew_valid !== at_xnew.valid) begin
      report_error($sformatf("xnew_valid %b, expected %b", xnew_valid, at_xnew.valid));
    end else if (xnew_valid) begin
      xnew_count++;
      if (xnew_context !== at_xnew.context_index || xnew_row !== at_xnew.row
          || xnew_i !== at_xnew.x_new_real || xnew_q !== at_xnew.x_new_imag) begin
        report_error($sformatf("xnew %0d %0d (%0d, %0d), expected %0d %0d (%0d, %0d)", xnew_context, xnew_row,
                               xnew_i, xnew_q, at_xnew.context_index, at_xnew.row, at_xnew.x_new_real,
                               at_xnew.x_new_imag));
      end
    end

    if (at_x.valid && (x_read_context !== at_x.context_index || x_read_row !== at_x.row)) begin
      report_error($sformatf("x read %0d %0d, expected %0d %0d", x_read_context, x_read_row,
                             at_x.context_index, at_x.row));
    end

    if (at_beta.valid && (beta_context !== at_beta.context_index || beta_column !== at_beta.column)) begin
      report_error($sformatf("beta request %0d %0d, expected %0d %0d", beta_context, beta_column,
                             at_beta.context_index, at_beta.column));
    end

    if (write_valid !== at_write.valid) begin
      report_error($sformatf("write_valid %b, expected %b", write_valid, at_write.valid));
    end else if (write_valid) begin
      write_count++;
      if (write_context !== at_write.context_index || write_entry !== at_write.entry
          || new_i !== at_write.new_real || new_q !== at_write.new_imag
          || old_word !== {at_write.old_imag, at_write.old_real}) begin
        report_error($sformatf("write %0d %0d (%0d, %0d) %h, expected %0d %0d (%0d, %0d) %h", write_context,
                               write_entry, new_i, new_q, old_word, at_write.context_index, at_write.entry,
                               at_write.new_real, at_write.new_imag, {at_write.old_imag, at_write.old_real}));
      end
    end
  endtask

  // Advance one cycle, checking this cycle's outputs and driving the next issue
  task automatic step(input logic valid, input logic signed [19:0] pivot_real, input logic signed [19:0] pivot_imag,
                      input logic signed [19:0] x_real, input logic signed [19:0] x_imag,
                      input logic signed [15:0] old_real, input logic signed [15:0] old_imag,
                      input logic signed [19:0] beta_real, input logic signed [19:0] beta_imag);
    expected_t entry;
    @(negedge clk);
    cycle_count++;
    check_outputs();
    entry = reference_entry(pivot_real, pivot_imag, x_real, x_imag, old_real, old_imag, beta_real, beta_imag);
    entry.valid = valid;
    entry.x_real = x_real;
    entry.x_imag = x_imag;
    entry.context_index = 2'($urandom);
    entry.row = 3'($urandom);
    entry.column = 3'($urandom);
    entry.entry = 5'($urandom);
    if (valid && (entry.x_new_real == 20'sh7FFFF || entry.x_new_real == 20'sh80000)) begin
      x_saturated++;
    end
    if (valid && (entry.new_real == 16'sh7FFF || entry.new_real == 16'sh8000)) begin
      entry_saturated++;
    end
    history[cycle_count % HISTORY] = entry;
    issue_valid = valid;
    issue_context = entry.context_index;
    issue_row = entry.row;
    issue_column = entry.column;
    issue_entry = entry.entry;
    pivot_i = pivot_real;
    pivot_q = pivot_imag;
  endtask

  function automatic logic signed [19:0] random_value(input int bits);
    logic signed [19:0] value;
    value = 20'($urandom);
    return value >>> (20 - bits);
  endfunction

  logic signed [19:0] extremes [0:3];

  initial begin
    errors = 0;
    xnew_count = 0;
    write_count = 0;
    x_saturated = 0;
    entry_saturated = 0;
    cycle_count = 0;
    for (int index = 0; index < HISTORY; index++) begin
      history[index].valid = 1'b0;
      history[index].x_real = 20'sd0;
      history[index].x_imag = 20'sd0;
      history[index].old_real = 16'sd0;
      history[index].old_imag = 16'sd0;
      history[index].beta_real = 20'sd0;
      history[index].beta_imag = 20'sd0;
    end
    rst_n = 1'b0;
    issue_valid = 1'b0;
    issue_context = 2'd0;
    issue_row = 3'd0;
    issue_column = 3'd0;
    issue_entry = 5'd0;
    pivot_i = 20'sd0;
    pivot_q = 20'sd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    extremes[0] = 20'sh80000;
    extremes[1] = 20'sh7FFFF;
    extremes[2] = 20'sd0;
    extremes[3] = -20'sd1;

    // Extreme operands, which saturate x and L
    $display("entry_unit: extreme operands");
    for (int combination = 0; combination < 256; combination++) begin
      step(1'b1, extremes[combination % 4], extremes[(combination / 4) % 4],
           extremes[(combination / 16) % 4], extremes[(combination / 64) % 4],
           16'(extremes[(combination / 4) % 4] >>> 4), 16'(extremes[combination % 4] >>> 4),
           extremes[(combination / 16) % 4], extremes[(combination / 64) % 4]);
    end

    // Random operands in mixed ranges, three quarters of the cycles valid
    $display("entry_unit: %0d random slots", RANDOM_COUNT);
    for (int count = 0; count < RANDOM_COUNT; count++) begin
      if ($urandom % 4 == 0) begin
        step(1'b0, 20'sd0, 20'sd0, 20'sd0, 20'sd0, 16'sd0, 16'sd0, 20'sd0, 20'sd0);
      end else if ($urandom % 2 == 0) begin
        step(1'b1, random_value(20), random_value(20), random_value(20), random_value(20),
             16'(random_value(16)), 16'(random_value(16)), random_value(20), random_value(20));
      end else begin
        step(1'b1, random_value(17), random_value(17), random_value(18), random_value(18),
             16'(random_value(15)), 16'(random_value(15)), random_value(17), random_value(17));
      end
    end
    repeat (WRITE_DELAY + 2) begin
      step(1'b0, 20'sd0, 20'sd0, 20'sd0, 20'sd0, 16'sd0, 16'sd0, 20'sd0, 20'sd0);
    end

    if (errors != 0 || write_count == 0) begin
      $fatal(1, "entry_unit: FAIL, %0d errors (%0d new x, %0d writes)", errors, xnew_count, write_count);
    end
    $display("entry_unit: PASS, %0d new x (%0d saturated), %0d writes (%0d saturated)",
             xnew_count, x_saturated, write_count, entry_saturated);
    $finish;
  end

endmodule
