// Lane partition

module lane #(
  parameter int MULTIPLIERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_last,
  input  logic [127:0] cmd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [9:0]   res_addr,
  output logic [127:0] res_data,

  input  logic [23:0]  cfg_initial_diagonal,
  output logic         sts_ready,
  output logic         sts_commit,
  output logic         sts_reject,

  input  logic [268:0] tone_in,
  output logic [268:0] tone_out
);

  logic lane_rst_n;

  // boundary registers
  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         beat_clock;
  logic [23:0]  initial_diagonal;
  logic         ready_status;
  logic         commit_pulse;
  logic         reject_pulse;

  // schedule
  logic [3:0]   context_ready;
  logic         rejection_hold;
  logic         commit_blocked;
  logic         slot_pivot;
  logic         slot_entry;
  logic [1:0]   slot_context;
  logic [3:0]   slot_context_select;
  logic [2:0]   slot_row;
  logic [2:0]   slot_column;
  logic [7:0]   slot_column_select;
  logic [4:0]   slot_entry_index;
  logic         stalled;
  logic         round_stalled;
  logic [3:0]   lifetime_end;

  // issue operands
  logic [5:0]          issue_group;
  logic signed [19:0]  pivot_i;
  logic signed [19:0]  pivot_q;
  logic [23:0]         diagonal;
  logic signed [19:0]  x_i;
  logic signed [19:0]  x_q;

  // pivot unit
  logic [1:0]          alpha_context;
  logic signed [27:0]  alpha;
  logic [1:0]          scale_alpha_context;
  logic signed [27:0]  scale_alpha;
  logic                check_valid;
  logic [1:0]          check_context;
  logic [2:0]          check_column;
  logic                check_reject;
  logic [23:0]         check_diagonal;
  logic                update_valid;
  logic [1:0]          update_context;
  logic [2:0]          update_column;
  logic signed [19:0]  update_beta_i;
  logic signed [19:0]  update_beta_q;
  logic signed [27:0]  next_alpha;
  logic                gain_valid;
  logic [1:0]          gain_context;
  logic [2:0]          gain_column;
  logic [15:0]         gain;
  logic                clear_request;
  logic [23:0]         clear_diagonal;
  logic                clear_done;
  logic [15:0]         clear_gain;

  // entry unit
  logic                xnew_valid;
  logic [1:0]          xnew_context;
  logic [2:0]          xnew_row;
  logic signed [19:0]  xnew_i;
  logic signed [19:0]  xnew_q;
  logic [1:0]          x_read_context;
  logic [2:0]          x_read_row;
  logic [1:0]          beta_context;
  logic [2:0]          beta_column;
  logic signed [19:0]  entry_beta_i;
  logic signed [19:0]  entry_beta_q;
  logic signed [20:0]  entry_beta_sum;
  logic signed [15:0]  old_i;
  logic signed [15:0]  old_q;
  logic                write_valid;
  logic [1:0]          write_context;
  logic [4:0]          write_entry;
  logic [5:0]          write_group;
  logic signed [15:0]  new_i;
  logic signed [15:0]  new_q;
  logic [31:0]         old_word;

  // factor store
  logic                mask_clear;
  logic [1:0]          mask_clear_context;
  logic                restore_start;
  logic [1:0]          restore_context;
  logic [5:0]          restore_group;
  logic                restore_busy;
  logic                factor_clear_start;
  logic                factor_clear_busy;
  logic [3:0]          result_request;
  logic [35:0]         result_address;
  logic [3:0]          result_grant;
  logic [3:0]          result_valid;
  logic [127:0]        result_data;

  // diagonal store
  logic                prefetch_start;
  logic [5:0]          prefetch_group;
  logic                prefetch_done;
  logic [191:0]        prefetch_diagonal;
  logic                commit_write;
  logic [191:0]        commit_diagonal;
  logic                diagonal_clear_start;
  logic                diagonal_clear_busy;
  logic                diagonal_busy;

  // result unit
  logic                commit_valid;
  logic [5:0]          commit_group;
  logic [127:0]        commit_gains;
  logic                result_busy;
  logic                event_valid;
  logic [5:0]          event_group;
  logic [2:0]          event_column;
  logic                event_ready;
  logic                cleared_valid;
  logic                cleared_busy;
  logic                clear_all;
  logic [5:0]          clear_group;
  logic [15:0]         cleared_gain;

  // The scan chains are stitched in the layout
  assign scan_out = 4'd0;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_out(lane_rst_n)
  );

  tone_stage u_tone_stage (
    .clk(clk),
    .tone_in(tone_in),
    .tone_out(tone_out)
  );

  // Register the command port
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cmd_valid && cmd_ready;
    end
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(cmd_ready),
    .test_enable(scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_last <= cmd_last;
    beat_data <= cmd_data;
  end

  // Sample the initial diagonal only until the lane is ready, since only the clear after reset reads it
  always_ff @(posedge clk) begin
    if (!ready_status) begin
      initial_diagonal <= cfg_initial_diagonal;
    end
  end

  // Register the status outputs
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      sts_ready <= 1'b0;
      sts_commit <= 1'b0;
      sts_reject <= 1'b0;
    end else begin
      sts_ready <= ready_status;
      sts_commit <= commit_pulse;
      sts_reject <= reject_pulse;
    end
  end

  lane_schedule u_lane_schedule (
    .clk(clk),
    .rst_n(lane_rst_n),
    .context_ready(context_ready),
    .rejection_hold(rejection_hold),
    .commit_blocked(commit_blocked),
    .slot_pivot(slot_pivot),
    .slot_entry(slot_entry),
    .slot_context(slot_context),
    .slot_context_select(slot_context_select),
    .slot_row(slot_row),
    .slot_column(slot_column),
    .slot_column_select(slot_column_select),
    .slot_entry_index(slot_entry_index),
    .stalled(stalled),
    .round_stalled(round_stalled),
    .lifetime_end(lifetime_end)
  );

  lane_command u_lane_command (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .cmd_ready(cmd_ready),
    .initial_diagonal(initial_diagonal),
    .slot_pivot(slot_pivot),
    .slot_entry(slot_entry),
    .slot_context(slot_context),
    .slot_context_select(slot_context_select),
    .slot_column_select(slot_column_select),
    .stalled(stalled),
    .round_stalled(round_stalled),
    .lifetime_end(lifetime_end),
    .context_ready(context_ready),
    .rejection_hold(rejection_hold),
    .commit_blocked(commit_blocked),
    .issue_group(issue_group),
    .pivot_i(pivot_i),
    .pivot_q(pivot_q),
    .diagonal(diagonal),
    .x_i(x_i),
    .x_q(x_q),
    .alpha_context(alpha_context),
    .alpha(alpha),
    .scale_alpha_context(scale_alpha_context),
    .scale_alpha(scale_alpha),
    .check_valid(check_valid),
    .check_context(check_context),
    .check_column(check_column),
    .check_reject(check_reject),
    .check_diagonal(check_diagonal),
    .update_valid(update_valid),
    .update_context(update_context),
    .update_column(update_column),
    .update_beta_i(update_beta_i),
    .update_beta_q(update_beta_q),
    .next_alpha(next_alpha),
    .gain_valid(gain_valid),
    .gain_context(gain_context),
    .gain_column(gain_column),
    .gain(gain),
    .clear_request(clear_request),
    .clear_diagonal(clear_diagonal),
    .clear_done(clear_done),
    .clear_gain(clear_gain),
    .xnew_valid(xnew_valid),
    .xnew_context(xnew_context),
    .xnew_row(xnew_row),
    .xnew_i(xnew_i),
    .xnew_q(xnew_q),
    .x_read_context(x_read_context),
    .x_read_row(x_read_row),
    .beta_context(beta_context),
    .beta_column(beta_column),
    .beta_i(entry_beta_i),
    .beta_q(entry_beta_q),
    .beta_sum(entry_beta_sum),
    .write_context(write_context),
    .write_group(write_group),
    .mask_clear(mask_clear),
    .mask_clear_context(mask_clear_context),
    .restore_start(restore_start),
    .restore_context(restore_context),
    .restore_group(restore_group),
    .restore_busy(restore_busy),
    .factor_clear_start(factor_clear_start),
    .factor_clear_busy(factor_clear_busy),
    .prefetch_start(prefetch_start),
    .prefetch_group(prefetch_group),
    .prefetch_done(prefetch_done),
    .prefetch_diagonal(prefetch_diagonal),
    .commit_write(commit_write),
    .commit_diagonal(commit_diagonal),
    .diagonal_clear_start(diagonal_clear_start),
    .diagonal_clear_busy(diagonal_clear_busy),
    .diagonal_busy(diagonal_busy),
    .commit_valid(commit_valid),
    .commit_group(commit_group),
    .commit_gains(commit_gains),
    .result_busy(result_busy),
    .event_valid(event_valid),
    .event_group(event_group),
    .event_column(event_column),
    .event_ready(event_ready),
    .cleared_valid(cleared_valid),
    .cleared_busy(cleared_busy),
    .clear_all(clear_all),
    .clear_group(clear_group),
    .cleared_gain(cleared_gain),
    .ready_status(ready_status),
    .commit_pulse(commit_pulse),
    .reject_pulse(reject_pulse)
  );

  pivot_unit u_pivot_unit (
    .clk(clk),
    .rst_n(lane_rst_n),
    .issue_valid(slot_pivot),
    .issue_context(slot_context),
    .issue_column(slot_column),
    .pivot_i(pivot_i),
    .pivot_q(pivot_q),
    .diagonal(diagonal),
    .alpha_context(alpha_context),
    .alpha(alpha),
    .scale_alpha_context(scale_alpha_context),
    .scale_alpha(scale_alpha),
    .check_valid(check_valid),
    .check_context(check_context),
    .check_column(check_column),
    .check_reject(check_reject),
    .check_diagonal(check_diagonal),
    .update_valid(update_valid),
    .update_context(update_context),
    .update_column(update_column),
    .beta_i(update_beta_i),
    .beta_q(update_beta_q),
    .next_alpha(next_alpha),
    .gain_valid(gain_valid),
    .gain_context(gain_context),
    .gain_column(gain_column),
    .gain(gain),
    .clear_request(clear_request),
    .clear_diagonal(clear_diagonal),
    .clear_done(clear_done),
    .clear_gain(clear_gain)
  );

  entry_unit #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_entry_unit (
    .clk(clk),
    .rst_n(lane_rst_n),
    .issue_valid(slot_entry),
    .issue_context(slot_context),
    .issue_row(slot_row),
    .issue_column(slot_column),
    .issue_entry(slot_entry_index),
    .pivot_i(pivot_i),
    .pivot_q(pivot_q),
    .x_i(x_i),
    .x_q(x_q),
    .old_i(old_i),
    .old_q(old_q),
    .xnew_valid(xnew_valid),
    .xnew_context(xnew_context),
    .xnew_row(xnew_row),
    .xnew_i(xnew_i),
    .xnew_q(xnew_q),
    .x_read_context(x_read_context),
    .x_read_row(x_read_row),
    .beta_context(beta_context),
    .beta_column(beta_column),
    .beta_i(entry_beta_i),
    .beta_q(entry_beta_q),
    .beta_sum(entry_beta_sum),
    .write_valid(write_valid),
    .write_context(write_context),
    .write_entry(write_entry),
    .new_i(new_i),
    .new_q(new_q),
    .old_word(old_word)
  );

  factor_store u_factor_store (
    .clk(clk),
    .rst_n(lane_rst_n),
    .read_valid(slot_entry),
    .read_entry(slot_entry_index),
    .read_group(issue_group),
    .old_i(old_i),
    .old_q(old_q),
    .write_valid(write_valid),
    .write_context(write_context),
    .write_entry(write_entry),
    .write_group(write_group),
    .new_i(new_i),
    .new_q(new_q),
    .old_word(old_word),
    .mask_clear(mask_clear),
    .mask_clear_context(mask_clear_context),
    .restore_start(restore_start),
    .restore_context(restore_context),
    .restore_group(restore_group),
    .restore_busy(restore_busy),
    .clear_start(factor_clear_start),
    .clear_all(clear_all),
    .clear_group(clear_group),
    .clear_busy(factor_clear_busy),
    .result_request(result_request),
    .result_address(result_address),
    .result_grant(result_grant),
    .result_valid(result_valid),
    .result_data(result_data)
  );

  diagonal_store u_diagonal_store (
    .clk(clk),
    .rst_n(lane_rst_n),
    .prefetch_start(prefetch_start),
    .prefetch_group(prefetch_group),
    .prefetch_done(prefetch_done),
    .prefetch_diagonal(prefetch_diagonal),
    .commit_write(commit_write),
    .commit_group(commit_group),
    .commit_diagonal(commit_diagonal),
    .clear_start(diagonal_clear_start),
    .clear_all(clear_all),
    .clear_group(clear_group),
    .clear_diagonal(clear_diagonal),
    .clear_busy(diagonal_clear_busy),
    .busy(diagonal_busy)
  );

  result_unit u_result_unit (
    .clk(clk),
    .rst_n(lane_rst_n),
    .commit_valid(commit_valid),
    .commit_group(commit_group),
    .commit_gains(commit_gains),
    .busy(result_busy),
    .event_valid(event_valid),
    .event_group(event_group),
    .event_column(event_column),
    .event_ready(event_ready),
    .cleared_valid(cleared_valid),
    .cleared_all(clear_all),
    .cleared_group(clear_group),
    .cleared_gain(cleared_gain),
    .cleared_busy(cleared_busy),
    .result_request(result_request),
    .result_address(result_address),
    .result_grant(result_grant),
    .result_valid(result_valid),
    .result_data(result_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_addr(res_addr),
    .res_data(res_data)
  );

endmodule
