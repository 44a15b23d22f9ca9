// Diagonal store unit test

module tb_diagonal_store;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic         prefetch_start;
  logic [5:0]   prefetch_group;
  logic         prefetch_done;
  logic [191:0] prefetch_diagonal;
  logic         commit_write;
  logic [5:0]   commit_group;
  logic [191:0] commit_diagonal;
  logic         clear_start;
  logic         clear_all;
  logic [5:0]   clear_group;
  logic [23:0]  clear_diagonal;
  logic         clear_busy;
  logic         busy;

  diagonal_store dut (.*);

  // mirror the memory and its single port
  logic [47:0]  model [256];
  bit           known [256];
  int           clear_left = 0;
  int           clear_address;
  logic [47:0]  clear_word;
  int           commit_left = 0;
  int           commit_base;
  logic [191:0] commit_data;
  int           prefetch_left = 0;
  int           prefetch_base;

  // record issued accesses by cycle modulo 8
  bit           wrote [8];
  bit           wrote_clear_last [8];
  bit           read_issued [8];
  bit           read_last [8];
  int           read_word [8];
  logic [47:0]  read_value [8];
  bit           read_known [8];

  logic [191:0] staging;
  bit           staging_known;
  bit           staging_valid = 1'b0;

  int cycle = 0;
  int errors = 0;
  int prefetches = 0;
  int prefetch_checks = 0;
  int commits = 0;
  int clears = 0;
  int delayed_prefetches = 0;
  int last_commit = -100;
  int prefetch_started;
  int prefetch_latency_max = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic begin_cycle();
    @(negedge clk);
    cycle++;
    prefetch_start = 1'b0;
    prefetch_group = '0;
    commit_write = 1'b0;
    commit_group = '0;
    commit_diagonal = '0;
    clear_start = 1'b0;
    clear_all = 1'b0;
    clear_group = '0;
    clear_diagonal = '0;
  endtask

  task automatic end_cycle();
    int now;
    int back;
    bit busy_expected;
    bit clear_busy_expected;
    bit done_expected;

    #1;
    now = cycle % 8;

    // check outputs against the state at the start of the cycle
    busy_expected = (clear_left > 0) || (commit_left > 0) || (prefetch_left > 0) || wrote[(cycle + 7) % 8];
    for (int d = 1; d <= 3; d++) begin
      busy_expected |= read_issued[(cycle + 8 - d) % 8];
    end
    clear_busy_expected = (clear_left > 0) || wrote_clear_last[(cycle + 7) % 8];
    back = (cycle + 4) % 8;
    done_expected = read_issued[back] && read_last[back];
    if (busy !== busy_expected) begin
      fail($sformatf("busy %b, expected %b", busy, busy_expected));
    end
    if (clear_busy !== clear_busy_expected) begin
      fail($sformatf("clear_busy %b, expected %b", clear_busy, clear_busy_expected));
    end
    if (prefetch_done !== done_expected) begin
      fail($sformatf("prefetch_done %b, expected %b", prefetch_done, done_expected));
    end

    // land staging words one cycle after their capture
    if (read_issued[back]) begin
      staging[48 * read_word[back] +: 48] = read_value[back];
      staging_known &= read_known[back];
    end
    if (done_expected) begin
      prefetch_latency_max = (cycle - prefetch_started > prefetch_latency_max) ? cycle - prefetch_started : prefetch_latency_max;
      if (cycle - prefetch_started != 8) begin
        delayed_prefetches++;
      end
      staging_valid = 1'b1;
    end
    if (staging_valid && staging_known && prefetch_left == 0 && !busy_expected) begin
      prefetch_checks++;
      if (prefetch_diagonal !== staging) begin
        fail($sformatf("prefetch_diagonal %h, expected %h", prefetch_diagonal, staging));
      end
    end

    // issue one access, clear first, then commit, then prefetch
    wrote[now] = 1'b0;
    wrote_clear_last[now] = 1'b0;
    read_issued[now] = 1'b0;
    read_last[now] = 1'b0;
    if (clear_left > 0) begin
      model[clear_address] = clear_word;
      known[clear_address] = 1'b1;
      wrote[now] = 1'b1;
      wrote_clear_last[now] = (clear_left == 1);
      clear_address++;
      clear_left--;
    end else if (commit_left > 0) begin
      model[commit_base + 4 - commit_left] = commit_data[48 * (4 - commit_left) +: 48];
      known[commit_base + 4 - commit_left] = 1'b1;
      wrote[now] = 1'b1;
      commit_left--;
    end else if (prefetch_left > 0) begin
      read_issued[now] = 1'b1;
      read_word[now] = 4 - prefetch_left;
      read_value[now] = model[prefetch_base + 4 - prefetch_left];
      read_known[now] = known[prefetch_base + 4 - prefetch_left];
      read_last[now] = (prefetch_left == 1);
      prefetch_left--;
    end

    // take starts, which act from the next cycle
    if (clear_start) begin
      clears++;
      clear_left = clear_all ? 256 : 4;
      clear_address = clear_all ? 0 : 4 * clear_group;
      clear_word = {clear_diagonal, clear_diagonal};
    end
    if (commit_write) begin
      commits++;
      commit_left = 4;
      commit_base = 4 * commit_group;
      commit_data = commit_diagonal;
      last_commit = cycle;
    end
    if (prefetch_start) begin
      prefetches++;
      prefetch_left = 4;
      prefetch_base = 4 * prefetch_group;
      prefetch_started = cycle;
      staging_valid = 1'b0;
      staging_known = 1'b1;
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      begin_cycle();
      end_cycle();
    end
  endtask

  task automatic drive_commit(int group);
    commit_write = 1'b1;
    commit_group = 6'(group);
    for (int w = 0; w < 6; w++) begin
      commit_diagonal[32 * w +: 32] = $urandom;
    end
  endtask

  task automatic drive_clear(bit all, int group);
    clear_start = 1'b1;
    clear_all = all;
    clear_group = 6'(group);
    clear_diagonal = 24'($urandom);
  endtask

  task automatic drive_prefetch(int group);
    prefetch_start = 1'b1;
    prefetch_group = 6'(group);
  endtask

  // compare the kit model's array through the hierarchy
  task automatic check_array();
    int mismatches;
    mismatches = 0;
    for (int a = 0; a < 256; a++) begin
      if (known[a] && dut.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== model[a]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d words of the diagonal memory differ", mismatches));
    end
  endtask

  initial begin
    int group;
    int latency;
    logic [191:0] expected;

    for (int s = 0; s < 8; s++) begin
      wrote[s] = 1'b0;
      wrote_clear_last[s] = 1'b0;
      read_issued[s] = 1'b0;
      read_last[s] = 1'b0;
    end
    for (int a = 0; a < 256; a++) begin
      known[a] = 1'b0;
    end

    $display("tb_diagonal_store: reset");
    rst_n = 1'b0;
    idle_cycles(4);
    rst_n = 1'b1;
    idle_cycles(2);

    $display("tb_diagonal_store: clear of all groups");
    begin_cycle();
    drive_clear(1'b1, 0);
    end_cycle();
    latency = 0;
    do begin
      begin_cycle();
      end_cycle();
      latency++;
    end while (clear_busy);
    $display("tb_diagonal_store: clear_busy for %0d cycles", latency - 1);
    if (latency - 1 != 257) begin
      fail("clear of all groups is not 256 writes and the last sample");
    end

    $display("tb_diagonal_store: lone commit and prefetch of one group");
    begin_cycle();
    drive_commit(37);
    expected = commit_diagonal;
    end_cycle();
    idle_cycles(6);
    begin_cycle();
    drive_prefetch(37);
    end_cycle();
    latency = 0;
    do begin
      begin_cycle();
      end_cycle();
      latency++;
    end while (!prefetch_done);
    $display("tb_diagonal_store: prefetch_done %0d cycles after prefetch_start", latency);
    if (latency != 8 || prefetch_diagonal !== expected) begin
      fail("lone prefetch");
    end
    for (int j = 0; j < 8; j++) begin
      if (dut.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[4 * 37 + j / 2][24 * (j % 2) +: 24] !== expected[24 * j +: 24]) begin
        fail($sformatf("d_%0d not at its place in word %0d", j, 4 * 37 + j / 2));
      end
    end

    $display("tb_diagonal_store: prefetches, commits and clears at random");
    for (int n = 0; n < 6000; n++) begin
      begin_cycle();
      if (!busy && $urandom_range(99) < 25) begin
        drive_prefetch($urandom_range(63));
      end
      if (cycle - last_commit >= 8 && commit_left == 0 && $urandom_range(99) < 12) begin
        do begin
          group = $urandom_range(63);
        end while (prefetch_start && group == prefetch_group);
        drive_commit(group);
      end
      if (!clear_busy && $urandom_range(999) < 4) begin
        drive_clear($urandom_range(9) == 0, $urandom_range(63));
      end
      end_cycle();
      if (n % 2000 == 1999) begin
        $display("tb_diagonal_store: cycle %0d, %0d errors", cycle, errors);
      end
    end
    idle_cycles(300);
    check_array();

    $display("tb_diagonal_store: %0d cycles, %0d prefetches (%0d delayed, longest %0d cycles), %0d commits, %0d clears, %0d staging checks",
             cycle, prefetches, delayed_prefetches, prefetch_latency_max, commits, clears, prefetch_checks);
    if (delayed_prefetches == 0) begin
      fail("no prefetch was delayed by a commit or a clear");
    end
    if (errors == 0) begin
      $display("PASS tb_diagonal_store");
    end else begin
      $error("FAIL tb_diagonal_store: %0d errors", errors);
    end
    $finish;
  end

endmodule
