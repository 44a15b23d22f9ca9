// Tracker testbench

`timescale 1ns / 1ps

module tracker_tb;
  import tracker_ref_pkg::*;

  localparam int CLEAR_WORDS  = 2048;
  localparam int READY_MARGIN = 16;
  localparam int FAIR_LIMIT   = 8;
  localparam int STALL_LIMIT  = 6000;
  localparam int SILENCE_LIMIT = 6000;
  localparam int MAX_CYCLES   = 120000;
  localparam int TAG_SWEEP    = 8;
  localparam int MAX_VECTORS  = 65536;
  localparam int SWEEP_TARGET = 2304;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  wire          coef_valid;
  wire  [11:0]  coef_addr;
  wire  [127:0] coef_data;
  logic [268:0] tone_in = '0;
  wire  [268:0] tone_out;

  tracker dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_last    (in_last),
    .in_data    (in_data),
    .coef_valid (coef_valid),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data),
    .tone_in    (tone_in),
    .tone_out   (tone_out)
  );

  // Clock
  real period_ns = 8.5;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 8.5;
    return value;
  endfunction

  // Make a falling reset edge at time zero, so that flops with an asynchronous reset clear before the
  // first clock edge whatever state they start in
  initial begin : reset_edge
    #0.001;
    rst_n = 1'b1;
    #0.001;
    rst_n = 1'b0;
  end

  initial begin : clock_source
    period_ns = clock_period();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run state
  string   test_name = "workload";
  int      failures = 0;
  longint  edges = 0;
  bit      rst_at_edge = 1'b0;
  bit      reset_seen = 1'b0;
  bit      powered = 1'b0;
  bit      idle_noise = 1'b1;
  bit      modelled = 1'b1;
  bit      trace = 1'b0;

  // Statistics
  longint  words_seen = 0;
  longint  beats_sent = 0;
  longint  packets_sent = 0;
  int      resets_applied = 0;

  tracker_model model;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (cycle %0d)", message, edges);
    $error("%s", message);
    if (failures >= 20) $fatal(1, "BENCH FAIL too many mismatches");
  endfunction

  function automatic void phase(string name);
    $display("PHASE %s, cycle %0d, words %0d", name, edges, words_seen);
  endfunction

  // Edge bookkeeping
  logic [268:0] tone_history [8];

  always @(posedge clk) begin
    edges++;
    rst_at_edge = rst_n;
    if (!rst_n) reset_seen = 1'b1;
    tone_history[edges % 8] = tone_in;
  end

  // Tone stream and idle noise
  longint unsigned noise_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] noise64();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state;
  endfunction

  always @(posedge clk) begin
    #(period_ns / 4.0);
    tone_in = {noise64(), noise64(), noise64(), noise64(), noise64()};
    scan_in = noise64();
  end

  // Probe reads, which the test judges itself, and the first word of a watched address
  bit          log_accepts = 1'b0;
  longint      accepted [$];
  logic [11:0] probe_address = '0;
  int          probes_due = 0;
  logic [31:0] probe_values [$];
  bit          anchor_armed = 1'b0;
  logic [11:0] anchor_address = '0;
  longint      anchor_edge = -1;

  // Egress and port checks
  function automatic void check_word(logic [11:0] address, logic [127:0] data);
    string problem;
    words_seen++;
    if ($isunknown(address)) begin
      fail("coef_addr unknown while coef_valid is high");
      return;
    end
    if (trace) $display("WORD cycle %0d at %03h: %032h", edges, address, data);
    if (anchor_armed && anchor_edge < 0 && address == anchor_address) anchor_edge = edges;
    if (probes_due > 0 && address == probe_address) begin
      probes_due--;
      probe_values.push_back(data[31:0]);
      if (data[127:32] !== '0) fail($sformatf("register word at %03h: got %032h, bits 127:32 not zero", address, data));
      return;
    end
    problem = model.check_word(address, data, edges);
    if (problem != "") fail(problem);
    check_fairness(address);
  endfunction

  // Round-robin within each half of the egress merge
  int run_lane [2] = '{-1, -1};
  int run_length [2] = '{0, 0};

  function automatic void check_fairness(logic [11:0] address);
    int lane, half;
    if (address[11:10] == 2'b10) return;
    lane = address[11] ? int'(address[1:0]) : int'(address[4:3]);
    half = lane / 2;
    if (lane == run_lane[half]) begin
      run_length[half]++;
    end else begin
      run_lane[half] = lane;
      run_length[half] = 1;
    end
    if (run_length[half] == FAIR_LIMIT + 1 && model.clear_lane_pending[lane ^ 1] > 0)
      fail($sformatf("lane %0d sent %0d words in a row while lane %0d had %0d clear words due",
                     lane, run_length[half], lane ^ 1, model.clear_lane_pending[lane ^ 1]));
  endfunction

  function automatic void restart_fairness();
    run_lane = '{-1, -1};
    run_length = '{0, 0};
  endfunction

  // First ready cycle after a reset
  bit ready_noted = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      ready_noted = 1'b0;
    end else if (powered && in_ready === 1'b1 && !ready_noted) begin
      ready_noted = 1'b1;
      $display("NOTE in_ready rose at cycle %0d with %0d clear words due", edges, model.clear_pending);
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      // Judge the reset values only once an edge has passed in reset.
      if (!rst_at_edge && reset_seen) begin
        if (coef_valid !== 1'b0) fail("coef_valid is not low in reset");
        if (in_ready !== 1'b0) fail("in_ready is not low in reset");
      end
    end else if (powered) begin
      if ($isunknown(coef_valid)) fail("coef_valid unknown");
      if ($isunknown(in_ready)) fail("in_ready unknown");
      if (in_ready === 1'b1 && model.clear_pending > READY_MARGIN)
        fail($sformatf("in_ready high with %0d clear words still due", model.clear_pending));
      if (coef_valid === 1'b1) check_word(coef_addr, coef_data);
    end
    if (edges >= 4 && tone_out !== tone_history[(edges - 3) % 8])
      fail($sformatf("tone_out differs from tone_in of four cycles before: got %h, expected %h",
                     tone_out, tone_history[(edges - 3) % 8]));
  end

  // Watchdog
  initial begin : watchdog
    #(clock_period() * MAX_CYCLES);
    $display("BENCH FAIL watchdog: run still going after %0d cycles", MAX_CYCLES);
    $fatal(1, "watchdog");
  end

  // Drive point, a quarter period after the rising edge
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // Ingress driver: beats leave in queue order, back to back
  logic [128:0] beat_queue [$];
  bit           ready_sample = 1'b0;
  int           stalled = 0;

  always @(negedge clk) ready_sample = (in_ready === 1'b1);

  initial begin : driver
    forever begin
      step();
      if (!rst_n) begin
        in_valid = 1'b0;
        continue;
      end
      if (in_valid && ready_sample) begin
        in_valid = 1'b0;
        beats_sent++;
        stalled = 0;
        if (log_accepts) accepted.push_back(edges);
      end else if (in_valid) begin
        stalled++;
        if (stalled > STALL_LIMIT) begin
          $display("BENCH FAIL in_ready stayed low for %0d cycles", STALL_LIMIT);
          $fatal(1, "ingress stalled");
        end
      end
      if (!in_valid && beat_queue.size() > 0) begin
        {in_last, in_data} = beat_queue.pop_front();
        in_valid = 1'b1;
      end else if (!in_valid && idle_noise) begin
        in_data = {noise64(), noise64()};
        in_last = noise64() >> 63;
      end
    end
  end

  // Queue raw beats, the last one marked only when asked
  task automatic queue_beats(logic [127:0] beats [$], bit mark_last = 1'b1);
    foreach (beats[n]) beat_queue.push_back({mark_last && (n == beats.size() - 1), beats[n]});
  endtask

  task automatic send_packet(logic [127:0] beats [$]);
    queue_beats(beats);
    packets_sent++;
    if (modelled) model.packet(beats);
  endtask

  task automatic flush();
    while (beat_queue.size() > 0 || in_valid) step();
  endtask

  task automatic send_correction(int group, complex_t x [LINES], bit downdate = 1'b0);
    logic [127:0] beats [$];
    beats.push_back(correction_header(group, downdate));
    beats.push_back(x_beat(x, 0));
    beats.push_back(x_beat(x, 1));
    send_packet(beats);
  endtask

  task automatic send_initialize(int group, bit all_groups = 1'b0);
    logic [127:0] beats [$];
    beats.push_back(initialize_header(group, all_groups));
    send_packet(beats);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [127:0] beats [$];
    beats.push_back(write_header(address, data));
    send_packet(beats);
  endtask

  task automatic read_register(logic [7:0] address);
    logic [127:0] beats [$];
    beats.push_back(read_header(address));
    send_packet(beats);
  endtask

  // Reset sequence
  task automatic apply_reset(int cycles);
    rst_n    = 1'b0;
    in_valid = 1'b0;
    beat_queue.delete();
    model.reset();
    restart_fairness();
    resets_applied++;
    step(cycles);
    rst_n = 1'b1;
    model.clear_after_reset();
    powered = 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(in_ready === 1'b1 && model.clear_pending == 0)) begin
      step();
      if (waited++ > 4000) begin
        $display("BENCH FAIL ready not reached after the clear (%0d clear words due)", model.clear_pending);
        $fatal(1, "no ready");
      end
    end
  endtask

  task automatic wait_quiet(int settle = 400);
    int     silent = 0;
    longint last_seen = words_seen;
    flush();
    while (model.outstanding > 0) begin
      step();
      if (words_seen != last_seen) begin
        silent = 0;
        last_seen = words_seen;
      end else if (silent++ > SILENCE_LIMIT) begin
        $display("BENCH FAIL %0d words never arrived", model.outstanding);
        model.report_missing();
        $fatal(1, "missing words");
      end
    end
    step(settle);
  endtask

  // Stimulus helpers
  function automatic void zero_x(output complex_t x [LINES]);
    foreach (x[i]) x[i] = '0;
  endfunction

  task automatic send_random_correction(int group, int downdate_share = 20);
    complex_t x [LINES];
    bit downdate = model.pick_correction(group, downdate_share, x);
    send_correction(group, x, downdate);
  endtask

  task automatic send_rejection(int group, int column);
    complex_t x [LINES];
    if (!model.find_rejection(group, column, x)) begin
      fail($sformatf("no downdate found that group %0d rejects at column %0d", group, column));
      return;
    end
    send_correction(group, x, 1'b1);
  endtask

  task automatic readback(int group);
    complex_t x [LINES];
    zero_x(x);
    send_correction(group, x, 1'b0);
  endtask

  task automatic readback_pending();
    for (int g = 0; g < GROUPS; g++)
      if (model.needs_readback[g]) readback(g);
  endtask

  task automatic send_spread_correction(int group, int downdate_share);
    complex_t x [LINES];
    bit downdate = (random_below(100) < downdate_share);
    spread_x(x);
    if (downdate && model.rejected_column(group, x, 1'b1) >= 0) downdate = 1'b0;
    send_correction(group, x, downdate);
  endtask

  function automatic int random_signed(int bits);
    return int'(random_below(1 << (bits + 1))) - (1 << bits);
  endfunction

  // Clear a group to a diagonal with its leading one at the given bit, then update it with a
  // pivot small enough to keep that leading one and to keep beta in range
  task automatic send_leading_bit(int group, int position);
    complex_t    x [LINES];
    factor_t     trial;
    logic [15:0] gains [LINES];
    logic [23:0] diagonal = 24'(1) << position;
    int          reach = (position - 4 < position / 2 + 2) ? position - 4 : position / 2 + 2;
    if (reach < 0) reach = 0;
    if (position > 1) diagonal |= 24'(random32()) & ((24'(1) << (position - 1)) - 24'(1));
    write_register(REG_INITIAL_DIAGONAL, {8'h00, diagonal});
    send_initialize(group);

    random_x(x, 1 + random_below(2));
    x[0] = {16'(random_signed(reach)), 16'(random_signed(reach))};
    trial = model.factor[group];
    if (reference::correct(trial, x, 1'b0, gains) >= 0 ||
        reference::leading_zeros24(longint'(trial.d[0])) != 23 - position)
      fail($sformatf("stimulus for leading bit %0d gives d0 = %06h", position, trial.d[0]));
    send_correction(group, x);
    send_spread_correction(group, 0);
  endtask

  // Find initial diagonals whose gain changes when one low bit of the root's radicand
  // is forced, and clear a group to each of them
  task automatic send_radicand_cases(int first_index);
    localparam int BITS = 20;
    logic [23:0] diagonal_for [2 * BITS];
    bit          found [2 * BITS];
    int          count = 0;
    int          sent = 0;

    foreach (found[n]) found[n] = 1'b0;
    for (int attempt = 0; attempt < 300000 && count < 2 * BITS; attempt++) begin
      int          zeros = random_below(8);
      logic [23:0] diagonal = (24'h80_0000 >> zeros) | (24'(random32()) & (24'h7F_FFFF >> zeros));
      longint      radicand, root, below, above;
      if (diagonal <= 24'h01_0000) continue;
      radicand = reference::gain_radicand(diagonal);
      root  = reference::isqrt(radicand);
      below = radicand - root * root;
      above = (root + 1) * (root + 1) - radicand;
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        longint weight = longint'(1) <<< bit_index;
        int     slot = 2 * bit_index + int'(radicand[bit_index]);
        bit     turns = radicand[bit_index] ? (below < weight) : (above <= weight);
        if (turns && !found[slot]) begin
          found[slot] = 1'b1;
          diagonal_for[slot] = diagonal;
          count++;
        end
      end
    end
    $display("NOTE %0d of %0d forced radicand bits change a gain", count, 2 * BITS);

    foreach (found[slot])
      if (found[slot]) begin
        write_register(REG_INITIAL_DIAGONAL, {8'h00, diagonal_for[slot]});
        send_initialize(4 * (first_index + sent % 16) + sent % 4);
        sent++;
      end
  endtask

  // Two rejections in one round of one lane while the context ahead commits. The first
  // event waits behind that group's words on a saturated egress while the second restore runs.
  task automatic send_rejection_pair(int lane, int base, int first_column, int second_column);
    for (int round = 0; round < 6; round++) begin
      for (int other = 0; other < 4; other++) begin
        int group = 4 * ((base + round) % 64) + other;
        if (other != lane || round < 2 || round > 4)
          send_random_correction(group, 0);
        else if (round == 3)
          send_rejection(group, first_column);
        else if (round == 4)
          send_rejection(group, second_column);
        else
          send_random_correction(group, 0);
        read_register(REG_ID);
        read_register(REG_CONTROL);
      end
    end
  endtask

  task automatic check_counters();
    wait_quiet();
    read_register(REG_COMMIT_COUNT);
    read_register(REG_REJECT_COUNT);
    read_register(REG_MALFORMED_COUNT);
    read_register(REG_STATUS);
    wait_quiet(50);
  endtask

  task automatic startup(int reset_cycles = 8);
    model.reset();
    rst_n = 1'b0;
    step(reset_cycles);
    rst_n = 1'b1;
    model.clear_after_reset();
    powered = 1'b1;
    resets_applied++;
  endtask

  // Runs
  task automatic run_workload();
    longint completion [4];
    longint sweep_cycles;
    idle_noise = 1'b0;
    startup();
    phase("reset clear");
    wait_ready();
    for (int sweep = 0; sweep < 4; sweep++) begin
      phase($sformatf("sweep %0d", sweep));
      model.current_tag = TAG_SWEEP + sweep;
      for (int g = 0; g < GROUPS; g++) send_random_correction(g, 20);
    end
    model.current_tag = TAG_NONE;
    wait_quiet(50);
    for (int sweep = 0; sweep < 4; sweep++) begin
      completion[sweep] = model.tag_last_cycle[TAG_SWEEP + sweep];
      $display("NOTE sweep %0d completed at cycle %0d", sweep, completion[sweep]);
    end
    for (int sweep = 1; sweep < 4; sweep++)
      $display("NOTE sweep %0d to %0d: %0d cycles", sweep - 1, sweep,
               completion[sweep] - completion[sweep - 1]);
    sweep_cycles = completion[3] - completion[2];
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    if (sweep_cycles > SWEEP_TARGET)
      fail($sformatf("a steady-state sweep took %0d cycles, above the %0d of the stated throughput",
                     sweep_cycles, SWEEP_TARGET));
    phase("counters");
    check_counters();
  endtask

  task automatic run_reject();
    int group, others [3];
    int first_column [8] = '{2, 5, 4, 3, 2, 6, 4, 3};
    int second_column [8] = '{5, 7, 6, 7, 6, 7, 5, 4};
    startup();
    phase("reset clear");
    wait_ready();

    phase("history of the groups");
    for (int column = 0; column < LINES; column++)
      for (int lane = 0; lane < 4; lane++)
        for (int n = 0; n < 4; n++) begin
          group = 4 * (4 * column + n) + lane;
          send_random_correction(group, 0);
          send_random_correction(group, 0);
        end
    wait_quiet(0);

    phase("rejection at each column in every lane, lane busy");
    for (int column = 0; column < LINES; column++)
      for (int lane = 0; lane < 4; lane++) begin
        group = 4 * (4 * column) + lane;
        for (int n = 0; n < 3; n++) begin
          others[n] = 4 * (4 * column + n + 1) + lane;
          send_random_correction(others[n], 30);
        end
        send_rejection(group, column);
      end

    phase("read back the rejected groups");
    readback_pending();
    wait_quiet(0);

    // Vary the fillers ahead of each pair, so that the pairs fall into every context
    phase("two rejections close together in every lane");
    for (int lane = 0; lane < 4; lane++)
      for (int pair = 0; pair < 8; pair++) begin
        for (int n = 0; n < pair % 4; n++)
          send_random_correction(4 * (48 + (4 * pair + n) % 16) + lane, 20);
        send_rejection(4 * (32 + 2 * pair) + lane, first_column[pair]);
        send_rejection(4 * (33 + 2 * pair) + lane, second_column[pair]);
        send_random_correction(4 * (48 + (4 * pair + 3) % 16) + lane, 20);
      end
    readback_pending();
    wait_quiet(0);

    phase("two rejections queued in one lane");
    send_rejection(4 * 40 + 1, 1);
    send_random_correction(4 * 41 + 1, 0);
    send_rejection(4 * 42 + 1, 6);
    send_rejection(4 * 43 + 1, 3);

    phase("read back the rejected groups");
    readback_pending();
    for (int column = 0; column < LINES; column++)
      send_random_correction(4 * (4 * column) + column % 4, 0);
    wait_quiet();

    phase("rejection without events");
    write_register(REG_CONTROL, 32'h0);
    send_rejection(4 * 50 + 2, 4);
    wait_quiet();
    write_register(REG_CONTROL, 32'h1);
    read_register(REG_CONTROL);
    readback_pending();

    phase("counters");
    check_counters();
  endtask

  task automatic run_complex();
    complex_t x [LINES];
    logic [15:0] gains [LINES];
    factor_t trial;
    startup();
    phase("reset clear");
    wait_ready();

    phase("two-line case x = (j, 1)");
    zero_x(x);
    x[0] = {16'sd16384, 16'sd0};
    x[1] = {16'sd0, 16'sd16384};
    trial = model.factor[17];
    if (reference::correct(trial, x, 1'b0, gains) >= 0 || trial.l[0] !== {-16'sd8192, 16'sd0})
      fail($sformatf("reference gives L10 = %08h for x = (j, 1), expected e0000000", trial.l[0]));
    send_correction(17, x);
    readback(17);

    phase("imaginary and mixed corrections");
    for (int round = 0; round < 6; round++)
      for (int n = 0; n < 12; n++) begin
        int group = 32 + 16 * (n % 3) + n / 3 + 4 * (n % 4);
        random_x(x, 1 + random_below(2));
        if (round == 0)
          foreach (x[i]) x[i][15:0] = '0;
        send_correction(group, x);
      end

    phase("complex downdates");
    for (int n = 0; n < 16; n++) send_random_correction(32 + 16 * (n % 3) + (n % 12) / 3 + 4 * (n % 4), 60);
    readback_pending();

    phase("counters");
    check_counters();
  endtask

  task automatic run_same_group();
    startup();
    phase("reset clear");
    wait_ready();

    phase("back-to-back corrections of one group");
    for (int n = 0; n < 8; n++) begin
      int group = 9 * n + 3;
      send_random_correction(group, 25);
      send_random_correction(group, 25);
      send_random_correction(group, 25);
    end
    send_random_correction(100, 0);
    send_random_correction(101, 0);
    send_random_correction(100, 30);
    send_random_correction(100, 30);

    phase("initialize while a correction is in flight");
    write_register(REG_INITIAL_DIAGONAL, 32'h0018_0000);
    for (int n = 0; n < 4; n++) begin
      send_random_correction(120 + n, 0);
      send_initialize(120 + n);
    end

    phase("correction right after initialize");
    write_register(REG_INITIAL_DIAGONAL, 32'h000C_8000);
    for (int n = 0; n < 4; n++) begin
      send_initialize(140 + 5 * n);
      send_random_correction(140 + 5 * n, 0);
    end

    phase("correction, initialize, correction");
    for (int n = 0; n < 4; n++) begin
      send_random_correction(200 + n, 0);
      send_initialize(200 + n);
      send_random_correction(200 + n, 0);
    end

    phase("rejection then correction of one group");
    for (int n = 0; n < 4; n++) begin
      send_rejection(9 * n + 3, 2 * n + 1);
      send_random_correction(9 * n + 3, 0);
    end
    readback_pending();

    phase("counters");
    check_counters();
  endtask

  // Counter writes in the cycle of their events
  localparam int PILOT_GROUP     = 4 * 28;
  localparam int COMMIT_GROUP    = 4 * 20;
  localparam int REJECT_GROUP    = 4 * 24;
  localparam int REJECT_COLUMN   = 3;
  localparam int CASE_LEAD       = 8;
  localparam int OFFSET_STEP     = 6;
  localparam int OFFSET_TRIES    = 6;
  localparam int SCAN_FROM       = 80;
  localparam int SCAN_TO         = 400;
  localparam int ANCHOR_LIMIT    = 2000;

  bit     collision_hit [2][5];
  int     trial_base;
  longint trial_cycles [$];
  int     trial_values [$];

  // Offer a probe so that the port accepts it at the given cycle
  // The driver takes a beat at the drive point after the next edge, so queue it at a falling edge.
  // Probes stand two cycles apart or more, so that each passes the ingress slice at once and
  // reaches the registers after the same delay.
  task automatic probe_at(longint cycle, logic [127:0] header);
    logic [127:0] beats [$];
    @(negedge clk);
    if (edges > cycle - 2)
      fail($sformatf("probe for cycle %0d queued late, at cycle %0d", cycle, edges));
    while (edges < cycle - 2) @(negedge clk);
    beats.push_back(header);
    queue_beats(beats);
    packets_sent++;
    if (header[127:120] == TYPE_READ) probes_due++;
  endtask

  task automatic wait_probes();
    int waited = 0;
    flush();
    while (probes_due > 0) begin
      step();
      if (waited++ > SILENCE_LIMIT) begin
        $display("BENCH FAIL %0d probe reads never answered", probes_due);
        $fatal(1, "missing probe words");
      end
    end
  endtask

  // One trial: a pilot commit in lane 0 gives the lanes' phase at its first word, the case's
  // corrections follow at a fixed distance, and the probes are accepted at fixed cycles after
  // that word. Without a write the counter is read every other cycle over the scan window.
  task automatic counter_trial(logic [7:0] address, int lanes, int first_group, complex_t x [LINES],
                               bit downdate, int offset, int write_at);
    longint anchor;
    int     waited = 0;

    // Pilot
    anchor_address = {PILOT_GROUP[7:0], 3'd0};
    anchor_edge = -1;
    anchor_armed = 1'b1;
    readback(PILOT_GROUP);
    trial_base = int'(model.register_value(address));
    while (anchor_edge < 0) begin
      step();
      if (waited++ > ANCHOR_LIMIT) begin
        $display("BENCH FAIL pilot group %0d sent no word", PILOT_GROUP);
        $fatal(1, "no pilot word");
      end
    end
    anchor = anchor_edge;
    anchor_armed = 1'b0;

    // Corrections of the case, one a lane
    while (edges < anchor + CASE_LEAD + offset) step();
    for (int lane = 0; lane < lanes; lane++) send_correction(first_group + lane, x, downdate);
    flush();

    // Probes
    accepted.delete();
    probe_values.delete();
    probe_address = 12'h800 + address;
    log_accepts = 1'b1;
    if (write_at >= 0) begin
      probe_at(anchor + write_at - 2, read_header(address));
      probe_at(anchor + write_at, write_header(address, random32()));
      probe_at(anchor + write_at + 2, read_header(address));
    end else begin
      for (int cycle = SCAN_FROM; cycle <= SCAN_TO; cycle += 2) probe_at(anchor + cycle, read_header(address));
    end
    wait_probes();
    log_accepts = 1'b0;
    wait_quiet(20);

    // Final read, then restart the counter while nothing is counted
    probe_at(edges + 4, read_header(address));
    wait_probes();
    write_register(address, 32'h0);
    flush();

    trial_cycles.delete();
    trial_values.delete();
    foreach (accepted[n]) trial_cycles.push_back(accepted[n] - anchor);
    foreach (probe_values[n]) trial_values.push_back(int'(probe_values[n]));
  endtask

  // Count before a cycle, from the reads that located the events
  function automatic int count_before(int counts [longint], longint cycle, longint first, longint last,
                                      int total);
    if (cycle <= first) return counts[first];
    if (cycle >= last) return total;
    return counts[cycle];
  endfunction

  function automatic string lane_names(int lanes);
    return (lanes == 1) ? "lane 0" : $sformatf("lanes 0 to %0d", lanes - 1);
  endfunction

  // Sweep a write of one counter over the cycles in which its events arrive
  task automatic counter_case(logic [7:0] address, int lanes);
    string        name = (address == REG_COMMIT_COUNT) ? "COMMIT_COUNT" : "REJECT_COUNT";
    int           kind = (address == REG_COMMIT_COUNT) ? 0 : 1;
    int           first_group = (kind == 0) ? COMMIT_GROUP : REJECT_GROUP;
    complex_t     x [LINES];
    int           offset = -1;
    longint       low, high;
    int           counts [longint];
    longint       first, last;
    longint       write_cycle [$];
    longint       after_cycle [$];
    int           after_value [$];
    int           final_value [$];

    // Choose the correction: a zero update commits and leaves the group as it was, and a downdate
    // rejected at one column keeps its group, so every trial sees the same factors
    zero_x(x);
    if (kind == 1) begin
      if (!model.find_rejection(first_group, REJECT_COLUMN, x))
        fail($sformatf("no downdate found that group %0d rejects at column %0d", first_group, REJECT_COLUMN));
      for (int lane = 1; lane < lanes; lane++)
        if (model.rejected_column(first_group + lane, x, 1'b1) != REJECT_COLUMN)
          fail($sformatf("group %0d does not reject the downdate of group %0d", first_group + lane, first_group));
    end

    // Find a start at which all lanes finish in one cycle
    for (int attempt = 0; attempt < OFFSET_TRIES && offset < 0; attempt++) begin
      int jumps = 0;
      counter_trial(address, lanes, first_group, x, kind == 1, attempt * OFFSET_STEP, -1);
      for (int n = 0; n + 1 < trial_cycles.size(); n++) begin
        int rise = trial_values[n + 1] - trial_values[n];
        if (rise != 0) begin
          jumps++;
          low = trial_cycles[n];
          high = trial_cycles[n + 1];
        end
      end
      if (trial_values[0] != trial_base || trial_values[trial_values.size() - 2] != trial_base + lanes)
        fail($sformatf("%s scan read %0d first and %0d last, expected %0d and %0d", name,
                       trial_values[0], trial_values[trial_values.size() - 2], trial_base, trial_base + lanes));
      else if (jumps == 1)
        offset = attempt * OFFSET_STEP;
      else
        $display("NOTE %s, %s at offset %0d: the count rose in %0d steps", name, lane_names(lanes),
                 attempt * OFFSET_STEP, jumps);
    end
    if (offset < 0) begin
      fail($sformatf("%s: the lanes never finished %0d events in one cycle", name, lanes));
      return;
    end
    $display("NOTE %s, %s at offset %0d: counted between cycles %0d and %0d after the pilot word",
             name, lane_names(lanes), offset, low, high);

    // Sweep the write, with a read two cycles before it and two cycles after it
    first = low - 2;
    last = high;
    for (longint cycle = low; cycle <= high + 2; cycle++) begin
      counter_trial(address, lanes, first_group, x, kind == 1, offset, int'(cycle));
      if (trial_cycles.size() != 3 || trial_cycles[1] != cycle || trial_cycles[0] != cycle - 2 ||
          trial_cycles[2] != cycle + 2) begin
        fail($sformatf("%s probes around cycle %0d were accepted at cycles %p", name, cycle, trial_cycles));
        return;
      end
      counts[cycle - 2] = trial_values[0] - trial_base;
      write_cycle.push_back(trial_cycles[1]);
      after_cycle.push_back(trial_cycles[2]);
      after_value.push_back(trial_values[1]);
      final_value.push_back(trial_values[2]);
    end

    // The reads before the writes give the events by cycle
    if (counts[first] != 0 || counts[last] != lanes) begin
      fail($sformatf("%s: the events moved between trials (%0d before cycle %0d, %0d before cycle %0d)",
                     name, counts[first], first, counts[last], last));
      return;
    end
    for (longint cycle = first; cycle < last; cycle++)
      if (counts[cycle + 1] < counts[cycle]) begin
        fail($sformatf("%s: the count fell between trials at cycle %0d", name, cycle));
        return;
      end

    // Judge each write: it keeps the events of its own cycle and of every later one
    foreach (write_cycle[n]) begin
      longint written = write_cycle[n];
      int     earlier = count_before(counts, written, first, last, lanes);
      int     own = count_before(counts, written + 1, first, last, lanes) - earlier;
      int     expected_after = count_before(counts, after_cycle[n], first, last, lanes) - earlier;
      int     expected_final = lanes - earlier;
      if (own > 0) begin
        collision_hit[kind][own] = 1'b1;
        $display("NOTE %s written at cycle %0d, events in that cycle %0d: read %0d, then %0d",
                 name, written, own, after_value[n], final_value[n]);
      end
      if (after_value[n] != expected_after)
        fail($sformatf("%s written at cycle %0d (%0d events in that cycle) read %0d two cycles later, expected %0d",
                       name, written, own, after_value[n], expected_after));
      if (final_value[n] != expected_final)
        fail($sformatf("%s written at cycle %0d (%0d events in that cycle) read %0d at the end, expected %0d",
                       name, written, own, final_value[n], expected_final));
    end
  endtask

  // A write right next to a malformed packet, as close as the ingress allows
  task automatic malformed_next_to_write();
    logic [127:0] beats [$];

    // Read right behind a malformed packet
    write_register(REG_MALFORMED_COUNT, 32'h0);
    send_beats({8'h00, 120'h0}, 1);
    read_register(REG_MALFORMED_COUNT);

    // Write right behind one
    send_beats({8'h09, 120'h0}, 1);
    write_register(REG_MALFORMED_COUNT, 32'h0);
    read_register(REG_MALFORMED_COUNT);

    // Malformed packet right behind a write
    write_register(REG_MALFORMED_COUNT, 32'hFFFF_FFFF);
    send_beats(correction_header(30, 1'b0), 1);
    read_register(REG_MALFORMED_COUNT);

    // Write right behind an overlong write
    beats.push_back(write_header(REG_CONTROL, 32'h1));
    beats.push_back(read_header(REG_ID));
    send_packet(beats);
    write_register(REG_MALFORMED_COUNT, 32'h0);
    read_register(REG_MALFORMED_COUNT);
    wait_quiet(50);
  endtask

  task automatic counter_collisions();
    // Reset first, so that the four slot tables start in one phase. The rejections above
    // stalled lanes 0 and 1 alone.
    phase("reset before the counter collisions");
    apply_reset(4);
    wait_ready();
    foreach (collision_hit[kind, count]) collision_hit[kind][count] = 1'b0;

    phase("COMMIT_COUNT written in the cycle of 4, 3, 2 and 1 commits");
    for (int lanes = 4; lanes >= 1; lanes--) counter_case(REG_COMMIT_COUNT, lanes);

    // Take four lanes first, then three, two and one, so that the lanes that reject together have
    // also stalled together before.
    phase("REJECT_COUNT written in the cycle of 4, 3, 2 and 1 rejections");
    for (int lanes = 4; lanes >= 1; lanes--) counter_case(REG_REJECT_COUNT, lanes);
    readback_pending();

    // Require every count of events in the cycle of a write
    for (int kind = 0; kind < 2; kind++)
      for (int count = 1; count <= 4; count++)
        if (!collision_hit[kind][count])
          fail($sformatf("no write of %s met exactly %0d events in its cycle",
                         kind == 0 ? "COMMIT_COUNT" : "REJECT_COUNT", count));

    phase("malformed packets next to a write of MALFORMED_COUNT");
    malformed_next_to_write();
    check_counters();
  endtask

  task automatic run_registers();
    logic [127:0] beats [$];
    startup();

    phase("register access in the first ready cycle");
    read_register(REG_ID);
    read_register(REG_STATUS);
    write_register(REG_INITIAL_DIAGONAL, 32'h000C_8000);
    read_register(REG_INITIAL_DIAGONAL);
    write_register(REG_CONTROL, 32'h0);
    read_register(REG_CONTROL);
    write_register(REG_CONTROL, 32'h1);
    read_register(REG_CONTROL);
    wait_quiet(50);

    phase("unused bits, read-only and unmapped addresses");
    write_register(REG_INITIAL_DIAGONAL, 32'hFFAB_CDEF);
    read_register(REG_INITIAL_DIAGONAL);
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    read_register(REG_CONTROL);
    write_register(REG_CONTROL, 32'h8000_0003);
    read_register(REG_CONTROL);
    write_register(REG_ID, 32'h1234_5678);
    write_register(REG_STATUS, 32'hFFFF_FFF0);
    read_register(REG_ID);
    read_register(REG_STATUS);
    for (int n = 0; n < 8; n++) begin
      logic [7:0] address = (n == 0) ? 8'h07 : (n == 1) ? 8'h08 : (n == 2) ? 8'h0F :
                            (n == 3) ? 8'h10 : (n == 4) ? 8'h55 : (n == 5) ? 8'h80 :
                            (n == 6) ? 8'hAA : 8'hFF;
      write_register(address, random32());
      read_register(address);
    end
    read_register(REG_INITIAL_DIAGONAL);
    read_register(REG_CONTROL);
    read_register(REG_COMMIT_COUNT);

    phase("reserved header bits");
    beats.push_back(read_header(REG_ID) | {8'h00, 56'h5A5A_5A5A_5A5A_5A, 40'h00_0000_0000, 8'h00, 16'hA5A5});
    send_packet(beats);
    beats.delete();
    beats.push_back(write_header(REG_INITIAL_DIAGONAL, 32'h0010_0000) | {8'h00, 48'hFFFF_0000_FFFF, 72'h0});
    send_packet(beats);
    read_register(REG_INITIAL_DIAGONAL);
    wait_quiet(50);

    phase("counters and their clear");
    for (int n = 0; n < 6; n++) send_random_correction(8 * n + 1, 0);
    send_rejection(60, 2);
    send_rejection(61, 5);
    beats.delete();
    beats.push_back({8'h07, 120'h0});
    send_packet(beats);
    beats.delete();
    beats.push_back(read_header(REG_ID));
    beats.push_back(read_header(REG_ID));
    send_packet(beats);
    check_counters();
    read_register(REG_COMMIT_COUNT);
    read_register(REG_REJECT_COUNT);
    read_register(REG_MALFORMED_COUNT);
    write_register(REG_COMMIT_COUNT, 32'hFFFF_FFFF);
    read_register(REG_COMMIT_COUNT);
    read_register(REG_REJECT_COUNT);
    write_register(REG_REJECT_COUNT, 32'h0);
    write_register(REG_MALFORMED_COUNT, 32'h1234_5678);
    check_counters();
    send_random_correction(62, 0);
    readback_pending();
    check_counters();

    phase("initial diagonal written after initialize-all");
    write_register(REG_INITIAL_DIAGONAL, 32'h000C_0000);
    send_initialize(0, 1'b1);
    write_register(REG_INITIAL_DIAGONAL, 32'h0028_0000);
    read_register(REG_INITIAL_DIAGONAL);
    wait_quiet(50);
    for (int g = 0; g < 8; g++) send_random_correction(g, 20);
    for (int g = 248; g < 256; g++) send_random_correction(g, 20);
    send_initialize(77);
    send_random_correction(77, 0);
    readback_pending();

    phase("counters");
    check_counters();

    counter_collisions();
  endtask

  task automatic run_reset_mid();
    complex_t     x [LINES];
    logic [127:0] beats [$];
    startup();
    phase("reset clear");
    wait_ready();
    write_register(REG_INITIAL_DIAGONAL, 32'h0030_0000);
    write_register(REG_CONTROL, 32'h0);

    phase("reset in mid-traffic");
    for (int n = 0; n < 48; n++) send_random_correction((37 * n) % GROUPS, 20);
    while (words_seen < CLEAR_WORDS + 24) step();
    apply_reset(4);
    send_random_correction(5, 0);
    wait_quiet();
    read_register(REG_CONTROL);
    read_register(REG_INITIAL_DIAGONAL);
    check_counters();

    phase("reset after beat 1 of a correction");
    for (int n = 0; n < 24; n++) send_random_correction((11 * n + 3) % GROUPS, 20);
    random_x(x, 1);
    beats.push_back(correction_header(200, 1'b0));
    queue_beats(beats, 1'b0);
    flush();
    apply_reset(4);
    send_random_correction(200, 0);
    wait_quiet();

    phase("reset after beat 2 of a correction");
    for (int n = 0; n < 24; n++) send_random_correction((13 * n + 7) % GROUPS, 20);
    beats.delete();
    beats.push_back(correction_header(201, 1'b0));
    beats.push_back(x_beat(x, 0));
    queue_beats(beats, 1'b0);
    flush();
    apply_reset(4);
    send_random_correction(201, 0);
    wait_quiet();

    phase("every group back to its initial factor");
    for (int g = 0; g < GROUPS; g++) send_random_correction(g, 20);
    readback_pending();

    phase("counters");
    check_counters();
  endtask

  task automatic run_reset_min();
    startup(4);
    phase("reset clear after a 4-cycle reset");
    wait_ready();
    phase("initialize right after the clear");
    write_register(REG_INITIAL_DIAGONAL, 32'h0014_0000);
    send_initialize(6);
    send_random_correction(6, 0);
    send_initialize(0, 1'b1);
    wait_quiet(0);
    phase("correction burst");
    for (int n = 0; n < 32; n++) send_random_correction(random_below(GROUPS), 25);
    readback_pending();
    phase("counters");
    check_counters();
  endtask

  task automatic send_beats(logic [127:0] header, int count);
    logic [127:0] beats [$];
    beats.push_back(header);
    for (int n = 1; n < count; n++) beats.push_back({random32(), random32(), random32(), random32()});
    send_packet(beats);
  endtask

  task automatic run_malformed();
    logic [127:0] beats [$];
    complex_t x [LINES];
    startup();
    phase("reset clear");
    wait_ready();

    phase("unknown types");
    send_beats({8'h00, 120'h0}, 1);
    read_register(REG_ID);
    send_beats({8'h05, 112'h0, 8'h11}, 3);
    send_random_correction(11, 0);
    send_beats({8'hFF, 120'h201}, 2);
    send_initialize(12);
    send_beats({8'h81, 120'h0}, 1);
    send_random_correction(13, 0);
    send_beats({8'h10, 120'h0}, 4);
    read_register(REG_CONTROL);

    phase("truncated corrections");
    send_beats(correction_header(14, 1'b0), 1);
    send_random_correction(14, 0);
    send_beats(correction_header(15, 1'b0), 2);
    send_random_correction(15, 0);
    send_beats(correction_header(16, 1'b1), 2);
    read_register(REG_ID);

    phase("overlong packets");
    send_beats(correction_header(17, 1'b0), 4);
    send_random_correction(17, 0);
    beats.push_back(correction_header(18, 1'b0));
    random_x(x, 2);
    beats.push_back(x_beat(x, 0));
    beats.push_back(x_beat(x, 1));
    beats.push_back(read_header(REG_ID));
    beats.push_back(initialize_header(0, 1'b1));
    send_packet(beats);
    send_random_correction(18, 0);
    send_beats(initialize_header(19, 1'b0), 2);
    send_random_correction(19, 0);
    send_beats(initialize_header(0, 1'b1), 3);
    read_register(REG_INITIAL_DIAGONAL);
    beats.delete();
    beats.push_back(write_header(REG_INITIAL_DIAGONAL, 32'h0020_0000));
    beats.push_back(write_header(REG_CONTROL, 32'h0));
    send_packet(beats);
    read_register(REG_INITIAL_DIAGONAL);
    read_register(REG_CONTROL);
    beats.delete();
    beats.push_back(read_header(REG_ID));
    beats.push_back(correction_header(20, 1'b0));
    send_packet(beats);
    send_random_correction(20, 0);
    send_beats(read_header(REG_STATUS), 3);
    send_initialize(21);
    send_random_correction(21, 0);

    phase("good packets after each drop");
    send_beats(correction_header(22, 1'b0), 1);
    send_beats(correction_header(22, 1'b0), 5);
    send_random_correction(22, 0);
    readback_pending();

    phase("counters");
    check_counters();
    write_register(REG_MALFORMED_COUNT, 32'h0);
    read_register(REG_MALFORMED_COUNT);
    wait_quiet(50);
  endtask

  task automatic run_egress();
    startup();
    phase("reset clear");
    wait_ready();

    phase("four lanes finishing together");
    for (int round = 0; round < 40; round++) begin
      int base = 4 * ((round * 23) % 64);
      for (int lane = 0; lane < 4; lane++) begin
        if (round % 3 == 1 && lane == round % 4)
          send_rejection(base + lane, round % 8);
        else
          send_random_correction(base + lane, 15);
      end
      if (round % 2 == 0) read_register(REG_ID);
      if (round % 5 == 3) read_register(REG_INITIAL_DIAGONAL);
      if (round % 8 == 6) send_initialize(base + 1);
    end
    readback_pending();
    wait_quiet(0);

    phase("two rejections in one round behind a commit, egress saturated");
    for (int lane = 0; lane < 4; lane++)
      for (int pair = 0; pair < 2; pair++)
        send_rejection_pair(lane, 8 * (2 * lane + pair), 5 + pair, 3 + pair);
    readback_pending();

    phase("counters");
    check_counters();
  endtask

  task automatic run_tone();
    startup();
    phase("tone stream through the reset clear");
    wait_ready();
    phase("tone stream with traffic");
    for (int n = 0; n < 16; n++) send_random_correction(16 * n + n % 4, 20);
    step(100);
    phase("tone stream through a reset");
    apply_reset(4);
    wait_ready();
    step(50);
    phase("tone stream through a long reset");
    apply_reset(40);
    for (int n = 0; n < 8; n++) send_random_correction(3 * n, 0);
    readback_pending();
    check_counters();
  endtask

  logic [131:0] stimulus [MAX_VECTORS];
  logic [143:0] response [MAX_VECTORS];

  task automatic run_vectors();
    int in_count, out_count;
    startup();
    phase("reset clear");
    wait_ready();

    phase("vectors of the reference model");
    foreach (stimulus[n]) stimulus[n] = {1'b1, 131'b0};
    foreach (response[n]) response[n] = {1'b1, 143'b0};
    $readmemh("tests/cases/model_in.hex", stimulus);
    $readmemh("tests/cases/model_out.hex", response);
    in_count  = stimulus_count();
    out_count = response_count();
    if (in_count < 0 || out_count < 0) return;
    $display("NOTE %0d input beats, %0d expected words", in_count, out_count);

    modelled = 1'b0;
    for (int n = 1; n <= out_count; n++)
      model.expect_word(int'(response[n][139:128]), response[n][127:0]);
    for (int n = 1; n <= in_count; n++) beat_queue.push_back(stimulus[n][128:0]);
    wait_quiet();
    modelled = 1'b1;
  endtask

  // Line count of a vector file, written in hex or in decimal digits
  function automatic int decode_count(logic [131:0] header, int entries);
    int as_decimal = 0;
    if (header[131]) return -1;
    for (int digit = 7; digit >= 0; digit--) begin
      logic [3:0] nibble = header[4 * digit +: 4];
      if (nibble > 9) as_decimal = -1;
      else if (as_decimal >= 0) as_decimal = as_decimal * 10 + nibble;
    end
    if (int'(header[31:0]) == entries) return entries;
    if (as_decimal == entries) return entries;
    return -2;
  endfunction

  function automatic int stimulus_count();
    int entries = 0;
    int count;
    while (entries + 1 < MAX_VECTORS && !stimulus[entries + 1][131]) entries++;
    count = decode_count(stimulus[0], entries);
    if (count == -1) fail("tests/cases/model_in.hex is missing or empty");
    else if (count < 0)
      fail($sformatf("tests/cases/model_in.hex: the first line does not match its %0d lines", entries));
    return count;
  endfunction

  function automatic int response_count();
    int entries = 0;
    int count;
    while (entries + 1 < MAX_VECTORS && !response[entries + 1][143]) entries++;
    count = decode_count({response[0][143], response[0][130:0]}, entries);
    if (count == -1) fail("tests/cases/model_out.hex is missing or empty");
    else if (count < 0)
      fail($sformatf("tests/cases/model_out.hex: the first line does not match its %0d lines", entries));
    return count;
  endfunction

  task automatic run_initialize();
    logic [23:0] small_diagonals [8] = '{24'h00_0001, 24'h00_0021, 24'h00_00FF, 24'h00_0400,
                                         24'h00_FFFF, 24'h01_0000, 24'h01_0001, 24'hFF_FFFF};
    startup();
    phase("reset clear");
    wait_ready();

    phase("initialize single groups");
    write_register(REG_INITIAL_DIAGONAL, 32'h000A_0000);
    send_initialize(9);
    send_random_correction(9, 20);
    write_register(REG_INITIAL_DIAGONAL, 32'h0040_0000);
    send_initialize(130);
    send_random_correction(130, 20);
    write_register(REG_INITIAL_DIAGONAL, 32'h0000_0800);
    send_initialize(71);
    send_random_correction(71, 0);
    write_register(REG_INITIAL_DIAGONAL, 32'h00FF_FFFF);
    send_initialize(252);
    send_random_correction(252, 20);
    send_random_correction(252, 20);
    wait_quiet(50);

    phase("initialize all groups");
    write_register(REG_INITIAL_DIAGONAL, 32'h001C_0000);
    send_initialize(0, 1'b1);
    for (int n = 0; n < 16; n++) send_random_correction(17 * n % GROUPS, 20);
    wait_quiet(50);

    phase("initialize all groups, small diagonal");
    write_register(REG_INITIAL_DIAGONAL, 32'h0000_C000);
    send_initialize(3, 1'b1);
    write_register(REG_INITIAL_DIAGONAL, 32'h0010_0000);
    for (int n = 0; n < 16; n++) send_random_correction(31 * n % GROUPS, 10);
    send_initialize(31);
    readback_pending();
    wait_quiet(0);

    phase("small initial diagonals, new diagonals over the whole range");
    foreach (small_diagonals[n]) begin
      int group = 4 * (8 + n) + n % 4;
      complex_t x [LINES];
      write_register(REG_INITIAL_DIAGONAL, {8'h00, small_diagonals[n]});
      send_initialize(group);
      for (int round = 0; round < 3; round++) send_spread_correction(group, 20);
      random_x(x, 0);
      send_correction(group, x);
      send_spread_correction(group, 30);
    end

    phase("first new diagonal at every leading bit");
    for (int position = 0; position < 24; position++)
      send_leading_bit(4 * (16 + position) + position % 4, position);

    phase("gains on the low bits of the root's radicand");
    send_radicand_cases(40);
    write_register(REG_INITIAL_DIAGONAL, 32'h0010_0000);
    readback_pending();

    phase("counters");
    check_counters();
  endtask

  // Main sequence
  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    period_ns = clock_period();
    trace = $test$plusargs("trace");
    random_seed(seed);
    noise_state = noise_state ^ (longint'(seed) << 20);
    model = new();
    $display("RUN test=%s seed=%0d period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":   run_workload();
      "reject":     run_reject();
      "complex":    run_complex();
      "same_group": run_same_group();
      "registers":  run_registers();
      "reset_mid":  run_reset_mid();
      "reset_min":  run_reset_min();
      "malformed":  run_malformed();
      "egress":     run_egress();
      "tone":       run_tone();
      "vectors":    run_vectors();
      "initialize": run_initialize();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(50);
    $display("SUMMARY test=%s cycles %0d, packets %0d, beats %0d, words %0d, commits %0d, rejects %0d, malformed %0d, resets %0d",
             test_name, edges, packets_sent, beats_sent, words_seen, model.commits,
             model.rejects, model.malformed, resets_applied);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
