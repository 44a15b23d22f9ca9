// Pivot unit testbench

`timescale 1ns / 1ps

module tb_pivot_unit;

  localparam int CHECK_DELAY = 6;
  localparam int UPDATE_DELAY = 18;
  localparam int GAIN_DELAY = 20;
  localparam int ALPHA_DELAY = 4;
  localparam int SCALE_ALPHA_DELAY = 13;
  localparam int PIVOT_SPACING = 4;
  localparam int CONTEXT_SPACING = 16;
  localparam int HISTORY = 64;
  localparam int RANDOM_COUNT = 6000;

  logic               clk;
  logic               rst_n;
  logic               issue_valid;
  logic [1:0]         issue_context;
  logic [2:0]         issue_column;
  logic signed [19:0] pivot_i;
  logic signed [19:0] pivot_q;
  logic [23:0]        diagonal;
  logic [1:0]         alpha_context;
  logic signed [27:0] alpha;
  logic [1:0]         scale_alpha_context;
  logic signed [27:0] scale_alpha;
  logic               check_valid;
  logic [1:0]         check_context;
  logic [2:0]         check_column;
  logic               check_reject;
  logic [23:0]        check_diagonal;
  logic               update_valid;
  logic [1:0]         update_context;
  logic [2:0]         update_column;
  logic signed [19:0] beta_i;
  logic signed [19:0] beta_q;
  logic signed [27:0] next_alpha;
  logic               gain_valid;
  logic [1:0]         gain_context;
  logic [2:0]         gain_column;
  logic [15:0]        gain;
  logic               clear_request;
  logic [23:0]        clear_diagonal;
  logic               clear_done;
  logic [15:0]        clear_gain;

  pivot_unit u_dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Reference arithmetic from the fixed-point formats
  typedef logic signed [127:0] wide_t;

  function automatic wide_t saturate(input wide_t value, input int bits);
    wide_t limit_high;
    wide_t limit_low;
    limit_high = (wide_t'(1) <<< (bits - 1)) - 1;
    limit_low = -(wide_t'(1) <<< (bits - 1));
    if (value > limit_high) begin
      return limit_high;
    end
    if (value < limit_low) begin
      return limit_low;
    end
    return value;
  endfunction

  function automatic wide_t integer_sqrt(input wide_t value);
    wide_t root;
    root = 0;
    for (int bit_index = 20; bit_index >= 0; bit_index--) begin
      if ((root + (wide_t'(1) <<< bit_index)) * (root + (wide_t'(1) <<< bit_index)) <= value) begin
        root = root + (wide_t'(1) <<< bit_index);
      end
    end
    return root;
  endfunction

  function automatic wide_t gain_of(input wide_t new_diagonal);
    int     zeros;
    wide_t  normal;
    wide_t  inverse;
    wide_t  root;
    zeros = 0;
    while (zeros < 24 && new_diagonal < (wide_t'(1) <<< (23 - zeros))) begin
      zeros++;
    end
    if (new_diagonal < (wide_t'(1) <<< 16)) begin
      return 65535;
    end
    normal = new_diagonal <<< zeros;
    inverse = (wide_t'(1) <<< 47) / normal;
    root = integer_sqrt(inverse <<< (zeros + 1));
    // The root of 2^32 (a diagonal of exactly 2^16) saturates to the 16-bit gain
    return (root > 65535) ? 65535 : root;
  endfunction

  typedef struct {
    logic        valid;
    logic [1:0]  context_index;
    logic [2:0]  column;
    logic signed [27:0] alpha;
    logic        reject;
    logic [23:0] new_diagonal;
    logic signed [19:0] beta_real;
    logic signed [19:0] beta_imag;
    logic signed [27:0] next_alpha;
    logic [15:0] gain;
  } expected_t;

  function automatic expected_t reference_pivot(input logic signed [19:0] pivot_real,
                                                input logic signed [19:0] pivot_imag,
                                                input logic [23:0] old_diagonal,
                                                input logic signed [27:0] alpha_value);
    expected_t result;
    wide_t real_part;
    wide_t imag_part;
    wide_t diag;
    wide_t alpha_wide;
    wide_t magnitude;
    wide_t term;
    wide_t sum;
    wide_t new_diagonal;
    wide_t normal;
    wide_t inverse;
    wide_t weight;
    int    zeros;
    real_part = wide_t'(pivot_real);
    imag_part = wide_t'(pivot_imag);
    diag = wide_t'({1'b0, old_diagonal});
    alpha_wide = wide_t'(alpha_value);
    magnitude = (real_part * real_part + imag_part * imag_part) >>> 12;
    term = (alpha_wide * magnitude) >>> 22;
    sum = diag + term;
    result.valid = 1'b1;
    result.alpha = alpha_value;
    result.reject = (sum <= 0);
    new_diagonal = (sum > 24'hFFFFFF) ? wide_t'(24'hFFFFFF) : sum;
    result.new_diagonal = new_diagonal[23:0];
    zeros = 0;
    while (zeros < 24 && new_diagonal < (wide_t'(1) <<< (23 - zeros))) begin
      zeros++;
    end
    normal = new_diagonal <<< zeros;
    inverse = (normal > 0) ? (wide_t'(1) <<< 47) / normal : 0;
    weight = saturate(((alpha_wide * inverse) <<< zeros) >>> 29, 28);
    result.beta_real = 20'(saturate((weight * real_part) >>> 20, 20));
    result.beta_imag = 20'(saturate((-(weight * imag_part)) >>> 20, 20));
    result.next_alpha = 28'(saturate((weight * diag) >>> 18, 28));
    result.gain = 16'(gain_of(new_diagonal));
    return result;
  endfunction

  // Expected results by issue cycle
  expected_t history [0:HISTORY-1];
  int        cycle_count;
  int        errors;
  int        checks;
  int        updates;
  int        gains;
  int        rejects;
  int        clears;
  int        corner_hits [0:7];

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle_count, message);
    end
  endtask

  // Present alpha for the pivots issued four and thirteen cycles ago
  always_comb begin
    alpha = history[(cycle_count - ALPHA_DELAY + HISTORY) % HISTORY].alpha;
    scale_alpha = history[(cycle_count - SCALE_ALPHA_DELAY + HISTORY) % HISTORY].alpha;
  end

  // Issue as the slot table does: pivots four cycles apart, a context's pivots sixteen
  int last_issue;
  int last_context_issue [0:3];

  function automatic bit issue_allowed(input int index);
    if (index - last_issue < PIVOT_SPACING) begin
      return 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      if (index - last_context_issue[c] >= CONTEXT_SPACING) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Compare the outputs of this cycle
  task automatic check_outputs();
    expected_t at_check;
    expected_t at_update;
    expected_t at_gain;
    expected_t at_alpha;
    expected_t at_scale;
    at_alpha = history[(cycle_count - ALPHA_DELAY + HISTORY) % HISTORY];
    at_scale = history[(cycle_count - SCALE_ALPHA_DELAY + HISTORY) % HISTORY];
    at_check = history[(cycle_count - CHECK_DELAY + HISTORY) % HISTORY];
    at_update = history[(cycle_count - UPDATE_DELAY + HISTORY) % HISTORY];
    at_gain = history[(cycle_count - GAIN_DELAY + HISTORY) % HISTORY];

    if (at_alpha.valid && alpha_context !== at_alpha.context_index) begin
      report_error($sformatf("alpha_context %0d, expected %0d", alpha_context, at_alpha.context_index));
    end

    if (at_scale.valid && !at_scale.reject && scale_alpha_context !== at_scale.context_index) begin
      report_error($sformatf("scale_alpha_context %0d, expected %0d", scale_alpha_context, at_scale.context_index));
    end

    if (check_valid !== at_check.valid) begin
      report_error($sformatf("check_valid %b, expected %b", check_valid, at_check.valid));
    end else if (check_valid) begin
      checks++;
      if (check_context !== at_check.context_index || check_column !== at_check.column
          || check_reject !== at_check.reject) begin
        report_error($sformatf("check %0d %0d %b, expected %0d %0d %b", check_context, check_column,
                               check_reject, at_check.context_index, at_check.column, at_check.reject));
      end
      if (!at_check.reject && check_diagonal !== at_check.new_diagonal) begin
        report_error($sformatf("check_diagonal %h, expected %h", check_diagonal, at_check.new_diagonal));
      end
      if (at_check.reject) begin
        rejects++;
      end
    end

    if (update_valid !== (at_update.valid && !at_update.reject)) begin
      report_error($sformatf("update_valid %b, expected %b", update_valid, at_update.valid && !at_update.reject));
    end else if (update_valid) begin
      updates++;
      if (update_context !== at_update.context_index || update_column !== at_update.column
          || beta_i !== at_update.beta_real || beta_q !== at_update.beta_imag
          || next_alpha !== at_update.next_alpha) begin
        report_error($sformatf("update %0d %0d beta %0d %0d alpha %0d, expected %0d %0d beta %0d %0d alpha %0d",
                               update_context, update_column, beta_i, beta_q, next_alpha,
                               at_update.context_index, at_update.column, at_update.beta_real,
                               at_update.beta_imag, at_update.next_alpha));
      end
    end

    if (gain_valid !== (at_gain.valid && !at_gain.reject)) begin
      report_error($sformatf("gain_valid %b, expected %b", gain_valid, at_gain.valid && !at_gain.reject));
    end else if (gain_valid) begin
      gains++;
      if (gain_context !== at_gain.context_index || gain_column !== at_gain.column || gain !== at_gain.gain) begin
        report_error($sformatf("gain %0d %0d %0d, expected %0d %0d %0d", gain_context, gain_column, gain,
                               at_gain.context_index, at_gain.column, at_gain.gain));
      end
    end

    if (clear_done) begin
      report_error("clear_done without a clear request");
    end
  endtask

  // Count the corner cases that the inputs reached
  task automatic count_corners(input expected_t entry, input logic signed [19:0] pivot_real,
                               input logic signed [19:0] pivot_imag, input logic [23:0] old_diagonal,
                               input logic signed [27:0] alpha_value);
    wide_t sum;
    wide_t weight_raw;
    int    zeros;
    wide_t normal;
    sum = wide_t'({1'b0, old_diagonal})
          + ((wide_t'(alpha_value) * wide_t'(magnitude_of(pivot_real, pivot_imag))) >>> 22);
    if (sum == 0) corner_hits[0]++;
    if (sum == 1) corner_hits[1]++;
    if (sum >= 24'hFFFFFF) corner_hits[2]++;
    if (sum == 65535 || sum == 65536) corner_hits[3]++;
    if (!entry.reject) begin
      zeros = 0;
      while (zeros < 24 && sum < (wide_t'(1) <<< (23 - zeros))) zeros++;
      normal = wide_t'(entry.new_diagonal) <<< zeros;
      if (normal == (wide_t'(1) <<< 23)) corner_hits[4]++;
      weight_raw = ((wide_t'(alpha_value) * ((wide_t'(1) <<< 47) / normal)) <<< zeros) >>> 29;
      if (weight_raw != wide_t'(saturate(weight_raw, 28))) corner_hits[5]++;
      if (entry.beta_real == 20'sh7FFFF || entry.beta_real == 20'sh80000) corner_hits[6]++;
      if (entry.next_alpha == 28'sh7FFFFFF || entry.next_alpha == 28'sh8000000) corner_hits[7]++;
    end
  endtask

  // Advance one cycle, checking this cycle's outputs and driving the next issue
  task automatic step(input logic valid, input logic signed [19:0] pivot_real, input logic signed [19:0] pivot_imag,
                      input logic [23:0] old_diagonal, input logic signed [27:0] alpha_value);
    expected_t entry;
    if (valid) begin
      while (!issue_allowed(cycle_count + 1)) begin
        step(1'b0, 20'sd0, 20'sd0, 24'd0, 28'sd0);
      end
    end
    @(negedge clk);
    cycle_count++;
    check_outputs();
    entry = reference_pivot(pivot_real, pivot_imag, old_diagonal, alpha_value);
    entry.valid = valid;
    entry.context_index = 2'($urandom);
    if (valid) begin
      while (cycle_count - last_context_issue[entry.context_index] < CONTEXT_SPACING) begin
        entry.context_index = 2'($urandom);
      end
      last_issue = cycle_count;
      last_context_issue[entry.context_index] = cycle_count;
    end
    entry.column = 3'($urandom);
    history[cycle_count % HISTORY] = entry;
    if (valid) begin
      count_corners(entry, pivot_real, pivot_imag, old_diagonal, alpha_value);
    end
    issue_valid = valid;
    issue_context = entry.context_index;
    issue_column = entry.column;
    pivot_i = pivot_real;
    pivot_q = pivot_imag;
    diagonal = old_diagonal;
  endtask

  task automatic idle(input int count);
    for (int index = 0; index < count; index++) begin
      step(1'b0, 20'sd0, 20'sd0, 24'd0, 28'sd0);
    end
  endtask

  function automatic logic signed [19:0] random_pivot(input int bits);
    logic signed [19:0] value;
    value = 20'($urandom);
    return value >>> (20 - bits);
  endfunction

  function automatic logic [27:0] magnitude_of(input logic signed [19:0] pivot_real, input logic signed [19:0] pivot_imag);
    wide_t sum;
    sum = (wide_t'(pivot_real) * wide_t'(pivot_real) + wide_t'(pivot_imag) * wide_t'(pivot_imag)) >>> 12;
    return sum[27:0];
  endfunction

  // Downdate with alpha = -1.0 that leaves s = target exactly
  task automatic downdate_to(input int target);
    logic signed [19:0] pivot_real;
    logic signed [19:0] pivot_imag;
    logic [27:0]        magnitude;
    wide_t              old_diagonal;
    do begin
      pivot_real = random_pivot(18);
      pivot_imag = random_pivot(18);
      magnitude = magnitude_of(pivot_real, pivot_imag);
      old_diagonal = wide_t'(magnitude) + wide_t'(target);
    end while (old_diagonal < 0 || old_diagonal > 24'hFFFFFF);
    step(1'b1, pivot_real, pivot_imag, old_diagonal[23:0], -28'sd4194304);
  endtask

  // Clear requests after the pipeline has been idle
  task automatic clear_test(input logic [23:0] value);
    int wait_cycles;
    logic [15:0] expected_gain;
    idle(34);
    expected_gain = 16'(gain_of(wide_t'({1'b0, value})));
    @(negedge clk);
    cycle_count++;
    check_outputs();
    history[cycle_count % HISTORY].valid = 1'b0;
    issue_valid = 1'b0;
    clear_request = 1'b1;
    clear_diagonal = value;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      cycle_count++;
      history[cycle_count % HISTORY].valid = 1'b0;
      clear_request = 1'b0;
      wait_cycles++;
      if (check_valid || update_valid || gain_valid) begin
        report_error("pivot output during a clear");
      end
    end while (!clear_done && wait_cycles < 40);
    if (!clear_done) begin
      report_error($sformatf("no clear_done for diagonal %h", value));
    end else if (clear_gain !== expected_gain) begin
      report_error($sformatf("clear_gain %0d for diagonal %h, expected %0d", clear_gain, value, expected_gain));
    end
    @(negedge clk);
    cycle_count++;
    history[cycle_count % HISTORY].valid = 1'b0;
    if (clear_done) begin
      report_error("clear_done longer than one cycle");
    end
    clears++;
  endtask

  initial begin
    errors = 0;
    checks = 0;
    updates = 0;
    gains = 0;
    rejects = 0;
    clears = 0;
    for (int index = 0; index < 8; index++) begin
      corner_hits[index] = 0;
    end
    cycle_count = 0;
    last_issue = -CONTEXT_SPACING;
    for (int c = 0; c < 4; c++) begin
      last_context_issue[c] = -CONTEXT_SPACING;
    end
    for (int index = 0; index < HISTORY; index++) begin
      history[index].valid = 1'b0;
      history[index].alpha = 28'sd0;
    end
    rst_n = 1'b0;
    issue_valid = 1'b0;
    issue_context = 2'd0;
    issue_column = 3'd0;
    pivot_i = 20'sd0;
    pivot_q = 20'sd0;
    diagonal = 24'd0;
    clear_request = 1'b0;
    clear_diagonal = 24'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Rejection limits and small diagonals
    $display("pivot_unit: rejection and diagonal corner cases");
    for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
      downdate_to(-1);
      downdate_to(0);
      downdate_to(1);
      downdate_to(2);
      downdate_to(65535);
      downdate_to(65536);
      downdate_to(65537);
      downdate_to(24'hFFFFFF);
      downdate_to(24'hFFFFFE);
      downdate_to(24'h800000);
      downdate_to(1 << (repeat_index % 24));
      step(1'b1, random_pivot(20), random_pivot(20), 24'hFFFFFF, 28'sd4194304);
      step(1'b1, 20'sh80000, 20'sh80000, 24'($urandom), 28'sh8000000);
      step(1'b1, 20'sh80000, 20'sh80000, 24'($urandom), 28'sh7FFFFFF);
      step(1'b1, 20'sh7FFFF, 20'sh80000, 24'hFFFFFF, -28'sd4194304);
      step(1'b1, 20'sd0, 20'sd0, 24'd0, 28'sd4194304);
      step(1'b1, 20'sd0, 20'sd0, 24'd1, -28'sd4194304);
      step(1'b1, random_pivot(4), random_pivot(4), 24'd1 << (repeat_index % 24), 28'($urandom));
      idle(repeat_index % 3);
    end

    // Random pivots in mixed ranges, as often as the spacing allows on average
    $display("pivot_unit: %0d random pivots", RANDOM_COUNT);
    for (int count = 0; count < RANDOM_COUNT; count++) begin
      case ($urandom % 5)
        0: step(1'b1, random_pivot(20), random_pivot(20), 24'($urandom), 28'($urandom));
        1: step(1'b1, random_pivot(18), random_pivot(18), 24'($urandom), ($urandom % 2) ? 28'sd4194304 : -28'sd4194304);
        2: step(1'b1, random_pivot(1 + $urandom % 20), random_pivot(1 + $urandom % 20),
                24'($urandom) >> ($urandom % 24), 28'sh8000000 >>> ($urandom % 28));
        3: downdate_to(int'($urandom % 70000) - 10);
        default: step(1'b0, 20'sd0, 20'sd0, 24'd0, 28'sd0);
      endcase
    end
    idle(GAIN_DELAY + 2);

    // Clear gains
    $display("pivot_unit: clear requests");
    clear_test(24'd0);
    clear_test(24'd1);
    clear_test(24'h00FFFF);
    clear_test(24'h010000);
    clear_test(24'h010001);
    clear_test(24'h100000);
    clear_test(24'h800000);
    clear_test(24'hFFFFFF);
    for (int count = 0; count < 8; count++) begin
      clear_test(24'($urandom));
    end

    // Pivots after the clears
    for (int count = 0; count < 100; count++) begin
      step(1'b1, random_pivot(20), random_pivot(20), 24'($urandom), 28'($urandom));
    end
    idle(GAIN_DELAY + 2);

    if (errors != 0 || checks == 0 || updates == 0 || gains == 0) begin
      $fatal(1, "pivot_unit: FAIL, %0d errors (%0d checks, %0d updates, %0d gains)", errors, checks, updates, gains);
    end
    $display("pivot_unit: PASS, %0d checks (%0d rejected), %0d updates, %0d gains, %0d clears",
             checks, rejects, updates, gains, clears);
    $display("pivot_unit: corners s=0 %0d, s=1 %0d, s saturated %0d, s at 2^16-1 or 2^16 %0d, m=2^23 %0d",
             corner_hits[0], corner_hits[1], corner_hits[2], corner_hits[3], corner_hits[4]);
    $display("pivot_unit: corners w saturated %0d, beta saturated %0d, next alpha saturated %0d",
             corner_hits[5], corner_hits[6], corner_hits[7]);
    $finish;
  end

endmodule
