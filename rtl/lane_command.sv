// Lane command intake and contexts

module lane_command (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // command beats from the boundary register
  input  logic                beat_valid,
  input  logic                beat_last,
  input  logic [127:0]        beat_data,
  output logic                cmd_ready,
  input  logic [23:0]         initial_diagonal,

  // schedule
  input  logic                slot_pivot,
  input  logic                slot_entry,
  input  logic [1:0]          slot_context,
  input  logic [3:0]          slot_context_select,
  input  logic [7:0]          slot_column_select,
  input  logic                stalled,
  input  logic                round_stalled,
  input  logic [3:0]          lifetime_end,
  output logic [3:0]          context_ready,
  output logic                rejection_hold,
  output logic                commit_blocked,

  // issue operands
  output logic [5:0]          issue_group,
  output logic signed [19:0]  pivot_i,
  output logic signed [19:0]  pivot_q,
  output logic [23:0]         diagonal,
  output logic signed [19:0]  x_i,
  output logic signed [19:0]  x_q,

  // pivot unit
  input  logic [1:0]          alpha_context,
  output logic signed [27:0]  alpha,
  input  logic [1:0]          scale_alpha_context,
  output logic signed [27:0]  scale_alpha,
  input  logic                check_valid,
  input  logic [1:0]          check_context,
  input  logic [2:0]          check_column,
  input  logic                check_reject,
  input  logic [23:0]         check_diagonal,
  input  logic                update_valid,
  input  logic [1:0]          update_context,
  input  logic [2:0]          update_column,
  input  logic signed [19:0]  update_beta_i,
  input  logic signed [19:0]  update_beta_q,
  input  logic signed [27:0]  next_alpha,
  input  logic                gain_valid,
  input  logic [1:0]          gain_context,
  input  logic [2:0]          gain_column,
  input  logic [15:0]         gain,
  output logic                clear_request,
  output logic [23:0]         clear_diagonal,
  input  logic                clear_done,
  input  logic [15:0]         clear_gain,

  // entry unit
  input  logic                xnew_valid,
  input  logic [1:0]          xnew_context,
  input  logic [2:0]          xnew_row,
  input  logic signed [19:0]  xnew_i,
  input  logic signed [19:0]  xnew_q,
  input  logic [1:0]          x_read_context,
  input  logic [2:0]          x_read_row,
  input  logic [1:0]          beta_context,
  input  logic [2:0]          beta_column,
  output logic signed [19:0]  beta_i,
  output logic signed [19:0]  beta_q,
  output logic signed [20:0]  beta_sum,
  input  logic [1:0]          write_context,
  output logic [5:0]          write_group,

  // factor store
  output logic                mask_clear,
  output logic [1:0]          mask_clear_context,
  output logic                restore_start,
  output logic [1:0]          restore_context,
  output logic [5:0]          restore_group,
  input  logic                restore_busy,
  output logic                factor_clear_start,
  input  logic                factor_clear_busy,

  // diagonal store
  output logic                prefetch_start,
  output logic [5:0]          prefetch_group,
  input  logic                prefetch_done,
  input  logic [191:0]        prefetch_diagonal,
  output logic                commit_write,
  output logic [191:0]        commit_diagonal,
  output logic                diagonal_clear_start,
  input  logic                diagonal_clear_busy,
  input  logic                diagonal_busy,

  // result unit
  output logic                commit_valid,
  output logic [5:0]          commit_group,
  output logic [127:0]        commit_gains,
  input  logic                result_busy,
  output logic                event_valid,
  output logic [5:0]          event_group,
  output logic [2:0]          event_column,
  input  logic                event_ready,
  output logic                cleared_valid,
  input  logic                cleared_busy,

  // clear shared by the stores and the result unit
  output logic                clear_all,
  output logic [5:0]          clear_group,
  output logic [15:0]         cleared_gain,

  // status
  output logic                ready_status,
  output logic                commit_pulse,
  output logic                reject_pulse
);

  localparam logic [1:0] CONTEXT_IDLE = 2'd0;
  localparam logic [1:0] CONTEXT_ACTIVE = 2'd1;
  localparam logic [1:0] CONTEXT_REJECTED = 2'd2;

  localparam logic [7:0] TYPE_CORRECTION = 8'h01;

  localparam logic signed [27:0] ALPHA_UPDATE = 28'sd4194304;
  localparam logic signed [27:0] ALPHA_DOWNDATE = -28'sd4194304;

  localparam int ENTRY_DRAIN = 13;
  localparam int PIVOT_DRAIN = 32;

  typedef enum logic [3:0] {
    STAGE_EMPTY,
    STAGE_WAIT_FREE,
    STAGE_FETCH,
    STAGE_LOAD,
    STAGE_WAIT_IDLE,
    STAGE_CLEAR,
    STAGE_GAIN,
    STAGE_CLEARED,
    STAGE_SETTLE,
    STAGE_DRAIN
  } stage_t;

  typedef enum logic [2:0] {
    REJECT_IDLE,
    REJECT_DRAIN,
    REJECT_START,
    REJECT_SETTLE,
    REJECT_WAIT,
    REJECT_EVENT
  } reject_t;

  // staging buffer
  stage_t                stage;
  stage_t                stage_next;
  logic [1:0]            staged_count;
  logic                  staged_correction;
  logic [5:0]            staged_group;
  logic                  staged_downdate;
  logic                  staged_all;
  logic [23:0]           staged_diagonal;
  logic signed [15:0]    staged_x_i [7:0];
  logic signed [15:0]    staged_x_q [7:0];
  logic                  staging_clock;
  logic                  reset_clear;
  logic [23:0]           clear_value;
  logic                  clear_all_value;
  logic [5:0]            clear_group_value;

  // context control
  logic [1:0]            state [3:0];
  logic [1:0]            state_next [4];
  logic [5:0]            group [3:0];
  logic [2:0]            reject_column [3:0];
  logic [3:0]            load;
  logic [3:0]            commit;
  logic [3:0]            rejected_next;
  logic                  group_busy;
  logic                  group_free;
  logic                  lane_idle;
  logic                  all_idle;

  // rejection handling
  reject_t               reject_state;
  reject_t               reject_state_next;
  logic [1:0]            reject_context;
  logic                  reject_finish;

  // pipeline drain and result hold
  logic [3:0]            entry_quiet_count;
  logic [5:0]            pivot_quiet_count;
  logic                  entry_quiet;
  logic                  pivot_quiet;
  logic [1:0]            commit_recent;
  logic [5:0]            held_group;
  logic                  result_hold;

  // per-context read data
  logic signed [19:0]    part_pivot_i [4];
  logic signed [19:0]    part_pivot_q [4];
  logic signed [19:0]    part_x_i [4];
  logic signed [19:0]    part_x_q [4];
  logic [23:0]           part_diagonal [4];
  logic signed [27:0]    context_alpha [4];
  logic signed [19:0]    context_beta_i [4][2];
  logic signed [19:0]    context_beta_q [4][2];
  logic signed [20:0]    context_beta_sum [4][2];
  logic signed [20:0]    update_beta_sum;
  logic [127:0]          context_gains [4];
  logic [191:0]          context_diagonals [4];

  // Decode the command stage
  always_comb begin
    stage_next = stage;
    case (stage)
      STAGE_EMPTY: begin
        if (beat_valid && beat_last) begin
          if (staged_count == 2'd0) begin
            stage_next = (beat_data[127:120] == TYPE_CORRECTION) ? STAGE_WAIT_FREE : STAGE_WAIT_IDLE;
          end else begin
            stage_next = staged_correction ? STAGE_WAIT_FREE : STAGE_WAIT_IDLE;
          end
        end
      end
      STAGE_WAIT_FREE: begin
        if (group_free && !diagonal_busy) begin
          stage_next = STAGE_FETCH;
        end
      end
      STAGE_FETCH: begin
        if (prefetch_done) begin
          stage_next = STAGE_LOAD;
        end
      end
      STAGE_LOAD: begin
        if (load != 4'd0) begin
          stage_next = STAGE_EMPTY;
        end
      end
      STAGE_WAIT_IDLE: begin
        if (lane_idle) begin
          stage_next = STAGE_CLEAR;
        end
      end
      STAGE_CLEAR: begin
        stage_next = STAGE_GAIN;
      end
      STAGE_GAIN: begin
        if (clear_done) begin
          stage_next = STAGE_CLEARED;
        end
      end
      STAGE_CLEARED: begin
        stage_next = STAGE_SETTLE;
      end
      STAGE_SETTLE: begin
        stage_next = STAGE_DRAIN;
      end
      STAGE_DRAIN: begin
        if (!factor_clear_busy && !diagonal_clear_busy && !cleared_busy) begin
          stage_next = STAGE_EMPTY;
        end
      end
      default: begin
        stage_next = STAGE_EMPTY;
      end
    endcase
  end

  // Hold the staging buffer on a gated clock
  clock_gate u_staging_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (beat_valid && staged_count == 2'd0) begin
      staged_correction <= beat_data[127:120] == TYPE_CORRECTION;
      staged_group <= beat_data[7:2];
      staged_downdate <= beat_data[8];
      staged_all <= beat_data[9];
      staged_diagonal <= beat_data[55:32];
    end
    for (int n = 0; n < 4; n++) begin
      if (beat_valid && staged_count == 2'd1) begin
        staged_x_i[n] <= beat_data[32 * n +: 16];
        staged_x_q[n] <= beat_data[32 * n + 16 +: 16];
      end
      if (beat_valid && staged_count == 2'd2) begin
        staged_x_i[n + 4] <= beat_data[32 * n +: 16];
        staged_x_q[n + 4] <= beat_data[32 * n + 16 +: 16];
      end
    end
  end

  // Track the stage, the beat count and the clear parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_WAIT_IDLE;
      staged_count <= 2'd0;
      reset_clear <= 1'b1;
      ready_status <= 1'b0;
      cmd_ready <= 1'b0;
      clear_value <= 24'd0;
      clear_all_value <= 1'b1;
      clear_group_value <= 6'd0;
      cleared_gain <= 16'd0;
    end else begin
      stage <= stage_next;
      if (beat_valid) begin
        staged_count <= beat_last ? 2'd0 : staged_count + 2'd1;
      end
      if (stage == STAGE_WAIT_IDLE && lane_idle) begin
        clear_value <= reset_clear ? initial_diagonal : staged_diagonal;
        clear_all_value <= reset_clear || staged_all;
        clear_group_value <= staged_group;
      end
      if (stage == STAGE_GAIN && clear_done) begin
        cleared_gain <= clear_gain;
      end
      if (stage == STAGE_DRAIN && stage_next == STAGE_EMPTY) begin
        reset_clear <= 1'b0;
        ready_status <= 1'b1;
      end
      // Offer at most one beat every other cycle, so that a beat already
      // in the boundary register always finds room in the staging buffer.
      cmd_ready <= ready_status && !cmd_ready && stage_next == STAGE_EMPTY;
    end
  end

  // Drive the clear
  assign factor_clear_start = stage == STAGE_CLEAR;
  assign diagonal_clear_start = stage == STAGE_CLEAR;
  assign clear_request = stage == STAGE_CLEAR;
  assign cleared_valid = stage == STAGE_CLEARED;
  assign clear_diagonal = clear_value;
  assign clear_all = clear_all_value;
  assign clear_group = clear_group_value;

  // Start the prefetch once the group is free
  assign prefetch_start = stage == STAGE_WAIT_FREE && group_free && !diagonal_busy;
  assign prefetch_group = staged_group;

  // Check the group against the contexts and the result unit
  always_comb begin
    group_busy = 1'b0;
    all_idle = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (state[c] != CONTEXT_IDLE && group[c] == staged_group) begin
        group_busy = 1'b1;
      end
      if (state[c] != CONTEXT_IDLE) begin
        all_idle = 1'b0;
      end
    end
    if (result_hold && held_group == staged_group) begin
      group_busy = 1'b1;
    end
  end

  assign group_free = !group_busy;
  assign lane_idle = all_idle && reject_state == REJECT_IDLE && !result_hold && !cleared_busy && !diagonal_busy && pivot_quiet && entry_quiet;

  // Load at lifetime end, commit an active context
  // A context whose last pivot failed reaches its lifetime end before the
  // restore, because a rejection stalls only at the end of the round. It
  // keeps its group until the restore has finished and takes no new one.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      load[c] = stage == STAGE_LOAD && lifetime_end[c] && state[c] != CONTEXT_REJECTED;
      commit[c] = lifetime_end[c] && state[c] == CONTEXT_ACTIVE;
    end
  end

  // Next state of each context
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      state_next[c] = state[c];
      if (commit[c]) begin
        state_next[c] = CONTEXT_IDLE;
      end
      if (load[c]) begin
        state_next[c] = CONTEXT_ACTIVE;
      end
      if (check_valid && check_reject && check_context == 2'(c)) begin
        state_next[c] = CONTEXT_REJECTED;
      end
      if (reject_finish && reject_context == 2'(c)) begin
        state_next[c] = CONTEXT_IDLE;
      end
      context_ready[c] = state_next[c] == CONTEXT_ACTIVE;
      rejected_next[c] = state_next[c] == CONTEXT_REJECTED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        state[c] <= CONTEXT_IDLE;
        group[c] <= 6'd0;
        reject_column[c] <= 3'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        state[c] <= state_next[c];
        if (load[c]) begin
          group[c] <= staged_group;
        end
        if (check_valid && check_reject && check_context == 2'(c)) begin
          reject_column[c] <= check_column;
        end
      end
    end
  end

  assign mask_clear = load != 4'd0;
  assign mask_clear_context = {load[3] | load[2], load[3] | load[1]};

  // Sequence one rejection at a time
  always_comb begin
    reject_state_next = reject_state;
    reject_finish = 1'b0;
    case (reject_state)
      REJECT_IDLE: begin
        if (state[0] == CONTEXT_REJECTED || state[1] == CONTEXT_REJECTED || state[2] == CONTEXT_REJECTED || state[3] == CONTEXT_REJECTED) begin
          reject_state_next = REJECT_DRAIN;
        end
      end
      REJECT_DRAIN: begin
        // Wait for the stall after the round, not a commit stall that ends on its own
        if (round_stalled && entry_quiet) begin
          reject_state_next = REJECT_START;
        end
      end
      REJECT_START: begin
        reject_state_next = REJECT_SETTLE;
      end
      REJECT_SETTLE: begin
        reject_state_next = REJECT_WAIT;
      end
      REJECT_WAIT: begin
        if (!restore_busy) begin
          reject_state_next = REJECT_EVENT;
        end
      end
      REJECT_EVENT: begin
        if (event_ready) begin
          reject_finish = 1'b1;
          reject_state_next = REJECT_IDLE;
        end
      end
      default: begin
        reject_state_next = REJECT_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_state <= REJECT_IDLE;
      reject_context <= 2'd0;
    end else begin
      reject_state <= reject_state_next;
      if (reject_state == REJECT_IDLE) begin
        for (int c = 3; c >= 0; c--) begin
          if (state[c] == CONTEXT_REJECTED) begin
            reject_context <= 2'(c);
          end
        end
      end
    end
  end

  assign rejection_hold = rejected_next != 4'd0 || reject_state_next != REJECT_IDLE;
  assign restore_start = reject_state == REJECT_START;
  assign restore_context = reject_context;
  assign restore_group = group[reject_context];
  assign event_valid = reject_state == REJECT_EVENT;
  assign event_group = group[reject_context];
  assign event_column = reject_column[reject_context];
  assign reject_pulse = reject_finish;

  // Count the cycles since the last issue of each kind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_quiet_count <= 4'(ENTRY_DRAIN);
      pivot_quiet_count <= 6'(PIVOT_DRAIN);
    end else begin
      if (slot_entry) begin
        entry_quiet_count <= 4'd1;
      end else if (!entry_quiet) begin
        entry_quiet_count <= entry_quiet_count + 4'd1;
      end
      if (slot_pivot) begin
        pivot_quiet_count <= 6'd1;
      end else if (!pivot_quiet) begin
        pivot_quiet_count <= pivot_quiet_count + 6'd1;
      end
    end
  end

  assign entry_quiet = entry_quiet_count >= 4'(ENTRY_DRAIN);
  assign pivot_quiet = pivot_quiet_count >= 6'(PIVOT_DRAIN);

  // Hold the committed group until the result unit has sent it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_recent <= 2'd0;
      held_group <= 6'd0;
    end else begin
      commit_recent <= {commit_recent[0], commit_valid};
      if (commit_valid) begin
        held_group <= commit_group;
      end
    end
  end

  assign result_hold = result_busy || commit_recent != 2'd0;
  assign commit_blocked = result_hold;

  // Share the write data of the context registers
  // A load meets a write of another context only on x rows 4, 6 and 7 (entries at slots 30 to 34 of
  // the round) and on diagonal 2 (pivot at slot 32). These keep a multiplexer in each context, and the
  // others take one for all four.
  // Each row's write data shows the staged value except in the cycle in which a new x or diagonal is
  // written to that row. A gated flop spends power on every change of its D pin, so the rows that are
  // not written must not see the new value.
  localparam logic [7:0] X_ROWS_APART = 8'b1101_0000;
  localparam logic [7:0] DIAGONALS_APART = 8'b0000_0100;

  logic                  load_any;
  logic [7:0]            x_row_written;
  logic [7:0]            d_row_written;
  logic signed [19:0]    staged_real [8];
  logic signed [19:0]    staged_imag [8];
  logic [23:0]           prefetched [8];
  logic signed [19:0]    x_write_real [8];
  logic signed [19:0]    x_write_imag [8];
  logic [23:0]           d_write [8];

  assign load_any = load != 4'd0;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      x_row_written[n] = xnew_valid && xnew_row == 3'(n);
      d_row_written[n] = check_valid && !check_reject && check_column == 3'(n);
      staged_real[n] = {{2{staged_x_i[n][15]}}, staged_x_i[n], 2'b00};
      staged_imag[n] = {{2{staged_x_q[n][15]}}, staged_x_q[n], 2'b00};
      prefetched[n] = prefetch_diagonal[24 * n +: 24];
      x_write_real[n] = (load_any || !x_row_written[n]) ? staged_real[n] : xnew_i;
      x_write_imag[n] = (load_any || !x_row_written[n]) ? staged_imag[n] : xnew_q;
      d_write[n] = (load_any || !d_row_written[n]) ? prefetched[n] : check_diagonal;
    end
  end

  // Keep beta_I + beta_Q with beta, for the second product of the entry unit
  assign update_beta_sum = {update_beta_i[19], update_beta_i} + {update_beta_q[19], update_beta_q};

  // Context datapath registers
  for (genvar c = 0; c < 4; c++) begin : g_context
    logic signed [19:0] x_real [7:0];
    logic signed [19:0] x_imag [7:0];
    logic signed [27:0] alpha_value;
    logic [23:0]        d [7:0];
    logic signed [19:0] beta_real [1:0];
    logic signed [19:0] beta_imag [1:0];
    logic signed [20:0] beta_total [1:0];
    logic [15:0]        gain_value [7:0];
    logic               x_enable;
    logic               x_clock;
    logic               xnew_here;
    logic [7:0]         x_taken;
    logic [7:0]         d_taken;

    assign xnew_here = xnew_valid && xnew_context == c;
    assign x_enable = load[c] || xnew_here;

    // Select the new value for a row apart only in the cycle of its own write
    always_comb begin
      for (int n = 0; n < 8; n++) begin
        x_taken[n] = xnew_here && x_row_written[n] && !load[c];
        d_taken[n] = d_row_written[n] && check_context == c && !load[c];
      end
    end

    // Gate the x registers of this context
    clock_gate u_x_gate (
      .clk(clk),
      .enable(x_enable),
      .test_enable(scan_en),
      .gated_clk(x_clock)
    );

    always_ff @(posedge x_clock) begin
      for (int n = 0; n < 8; n++) begin
        if (X_ROWS_APART[n]) begin
          if (load[c] || x_taken[n]) begin
            x_real[n] <= x_taken[n] ? xnew_i : staged_real[n];
            x_imag[n] <= x_taken[n] ? xnew_q : staged_imag[n];
          end
        end else if (load[c] || (xnew_here && xnew_row == 3'(n))) begin
          x_real[n] <= x_write_real[n];
          x_imag[n] <= x_write_imag[n];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load[c]) begin
        alpha_value <= staged_downdate ? ALPHA_DOWNDATE : ALPHA_UPDATE;
      end else if (update_valid && update_context == c) begin
        alpha_value <= next_alpha;
      end

      for (int n = 0; n < 8; n++) begin
        if (DIAGONALS_APART[n]) begin
          if (load[c] || d_taken[n]) begin
            d[n] <= d_taken[n] ? check_diagonal : prefetched[n];
          end
        end else if (load[c] || (check_valid && !check_reject && check_context == c && check_column == 3'(n))) begin
          d[n] <= d_write[n];
        end
      end

      for (int p = 0; p < 2; p++) begin
        if (update_valid && update_context == c && update_column[0] == 1'(p)) begin
          beta_real[p] <= update_beta_i;
          beta_imag[p] <= update_beta_q;
          beta_total[p] <= update_beta_sum;
        end
      end

      for (int n = 0; n < 8; n++) begin
        if (gain_valid && gain_context == c && gain_column == 3'(n)) begin
          gain_value[n] <= gain;
        end
      end
    end

    // Select the slot operands of this context
    always_comb begin
      part_pivot_i[c] = '0;
      part_pivot_q[c] = '0;
      part_x_i[c] = '0;
      part_x_q[c] = '0;
      part_diagonal[c] = '0;
      for (int n = 0; n < 8; n++) begin
        if (slot_context_select[c] && slot_column_select[n]) begin
          part_pivot_i[c] = part_pivot_i[c] | x_real[n];
          part_pivot_q[c] = part_pivot_q[c] | x_imag[n];
          part_diagonal[c] = part_diagonal[c] | d[n];
        end
        if (x_read_context == 2'(c) && x_read_row == 3'(n)) begin
          part_x_i[c] = part_x_i[c] | x_real[n];
          part_x_q[c] = part_x_q[c] | x_imag[n];
        end
      end
    end

    assign context_alpha[c] = alpha_value;
    assign context_beta_i[c][0] = beta_real[0];
    assign context_beta_i[c][1] = beta_real[1];
    assign context_beta_q[c][0] = beta_imag[0];
    assign context_beta_q[c][1] = beta_imag[1];
    assign context_beta_sum[c][0] = beta_total[0];
    assign context_beta_sum[c][1] = beta_total[1];

    for (genvar n = 0; n < 8; n++) begin : g_column
      assign context_gains[c][16 * n +: 16] = gain_value[n];
      assign context_diagonals[c][24 * n +: 24] = d[n];
    end
  end

  // Combine the context operands
  always_comb begin
    pivot_i = '0;
    pivot_q = '0;
    x_i = '0;
    x_q = '0;
    diagonal = '0;
    commit_gains = '0;
    commit_diagonal = '0;
    commit_group = '0;
    for (int c = 0; c < 4; c++) begin
      pivot_i = pivot_i | part_pivot_i[c];
      pivot_q = pivot_q | part_pivot_q[c];
      x_i = x_i | part_x_i[c];
      x_q = x_q | part_x_q[c];
      diagonal = diagonal | part_diagonal[c];
      if (lifetime_end[c]) begin
        commit_gains = commit_gains | context_gains[c];
        commit_diagonal = commit_diagonal | context_diagonals[c];
        commit_group = commit_group | group[c];
      end
    end
  end

  assign issue_group = group[slot_context];
  assign write_group = group[write_context];
  assign alpha = context_alpha[alpha_context];
  assign scale_alpha = context_alpha[scale_alpha_context];
  assign beta_i = context_beta_i[beta_context][beta_column[0]];
  assign beta_q = context_beta_q[beta_context][beta_column[0]];
  assign beta_sum = context_beta_sum[beta_context][beta_column[0]];

  assign commit_valid = commit != 4'd0;
  assign commit_write = commit_valid;
  assign commit_pulse = commit_valid;

  // The initial diagonal is sampled only while ready_status is low
  assert property (@(posedge clk) disable iff (!rst_n) reset_clear == !ready_status);

  // Interlock and stall rules
  assert property (@(posedge clk) disable iff (!rst_n) restore_start |-> round_stalled && entry_quiet);
  assert property (@(posedge clk) disable iff (!rst_n) commit_valid |-> !result_busy);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(commit));
  assert property (@(posedge clk) disable iff (!rst_n) load != 4'd0 |-> !group_busy);
  assert property (@(posedge clk) disable iff (!rst_n) prefetch_start |-> !diagonal_busy);
  assert property (@(posedge clk) disable iff (!rst_n) clear_request |-> pivot_quiet && entry_quiet && all_idle);
  assert property (@(posedge clk) disable iff (!rst_n) (slot_pivot || slot_entry) |-> state[slot_context] == CONTEXT_ACTIVE);
  assert property (@(posedge clk) disable iff (!rst_n) xnew_valid |-> state[xnew_context] != CONTEXT_IDLE);
  assert property (@(posedge clk) disable iff (!rst_n) gain_valid |-> state[gain_context] != CONTEXT_IDLE);
  assert property (@(posedge clk) disable iff (!rst_n) update_valid |-> state[update_context] != CONTEXT_IDLE);
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> stage == STAGE_EMPTY);
  assert property (@(posedge clk) disable iff (!rst_n) reject_state inside {REJECT_START, REJECT_SETTLE, REJECT_WAIT, REJECT_EVENT} |-> stalled && !slot_pivot && !slot_entry);
  assert property (@(posedge clk) disable iff (!rst_n) commit_valid |-> !(check_valid && check_reject && lifetime_end[check_context]));
  assert property (@(posedge clk) disable iff (!rst_n) load_any && xnew_valid |-> X_ROWS_APART[xnew_row]);
  assert property (@(posedge clk) disable iff (!rst_n) load_any && check_valid && !check_reject |-> DIAGONALS_APART[check_column]);

endmodule
