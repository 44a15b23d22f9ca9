// Factor store unit test

module tb_factor_store;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic               read_valid;
  logic [4:0]         read_entry;
  logic [5:0]         read_group;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic               write_valid;
  logic [1:0]         write_context;
  logic [4:0]         write_entry;
  logic [5:0]         write_group;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;
  logic [31:0]        old_word;
  logic               mask_clear;
  logic [1:0]         mask_clear_context;
  logic               restore_start;
  logic [1:0]         restore_context;
  logic [5:0]         restore_group;
  logic               restore_busy;
  logic               clear_start;
  logic               clear_all;
  logic [5:0]         clear_group;
  logic               clear_busy;
  logic [3:0]         result_request;
  logic [35:0]        result_address;
  logic [3:0]         result_grant;
  logic [3:0]         result_valid;
  logic [127:0]       result_data;

  factor_store dut (.*);

  // mirror the banks
  logic [31:0] model [4][512];
  bit          known [4][512];
  logic [27:0] model_mask [4];
  logic [5:0]  context_group [4];

  // queue checks by cycle modulo 16
  bit          expect_old_valid [16];
  bit          expect_old_known [16];
  logic [31:0] expect_old [16];
  bit          expect_result_valid [16][4];
  bit          expect_result_known [16][4];
  logic [31:0] expect_result [16][4];

  // follow restore and clear
  int          restore_started = -100;
  int          restore_context_model;
  int          restore_group_model;
  logic [27:0] restore_marks_model;
  int          clear_started = -1000;
  int          clear_first;
  int          clear_count;

  // drive background result reads
  int          sweep_queue [4][$];
  int          result_percent = 30;
  bit          result_background = 1'b1;

  int cycle = 0;
  int errors = 0;
  int old_checks = 0;
  int result_checks = 0;
  int grant_checks = 0;
  int grants_refused = 0;
  int same_cycle_hits = 0;
  int next_cycle_hits = 0;
  int restores = 0;
  int restored_entries = 0;
  int group_clears = 0;
  int last_write_cycle = -10;
  int last_write_bank;
  int last_write_word;

  function automatic int group_base(int group);
    return 7 * group;
  endfunction

  function automatic int undo_word(int context_index, int entry);
    return 448 + 7 * context_index + entry / 4;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Inputs are applied after the falling edge and checked one unit later,
  // so every value seen belongs to the cycle that ends at the next rising edge.
  task automatic begin_cycle();
    @(negedge clk);
    cycle++;
    read_valid = 1'b0;
    read_entry = '0;
    read_group = '0;
    write_valid = 1'b0;
    write_context = '0;
    write_entry = '0;
    write_group = '0;
    new_i = '0;
    new_q = '0;
    old_word = '0;
    mask_clear = 1'b0;
    mask_clear_context = '0;
    restore_start = 1'b0;
    restore_context = '0;
    restore_group = '0;
    clear_start = 1'b0;
    clear_all = 1'b0;
    clear_group = '0;
    result_request = '0;
    result_address = '0;
    if (result_background) begin
      for (int b = 0; b < 4; b++) begin
        if (sweep_queue[b].size() > 0) begin
          result_request[b] = 1'b1;
          result_address[9*b +: 9] = 9'(sweep_queue[b][0]);
        end else if ($urandom_range(99) < result_percent) begin
          result_request[b] = 1'b1;
          result_address[9*b +: 9] = 9'(random_word());
        end
      end
    end
  endtask

  function automatic int random_word();
    int pick;
    pick = $urandom_range(9);
    if (pick < 5) begin
      return group_base(context_group[$urandom_range(3)]) + $urandom_range(6);
    end else if (pick < 8) begin
      return 448 + $urandom_range(27);
    end
    return $urandom_range(511);
  endfunction

  task automatic end_cycle();
    int slot;
    int later;
    logic [3:0] restore_reads;
    logic [3:0] entry_reads;
    logic [3:0] grant_expected;
    bit restore_busy_expected;
    bit clear_busy_expected;
    int bank;
    int word;
    int step;

    #1;
    slot = cycle % 16;
    later = (cycle + 3) % 16;

    // predict the restore reads
    restore_reads = '0;
    step = cycle - restore_started - 1;
    if (step >= 0 && step < 7) begin
      for (int b = 0; b < 4; b++) begin
        restore_reads[b] = restore_marks_model[4 * step + (b + 2) % 4];
      end
    end

    // check the grants
    entry_reads = '0;
    if (read_valid) begin
      entry_reads[read_entry[1:0]] = 1'b1;
    end
    grant_expected = result_request & ~entry_reads & ~restore_reads;
    grant_checks++;
    grants_refused += $countones(result_request & ~grant_expected);
    if (result_grant !== grant_expected) begin
      fail($sformatf("grant %b, expected %b (request %b)", result_grant, grant_expected, result_request));
    end

    // check the entry read of three cycles ago
    if (expect_old_valid[slot]) begin
      if (expect_old_known[slot]) begin
        old_checks++;
        if ({old_q, old_i} !== expect_old[slot]) begin
          fail($sformatf("old %h, expected %h", {old_q, old_i}, expect_old[slot]));
        end
      end
      expect_old_valid[slot] = 1'b0;
    end

    // check the result reads of three cycles ago
    for (int b = 0; b < 4; b++) begin
      if (result_valid[b] !== expect_result_valid[slot][b]) begin
        fail($sformatf("result_valid[%0d] %b, expected %b", b, result_valid[b], expect_result_valid[slot][b]));
      end
      if (expect_result_valid[slot][b] && expect_result_known[slot][b]) begin
        result_checks++;
        if (result_data[32*b +: 32] !== expect_result[slot][b]) begin
          fail($sformatf("result bank %0d %h, expected %h", b, result_data[32*b +: 32], expect_result[slot][b]));
        end
      end
      expect_result_valid[slot][b] = 1'b0;
    end

    // check the busy windows
    restore_busy_expected = (cycle > restore_started) && (cycle <= restore_started + 11);
    clear_busy_expected = (cycle > clear_started) && (cycle <= clear_started + clear_count + 1);
    if (restore_busy !== restore_busy_expected) begin
      fail($sformatf("restore_busy %b, expected %b", restore_busy, restore_busy_expected));
    end
    if (clear_busy !== clear_busy_expected) begin
      fail($sformatf("clear_busy %b, expected %b", clear_busy, clear_busy_expected));
    end

    // read the mirror before this cycle's writes
    if (read_valid) begin
      bank = read_entry % 4;
      word = group_base(read_group) + read_entry / 4;
      expect_old_valid[later] = 1'b1;
      expect_old_known[later] = known[bank][word];
      expect_old[later] = model[bank][word];
      if (write_valid && write_entry == read_entry && write_group == read_group) begin
        same_cycle_hits++;
      end else if (last_write_cycle == cycle - 1 && last_write_bank == bank && last_write_word == word) begin
        next_cycle_hits++;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (result_grant[b]) begin
        word = result_address[9*b +: 9];
        expect_result_valid[later][b] = 1'b1;
        expect_result_known[later][b] = known[b][word];
        expect_result[later][b] = model[b][word];
        if (sweep_queue[b].size() > 0 && sweep_queue[b][0] == word) begin
          void'(sweep_queue[b].pop_front());
        end
      end
    end

    // apply the writes of this cycle
    if (write_valid) begin
      bank = write_entry % 4;
      word = group_base(write_group) + write_entry / 4;
      model[bank][word] = {new_q, new_i};
      known[bank][word] = 1'b1;
      last_write_cycle = cycle;
      last_write_bank = bank;
      last_write_word = word;
      bank = (write_entry + 2) % 4;
      word = undo_word(write_context, write_entry);
      model[bank][word] = old_word;
      known[bank][word] = 1'b1;
    end
    step = cycle - clear_started - 1;
    if (step >= 0 && step < clear_count) begin
      for (int b = 0; b < 4; b++) begin
        model[b][clear_first + step] = '0;
        known[b][clear_first + step] = 1'b1;
      end
    end
    step = cycle - restore_started - 4;
    if (step >= 0 && step < 7) begin
      for (int m = 0; m < 4; m++) begin
        if (restore_marks_model[4 * step + m]) begin
          word = undo_word(restore_context_model, 4 * step + m);
          model[m][group_base(restore_group_model) + step] = model[(m + 2) % 4][word];
          known[m][group_base(restore_group_model) + step] = known[(m + 2) % 4][word];
        end
      end
    end

    // update masks and starts
    if (mask_clear) begin
      model_mask[mask_clear_context] = '0;
    end
    if (restore_start) begin
      restore_started = cycle;
      restore_context_model = restore_context;
      restore_group_model = restore_group;
      restore_marks_model = model_mask[restore_context];
      model_mask[restore_context] = '0;
    end
    if (write_valid) begin
      model_mask[write_context][write_entry] = 1'b1;
    end
    if (clear_start) begin
      clear_started = cycle;
      clear_first = clear_all ? 0 : group_base(clear_group);
      clear_count = clear_all ? 448 : 7;
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      begin_cycle();
      end_cycle();
    end
  endtask

  task automatic wait_sweeps();
    while (sweep_queue[0].size() + sweep_queue[1].size() + sweep_queue[2].size() + sweep_queue[3].size() > 0) begin
      begin_cycle();
      end_cycle();
    end
    idle_cycles(4);
  endtask

  task automatic sweep_group(int group);
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 7; w++) begin
        sweep_queue[b].push_back(group_base(group) + w);
      end
    end
  endtask

  task automatic sweep_all();
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 512; w++) begin
        sweep_queue[b].push_back(w);
      end
    end
  endtask

  function automatic int fresh_group(int context_index);
    int group;
    bit taken;
    do begin
      group = $urandom_range(63);
      taken = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (c != context_index && context_group[c] == group) begin
          taken = 1'b1;
        end
      end
    end while (taken);
    return group;
  endfunction

  task automatic drive_write(int context_index, int entry);
    write_valid = 1'b1;
    write_context = 2'(context_index);
    write_entry = 5'(entry);
    write_group = 6'(context_group[context_index]);
    new_i = 16'($urandom);
    new_q = 16'($urandom);
    old_word = $urandom;
  endtask

  task automatic drive_read(int group, int entry);
    read_valid = 1'b1;
    read_entry = 5'(entry);
    read_group = 6'(group);
  endtask

  // drive random entry traffic on the groups of the four contexts
  task automatic traffic(int count);
    int c;
    repeat (count) begin
      begin_cycle();
      if ($urandom_range(99) < 45) begin
        drive_write($urandom_range(3), $urandom_range(27));
      end
      if ($urandom_range(99) < 60) begin
        if (write_valid && $urandom_range(3) == 0) begin
          drive_read(write_group, write_entry);
        end else if (last_write_cycle == cycle - 1 && $urandom_range(3) == 0) begin
          drive_read(last_write_word / 7, 4 * (last_write_word % 7) + last_write_bank);
        end else begin
          drive_read(context_group[$urandom_range(3)], $urandom_range(27));
        end
      end
      if ($urandom_range(99) < 2) begin
        c = $urandom_range(3);
        mask_clear = 1'b1;
        mask_clear_context = 2'(c);
        context_group[c] = 6'(fresh_group(c));
      end
      end_cycle();
    end
  endtask

  task automatic run_restore(int context_index);
    restores++;
    restored_entries += $countones(model_mask[context_index]);
    begin_cycle();
    restore_start = 1'b1;
    restore_context = 2'(context_index);
    restore_group = 6'(context_group[context_index]);
    end_cycle();
    idle_cycles(12);
    sweep_group(context_group[context_index]);
    wait_sweeps();
  endtask

  task automatic run_clear(bit all, int group);
    begin_cycle();
    clear_start = 1'b1;
    clear_all = all;
    clear_group = 6'(group);
    end_cycle();
    idle_cycles(all ? 450 : 9);
  endtask

  initial begin
    int action;
    for (int s = 0; s < 16; s++) begin
      expect_old_valid[s] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        expect_result_valid[s][b] = 1'b0;
      end
    end
    for (int c = 0; c < 4; c++) begin
      model_mask[c] = '0;
      context_group[c] = 6'(c == 3 ? 63 : c);
    end

    $display("tb_factor_store: reset");
    rst_n = 1'b0;
    result_background = 1'b0;
    idle_cycles(4);
    rst_n = 1'b1;
    idle_cycles(2);
    result_background = 1'b1;

    $display("tb_factor_store: clear of all groups");
    run_clear(1'b1, 0);
    sweep_all();
    wait_sweeps();

    $display("tb_factor_store: entry traffic, restores and group clears");
    for (int round = 0; round < 40; round++) begin
      traffic(150);
      idle_cycles(13);
      action = $urandom_range(9);
      if (action < 7) begin
        run_restore($urandom_range(3));
      end else if (action < 9) begin
        group_clears++;
        run_clear(1'b0, action == 7 ? context_group[$urandom_range(3)] : $urandom_range(63));
        sweep_group(clear_first / 7);
        wait_sweeps();
      end
      if (round % 10 == 9) begin
        $display("tb_factor_store: round %0d, cycle %0d, %0d errors", round + 1, cycle, errors);
      end
    end

    $display("tb_factor_store: restore with an empty mask");
    model_mask[1] = '0;
    begin_cycle();
    mask_clear = 1'b1;
    mask_clear_context = 2'd1;
    end_cycle();
    run_restore(1);

    $display("tb_factor_store: restore of every entry");
    idle_cycles(2);
    for (int e = 0; e < 28; e++) begin
      begin_cycle();
      drive_write(2, e);
      end_cycle();
    end
    idle_cycles(13);
    run_restore(2);

    $display("tb_factor_store: read back of every word");
    sweep_all();
    wait_sweeps();

    $display("tb_factor_store: clear of all groups again");
    run_clear(1'b1, 0);
    sweep_all();
    wait_sweeps();

    $display("tb_factor_store: %0d cycles, %0d old-value checks, %0d result checks, %0d grant checks (%0d refused)",
             cycle, old_checks, result_checks, grant_checks, grants_refused);
    $display("tb_factor_store: %0d restores of %0d entries, %0d group clears, read after write %0d same cycle, %0d next cycle",
             restores, restored_entries, group_clears, same_cycle_hits, next_cycle_hits);
    if (same_cycle_hits == 0 || next_cycle_hits == 0 || restored_entries == 0) begin
      fail("coverage of read after write or restore is missing");
    end
    if (errors == 0) begin
      $display("PASS tb_factor_store");
    end else begin
      $error("FAIL tb_factor_store: %0d errors", errors);
    end
    $finish;
  end

endmodule
