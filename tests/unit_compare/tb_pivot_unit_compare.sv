// Pivot unit against release 1.0

`timescale 1ns / 1ps

module tb_pivot_unit_compare;

  localparam int PIVOT_SPACING = 4;
  localparam int CONTEXT_SPACING = 16;
  localparam int IDLE_BEFORE_CLEAR = 34;
  localparam int LOAD_AFTER = 20;
  localparam int MIXED_CLEAR_AFTER = 9;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Shared inputs
  logic               issue_valid = 1'b0;
  logic [1:0]         issue_context = '0;
  logic [2:0]         issue_column = '0;
  logic signed [19:0] pivot_i = '0;
  logic signed [19:0] pivot_q = '0;
  logic [23:0]        diagonal = '0;
  logic               clear_request = 1'b0;
  logic [23:0]        clear_diagonal = '0;

  // Outputs of the current unit and of release 1.0
  logic [1:0]         current_alpha_context,       release_alpha_context;
  logic signed [27:0] current_alpha,               release_alpha;
  logic [1:0]         current_scale_alpha_context, release_scale_alpha_context;
  logic signed [27:0] current_scale_alpha,         release_scale_alpha;
  logic               current_check_valid,         release_check_valid;
  logic [1:0]         current_check_context,       release_check_context;
  logic [2:0]         current_check_column,        release_check_column;
  logic               current_check_reject,        release_check_reject;
  logic [23:0]        current_check_diagonal,      release_check_diagonal;
  logic               current_update_valid,        release_update_valid;
  logic [1:0]         current_update_context,      release_update_context;
  logic [2:0]         current_update_column,       release_update_column;
  logic signed [19:0] current_beta_i,              release_beta_i;
  logic signed [19:0] current_beta_q,              release_beta_q;
  logic signed [27:0] current_next_alpha,          release_next_alpha;
  logic               current_gain_valid,          release_gain_valid;
  logic [1:0]         current_gain_context,        release_gain_context;
  logic [2:0]         current_gain_column,         release_gain_column;
  logic [15:0]        current_gain,                release_gain;
  logic               current_clear_done,          release_clear_done;
  logic [15:0]        current_clear_gain,          release_clear_gain;

  pivot_unit u_current (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_valid         (issue_valid),
    .issue_context       (issue_context),
    .issue_column        (issue_column),
    .pivot_i             (pivot_i),
    .pivot_q             (pivot_q),
    .diagonal            (diagonal),
    .alpha_context       (current_alpha_context),
    .alpha               (current_alpha),
    .scale_alpha_context (current_scale_alpha_context),
    .scale_alpha         (current_scale_alpha),
    .check_valid         (current_check_valid),
    .check_context       (current_check_context),
    .check_column        (current_check_column),
    .check_reject        (current_check_reject),
    .check_diagonal      (current_check_diagonal),
    .update_valid        (current_update_valid),
    .update_context      (current_update_context),
    .update_column       (current_update_column),
    .beta_i              (current_beta_i),
    .beta_q              (current_beta_q),
    .next_alpha          (current_next_alpha),
    .gain_valid          (current_gain_valid),
    .gain_context        (current_gain_context),
    .gain_column         (current_gain_column),
    .gain                (current_gain),
    .clear_request       (clear_request),
    .clear_diagonal      (clear_diagonal),
    .clear_done          (current_clear_done),
    .clear_gain          (current_clear_gain)
  );

  pivot_unit_r10 u_release (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_valid         (issue_valid),
    .issue_context       (issue_context),
    .issue_column        (issue_column),
    .pivot_i             (pivot_i),
    .pivot_q             (pivot_q),
    .diagonal            (diagonal),
    .alpha_context       (release_alpha_context),
    .alpha               (release_alpha),
    .scale_alpha_context (release_scale_alpha_context),
    .scale_alpha         (release_scale_alpha),
    .check_valid         (release_check_valid),
    .check_context       (release_check_context),
    .check_column        (release_check_column),
    .check_reject        (release_check_reject),
    .check_diagonal      (release_check_diagonal),
    .update_valid        (release_update_valid),
    .update_context      (release_update_context),
    .update_column       (release_update_column),
    .beta_i              (release_beta_i),
    .beta_q              (release_beta_q),
    .next_alpha          (release_next_alpha),
    .gain_valid          (release_gain_valid),
    .gain_context        (release_gain_context),
    .gain_column         (release_gain_column),
    .gain                (release_gain),
    .clear_request       (clear_request),
    .clear_diagonal      (clear_diagonal),
    .clear_done          (release_clear_done),
    .clear_gain          (release_clear_gain)
  );

  always #5 clk = ~clk;

  // Context alphas of the command unit, one set for each unit
  // Each unit reads and updates its own set, so a unit that reads alpha at the wrong time or from the
  // wrong context shows it in its results.
  logic signed [27:0] start_alpha [4];
  logic signed [27:0] current_context_alpha [4];
  logic signed [27:0] release_context_alpha [4];
  logic               load_valid = 1'b0;
  logic [1:0]         load_context = '0;
  logic signed [27:0] load_alpha = '0;

  assign current_alpha = current_context_alpha[current_alpha_context];
  assign current_scale_alpha = current_context_alpha[current_scale_alpha_context];
  assign release_alpha = release_context_alpha[release_alpha_context];
  assign release_scale_alpha = release_context_alpha[release_scale_alpha_context];

  // Take a load first, as the command unit does, then the unit's own update
  always_ff @(posedge clk or negedge rst_n) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        current_context_alpha[c] <= start_alpha[c];
        release_context_alpha[c] <= start_alpha[c];
      end else if (load_valid && load_context == 2'(c)) begin
        current_context_alpha[c] <= load_alpha;
        release_context_alpha[c] <= load_alpha;
      end else begin
        if (current_update_valid && current_update_context == 2'(c)) begin
          current_context_alpha[c] <= current_next_alpha;
        end
        if (release_update_valid && release_update_context == 2'(c)) begin
          release_context_alpha[c] <= release_next_alpha;
        end
      end
    end
  end

  int unsigned pivot_target;
  bit          mixed_clears;
  int          cycles = 0;
  int          pivots = 0;
  int          errors = 0;
  int          checks = 0;
  int          rejects = 0;
  int          updates = 0;
  int          gains = 0;
  int          clears = 0;
  int          loads = 0;
  int          idle_differences = 0;
  int          diagonal_saturated = 0;
  int          beta_saturated = 0;
  int          alpha_saturated = 0;

  task automatic report_error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycles, message);
    if (errors >= MAX_ERRORS) begin
      $display("pivot_unit compare: FAIL, stopped after %0d errors", errors);
      $fatal(1);
    end
  endtask

  // Random operands with their corners
  function automatic logic signed [19:0] random_pivot();
    case ($urandom % 8)
      0: return 20'sh80000;
      1: return 20'sh7FFFF;
      2: return 20'($urandom) >>> ($urandom % 20);
      3: return 20'sd0;
      4: return -(20'sd1 <<< ($urandom % 19));
      5, 6: return 20'($urandom) >>> (1 + $urandom % 8);
      default: return 20'($urandom);
    endcase
  endfunction

  function automatic logic [23:0] random_diagonal();
    case ($urandom % 8)
      0: return 24'($urandom % 4);
      1: return 24'hFFFFFF - 24'($urandom % 4);
      2: return 24'h010000 + 24'($urandom % 3) - 24'd1;
      3: return 24'($urandom) >> ($urandom % 24);
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic logic signed [27:0] random_alpha();
    case ($urandom % 8)
      0: return 28'sd4194304;
      1: return -28'sd4194304;
      2: return 28'sh7FFFFFF;
      3: return 28'sh8000000;
      4: return 28'($urandom) >>> ($urandom % 28);
      5: return -(28'sd1 <<< ($urandom % 27));
      default: return 28'($urandom);
    endcase
  endfunction

  // Compare each valid in every cycle and its data while it is high
  // The context requests are not compared, since release 1.0 reads alpha at T+3 and the current
  // unit at T+4. Each unit reads its own context alphas through them, so a wrong read shows in the
  // data.
  task automatic compare();
    bit idle_difference;
    idle_difference = 1'b0;

    if (current_check_valid !== release_check_valid) begin
      report_error($sformatf("check_valid %b, release 1.0 %b", current_check_valid, release_check_valid));
    end else if (current_check_valid) begin
      checks++;
      rejects += release_check_reject;
      diagonal_saturated += (release_check_diagonal == 24'hFFFFFF);
      if (current_check_context !== release_check_context || current_check_column !== release_check_column
          || current_check_reject !== release_check_reject || current_check_diagonal !== release_check_diagonal) begin
        report_error($sformatf("check %0d %0d %b %h, release 1.0 %0d %0d %b %h", current_check_context,
                               current_check_column, current_check_reject, current_check_diagonal,
                               release_check_context, release_check_column, release_check_reject,
                               release_check_diagonal));
      end
    end else if (current_check_reject !== release_check_reject || current_check_diagonal !== release_check_diagonal) begin
      idle_difference = 1'b1;
    end

    if (current_update_valid !== release_update_valid) begin
      report_error($sformatf("update_valid %b, release 1.0 %b", current_update_valid, release_update_valid));
    end else if (current_update_valid) begin
      updates++;
      beta_saturated += (release_beta_i == 20'sh7FFFF || release_beta_i == 20'sh80000
                         || release_beta_q == 20'sh7FFFF || release_beta_q == 20'sh80000);
      alpha_saturated += (release_next_alpha == 28'sh7FFFFFF || release_next_alpha == 28'sh8000000);
      if (current_update_context !== release_update_context || current_update_column !== release_update_column
          || current_beta_i !== release_beta_i || current_beta_q !== release_beta_q
          || current_next_alpha !== release_next_alpha) begin
        report_error($sformatf("update %0d %0d beta %0d %0d alpha %0d, release 1.0 %0d %0d beta %0d %0d alpha %0d",
                               current_update_context, current_update_column, current_beta_i, current_beta_q,
                               current_next_alpha, release_update_context, release_update_column,
                               release_beta_i, release_beta_q, release_next_alpha));
      end
    end else if (current_beta_i !== release_beta_i || current_beta_q !== release_beta_q
                 || current_next_alpha !== release_next_alpha) begin
      idle_difference = 1'b1;
    end

    if (current_gain_valid !== release_gain_valid) begin
      report_error($sformatf("gain_valid %b, release 1.0 %b", current_gain_valid, release_gain_valid));
    end else if (current_gain_valid) begin
      gains++;
      if (current_gain_context !== release_gain_context || current_gain_column !== release_gain_column
          || current_gain !== release_gain) begin
        report_error($sformatf("gain %0d %0d %0d, release 1.0 %0d %0d %0d", current_gain_context,
                               current_gain_column, current_gain, release_gain_context, release_gain_column,
                               release_gain));
      end
    end else if (current_gain !== release_gain) begin
      idle_difference = 1'b1;
    end

    if (current_clear_done !== release_clear_done) begin
      report_error($sformatf("clear_done %b, release 1.0 %b", current_clear_done, release_clear_done));
    end else if (current_clear_done && current_clear_gain !== release_clear_gain) begin
      report_error($sformatf("clear_gain %0d, release 1.0 %0d", current_clear_gain, release_clear_gain));
    end

    idle_differences += idle_difference;
  endtask

  // Issue history for the spacing rules
  int last_issue = -100;
  int last_clear = -100;
  int last_context_issue [4];
  int gap_target = PIVOT_SPACING;

  // Drive one cycle: a clear, a pivot or random operands
  task automatic drive();
    int eligible [$];
    int c;

    issue_valid = 1'b0;
    issue_context = 2'($urandom);
    issue_column = 3'($urandom);
    pivot_i = 20'($urandom);
    pivot_q = 20'($urandom);
    diagonal = 24'($urandom);
    clear_request = 1'b0;
    clear_diagonal = 24'($urandom);
    load_valid = 1'b0;

    // Clear while idle now and then, or beside pivots in flight
    // A clear starts the reciprocal two cycles after its request and a pivot seven cycles after its
    // issue. The current units take a start every four cycles at most, so a clear waits nine cycles
    // after the last issue and four after the last clear.
    if (cycles - last_clear >= PIVOT_SPACING
        && ((cycles - last_issue >= IDLE_BEFORE_CLEAR && $urandom % 8 == 0)
            || (mixed_clears && cycles - last_issue >= MIXED_CLEAR_AFTER && $urandom % 64 == 0))) begin
      clear_request = 1'b1;
      clear_diagonal = random_diagonal();
      clears++;
      last_clear = cycles;
      return;
    end

    // Issue at the pivot spacing or later, never beside a clear's normalisation
    if (cycles - last_issue < gap_target || cycles - last_clear <= 2) begin
      return;
    end
    for (int index = 0; index < 4; index++) begin
      if (cycles - last_context_issue[index] >= CONTEXT_SPACING) begin
        eligible.push_back(index);
      end
    end
    if (eligible.size() == 0) begin
      return;
    end
    c = eligible[$urandom % eligible.size()];
    issue_valid = 1'b1;
    issue_context = 2'(c);
    pivot_i = random_pivot();
    pivot_q = random_pivot();
    diagonal = random_diagonal();

    // Load a new alpha now and then into a context with nothing in flight
    if (cycles - last_context_issue[c] >= LOAD_AFTER && $urandom % 6 == 0) begin
      load_valid = 1'b1;
      load_context = 2'(c);
      load_alpha = random_alpha();
      loads++;
    end
    last_issue = cycles;
    last_context_issue[c] = cycles;
    pivots++;

    // Keep most pivots at the least spacing
    case ($urandom % 10)
      0: gap_target = PIVOT_SPACING + int'($urandom % 40);
      1, 2, 3: gap_target = PIVOT_SPACING + int'($urandom % 4);
      default: gap_target = PIVOT_SPACING;
    endcase
    if (pivots % 100000 == 0) begin
      $display("pivot_unit compare: %0d pivots, %0d errors", pivots, errors);
    end
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("pivots=%d", pivot_target)) begin
      pivot_target = 200000;
    end
    mixed_clears = $test$plusargs("mixed_clears");
    for (int c = 0; c < 4; c++) begin
      start_alpha[c] = random_alpha();
      last_context_issue[c] = -100;
    end
    if (mixed_clears) begin
      $display("pivot_unit compare: %0d pivots, clears also beside pivots in flight", pivot_target);
    end else begin
      $display("pivot_unit compare: %0d pivots, clears while idle", pivot_target);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (pivots < int'(pivot_target)) begin
      @(negedge clk);
      cycles++;
      compare();
      drive();
    end

    // Drain
    repeat (40) begin
      @(negedge clk);
      cycles++;
      compare();
      issue_valid = 1'b0;
      clear_request = 1'b0;
      load_valid = 1'b0;
    end

    $display("pivot_unit compare: %0d cycles, %0d checks (%0d rejected), %0d updates, %0d gains, %0d clears, %0d loads",
             cycles, checks, rejects, updates, gains, clears, loads);
    $display("pivot_unit compare: saturated diagonal %0d, beta %0d, next alpha %0d; idle cycles with other data %0d",
             diagonal_saturated, beta_saturated, alpha_saturated, idle_differences);
    if (errors != 0 || checks != pivots) begin
      $display("pivot_unit compare: FAIL, %0d errors, %0d checks of %0d pivots", errors, checks, pivots);
      $fatal(1);
    end
    $display("pivot_unit compare: PASS, %0d pivots", pivots);
    $finish;
  end

endmodule
