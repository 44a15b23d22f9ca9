// Lane smoke test

`timescale 1ns / 1ps

module lane_smoke_tb;

  localparam real PERIOD = 8.5;
  localparam int TIMEOUT = 20000;
  localparam logic [23:0] ONE = 24'h100000;
  localparam int CLEAR_BEATS = 512;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic         cmd_last = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [9:0]   res_addr;
  logic [127:0] res_data;
  logic         sts_ready;
  logic         sts_commit;
  logic         sts_reject;
  logic [3:0]   scan_out;
  logic [268:0] tone_in = '0;
  logic [268:0] tone_out;

  int cycle = 0;
  int errors = 0;
  int beats = 0;
  int commits = 0;
  int rejects = 0;
  logic [127:0] beat_word [0:1023];
  int           beat_count [0:1023];

  // factor of the group under test, as the model keeps it
  int model_l_i [28];
  int model_l_q [28];
  int model_d [8];
  int model_gain [8];
  int model_column;
  bit model_rejected;

  lane #(.MULTIPLIERS(2)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_addr(res_addr),
    .res_data(res_data),
    .cfg_initial_diagonal(ONE),
    .sts_ready(sts_ready),
    .sts_commit(sts_commit),
    .sts_reject(sts_reject),
    .tone_in(tone_in),
    .tone_out(tone_out)
  );

  always #(PERIOD / 2.0) clk = !clk;

  // Log every accepted beat
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && res_valid && res_ready) begin
      beat_word[res_addr] <= res_data;
      beat_count[res_addr] <= beat_count[res_addr] + 1;
      beats <= beats + 1;
    end
    if (rst_n && sts_commit) begin
      commits <= commits + 1;
    end
    if (rst_n && sts_reject) begin
      rejects <= rejects + 1;
    end
    if (cycle > TIMEOUT) begin
      $error("time-out after %0d cycles", cycle);
      $finish;
    end
  end

  // Apply a little backpressure on the result port
  always @(posedge clk) begin
    res_ready <= ($urandom_range(0, 7) != 0);
  end

  // Hold both ready outputs low until the last beat of the clear is accepted
  int clear_beats = 0;
  int clear_end = 0;
  bit ready_early = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_beats <= 0;
    end else if (res_valid && res_ready && clear_beats < CLEAR_BEATS) begin
      clear_beats <= clear_beats + 1;
      clear_end <= cycle;
    end
    if ((sts_ready || cmd_ready) && clear_beats < CLEAR_BEATS && !ready_early) begin
      $error("%s high in cycle %0d with %0d beats of the clear not yet accepted",
             sts_ready ? "sts_ready" : "cmd_ready", cycle, CLEAR_BEATS - clear_beats);
      errors++;
      ready_early = 1'b1;
    end
  end

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint integer_sqrt(input longint value);
    longint root;
    root = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if ((root + (longint'(1) <<< bit_index)) * (root + (longint'(1) <<< bit_index)) <= value) begin
        root = root + (longint'(1) <<< bit_index);
      end
    end
    return root;
  endfunction

  function automatic int entry_index(input int row, input int column);
    return 7 * column - (column * (column - 1)) / 2 + (row - column - 1);
  endfunction

  // Apply one correction to the model, as in the fixed-point tables
  // The entry arithmetic rounds to nearest, the pivot arithmetic floors.
  task automatic model_correction(input int packet_i [8], input int packet_q [8], input bit downdate);
    longint x_i [8];
    longint x_q [8];
    longint l_i [28];
    longint l_q [28];
    longint d [8];
    longint alpha;
    longint magnitude;
    longint sum;
    longint new_d;
    longint normalised;
    longint quotient;
    longint w;
    longint beta_i;
    longint beta_q;
    longint u_i;
    longint u_q;
    longint v_i;
    longint v_q;
    int shift;
    int gains [8];
    int e;
    for (int n = 0; n < 8; n++) begin
      x_i[n] = longint'(packet_i[n]) * 4;
      x_q[n] = longint'(packet_q[n]) * 4;
      d[n] = model_d[n];
    end
    for (int n = 0; n < 28; n++) begin
      l_i[n] = model_l_i[n];
      l_q[n] = model_l_q[n];
    end
    alpha = downdate ? -(longint'(1) <<< 22) : (longint'(1) <<< 22);
    model_rejected = 1'b0;
    for (int j = 0; j < 8; j++) begin
      magnitude = (x_i[j] * x_i[j] + x_q[j] * x_q[j]) >>> 12;
      sum = d[j] + ((alpha * magnitude) >>> 22);
      if (sum <= 0) begin
        model_rejected = 1'b1;
        model_column = j;
        return;
      end
      new_d = (sum > 24'hFFFFFF) ? 24'hFFFFFF : sum;
      shift = 0;
      while (((new_d <<< shift) & 24'h800000) == 0) begin
        shift++;
      end
      normalised = new_d <<< shift;
      quotient = (longint'(1) <<< 47) / normalised;
      w = saturate((alpha * quotient) >>> (29 - shift), 28);
      beta_i = saturate((w * x_i[j]) >>> 20, 20);
      beta_q = saturate((-(w * x_q[j])) >>> 20, 20);
      alpha = saturate((w * d[j]) >>> 18, 28);
      gains[j] = (new_d <= 65536) ? 65535 : int'(integer_sqrt(quotient <<< (shift + 1)));
      d[j] = new_d;
      for (int i = j + 1; i < 8; i++) begin
        e = entry_index(i, j);
        u_i = x_i[j] * l_i[e] - x_q[j] * l_q[e];
        u_q = x_i[j] * l_q[e] + x_q[j] * l_i[e];
        x_i[i] = saturate(x_i[i] - ((u_i + 8192) >>> 14), 20);
        x_q[i] = saturate(x_q[i] - ((u_q + 8192) >>> 14), 20);
        v_i = beta_i * x_i[i] - beta_q * x_q[i];
        v_q = beta_i * x_q[i] + beta_q * x_i[i];
        l_i[e] = saturate(l_i[e] + ((v_i + 131072) >>> 18), 16);
        l_q[e] = saturate(l_q[e] + ((v_q + 131072) >>> 18), 16);
      end
    end
    for (int n = 0; n < 8; n++) begin
      model_d[n] = int'(d[n]);
      model_gain[n] = gains[n];
    end
    for (int n = 0; n < 28; n++) begin
      model_l_i[n] = int'(l_i[n]);
      model_l_q[n] = int'(l_q[n]);
    end
  endtask

  // Send one beat through the valid/ready port
  task automatic send_beat(input logic [127:0] data, input bit last);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = data;
    cmd_last = last;
    @(posedge clk);
    while (!cmd_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
  endtask

  task automatic send_correction(input int group, input bit downdate, input int packet_i [8], input int packet_q [8]);
    logic [127:0] header;
    logic [127:0] low;
    logic [127:0] high;
    header = '0;
    header[127:120] = 8'h01;
    header[7:0] = 8'(group);
    header[8] = downdate;
    for (int m = 0; m < 4; m++) begin
      low[32 * m +: 16] = 16'(packet_i[m]);
      low[32 * m + 16 +: 16] = 16'(packet_q[m]);
      high[32 * m +: 16] = 16'(packet_i[m + 4]);
      high[32 * m + 16 +: 16] = 16'(packet_q[m + 4]);
    end
    send_beat(header, 1'b0);
    send_beat(low, 1'b0);
    send_beat(high, 1'b1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Compare the eight beats of one group with the model
  task automatic check_group(input int k, input int expected_count, input string label);
    logic [127:0] word;
    for (int w = 0; w < 8; w++) begin
      if (beat_count[{1'b0, 6'(k), 3'(w)}] != expected_count) begin
        $error("%s: word %0d of group %0d sent %0d times, expected %0d", label, w, k, beat_count[{1'b0, 6'(k), 3'(w)}], expected_count);
        errors++;
      end
    end
    for (int w = 0; w < 7; w++) begin
      word = beat_word[{1'b0, 6'(k), 3'(w)}];
      for (int m = 0; m < 4; m++) begin
        if ($signed(word[32 * m +: 16]) != model_l_i[4 * w + m] || $signed(word[32 * m + 16 +: 16]) != model_l_q[4 * w + m]) begin
          $error("%s: entry %0d is (%0d, %0d), model (%0d, %0d)", label, 4 * w + m, $signed(word[32 * m +: 16]), $signed(word[32 * m + 16 +: 16]), model_l_i[4 * w + m], model_l_q[4 * w + m]);
          errors++;
        end
      end
    end
    word = beat_word[{1'b0, 6'(k), 3'd7}];
    for (int n = 0; n < 8; n++) begin
      if (word[16 * n +: 16] != 16'(model_gain[n])) begin
        $error("%s: gain %0d is %0d, model %0d", label, n, word[16 * n +: 16], model_gain[n]);
        errors++;
      end
    end
  endtask

  // Reset the lane and check the clear that follows
  task automatic reset_and_clear(input int length);
    bit ready_seen_early;
    int start;
    for (int a = 0; a < 1024; a++) begin
      beat_count[a] = 0;
    end
    rst_n = 1'b0;
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
    start = beats;
    ready_seen_early = 1'b0;
    while (!sts_ready) begin
      @(posedge clk);
      if (cmd_ready && !sts_ready) begin
        ready_seen_early = 1'b1;
      end
    end
    $display("lane smoke: sts_ready after %0d cycles, last beat of the clear accepted in cycle %0d, %0d beats",
             cycle, clear_end, beats - start);
    if (ready_seen_early) begin
      $error("cmd_ready rose before sts_ready");
      errors++;
    end
    if (beats - start != CLEAR_BEATS) begin
      $error("clear after reset sent %0d beats, expected %0d", beats - start, CLEAR_BEATS);
      errors++;
    end
    for (int n = 0; n < 28; n++) begin
      model_l_i[n] = 0;
      model_l_q[n] = 0;
    end
    for (int n = 0; n < 8; n++) begin
      model_d[n] = ONE;
      model_gain[n] = 16384;
    end
    for (int g = 0; g < 64; g++) begin
      check_group(g, 1, "clear");
    end
  endtask

  int update_i [8] = '{1500, -2300, 4100, 800, -3600, 2900, -1200, 5200};
  int update_q [8] = '{-700, 3100, 1900, -4400, 600, -2500, 3800, -900};
  int downdate_i [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int downdate_q [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int zero [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int saved_l_i [28];
  int saved_l_q [28];
  int saved_d [8];
  int saved_gain [8];
  int group;
  int k;
  int start;

  initial begin
    group = 8'd37;
    k = group >> 2;

    // Reset and clear
    $display("lane smoke: reset");
    #1;
    reset_and_clear(6);

    // One update
    $display("lane smoke: update of group %0d", group);
    model_correction(update_i, update_q, 1'b0);
    if (model_rejected) begin
      $error("the model rejects the update at column %0d", model_column);
      errors++;
    end
    start = beats;
    send_correction(group, 1'b0, update_i, update_q);
    while (commits < 1 || beats < start + 8) begin
      @(posedge clk);
    end
    wait_cycles(40);
    $display("lane smoke: committed, %0d beats", beats - start);
    if (beats - start != 8) begin
      $error("the update sent %0d beats, expected 8", beats - start);
      errors++;
    end
    check_group(k, 2, "update");

    // A downdate that fails at a later column
    saved_l_i = model_l_i;
    saved_l_q = model_l_q;
    saved_d = model_d;
    saved_gain = model_gain;
    for (int n = 0; n < 8; n++) begin
      downdate_i[n] = update_i[n];
      downdate_q[n] = update_q[n];
    end
    downdate_i[3] = 16000;
    downdate_q[3] = -15000;
    model_correction(downdate_i, downdate_q, 1'b1);
    if (!model_rejected || model_column == 0) begin
      $error("the downdate must be rejected after column 0 in the model");
      errors++;
    end
    $display("lane smoke: downdate of group %0d, model rejects column %0d", group, model_column);
    model_l_i = saved_l_i;
    model_l_q = saved_l_q;
    model_d = saved_d;
    model_gain = saved_gain;
    start = beats;
    send_correction(group, 1'b1, downdate_i, downdate_q);
    while (rejects < 1 || beats < start + 1) begin
      @(posedge clk);
    end
    wait_cycles(200);
    if (beats - start != 1) begin
      $error("the rejection sent %0d beats, expected 1", beats - start);
      errors++;
    end
    if (beat_count[{1'b1, 6'(k), 3'(model_column)}] != 1 || beat_word[{1'b1, 6'(k), 3'(model_column)}] != '0) begin
      $error("no event beat for group %0d column %0d", k, model_column);
      errors++;
    end
    if (commits != 1) begin
      $error("the rejected downdate committed");
      errors++;
    end

    // Read the factor back with a correction of zeros
    $display("lane smoke: read back");
    model_correction(zero, zero, 1'b0);
    start = beats;
    send_correction(group, 1'b0, zero, zero);
    while (commits < 2 || beats < start + 8) begin
      @(posedge clk);
    end
    wait_cycles(40);
    check_group(k, 3, "read back");
    for (int n = 0; n < 8; n++) begin
      if (model_d[n] != saved_d[n]) begin
        $error("the zero correction changed the diagonal in the model");
        errors++;
      end
    end

    // Reset while a correction is in flight
    $display("lane smoke: reset during an update of group %0d", group);
    send_correction(group, 1'b0, update_i, update_q);
    wait_cycles(40);
    if (commits != 2) begin
      $error("the update committed before the reset");
      errors++;
    end
    @(negedge clk);
    reset_and_clear(4);
    wait_cycles(200);
    if (commits != 2) begin
      $error("the update in flight at the reset committed");
      errors++;
    end

    // Update the cleared group
    $display("lane smoke: update of group %0d after the reset", group);
    model_correction(update_i, update_q, 1'b0);
    start = beats;
    send_correction(group, 1'b0, update_i, update_q);
    while (commits < 3 || beats < start + 8) begin
      @(posedge clk);
    end
    wait_cycles(40);
    check_group(k, 2, "update after reset");

    if (errors == 0) begin
      $display("lane smoke: PASS (%0d cycles, %0d beats, %0d commits, %0d rejections)", cycle, beats, commits, rejects);
    end else begin
      $error("lane smoke: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
