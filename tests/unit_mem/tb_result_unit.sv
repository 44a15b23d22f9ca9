// Result unit unit test

module tb_result_unit;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // connect the factor store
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
  logic               store_clear_start;
  logic               store_clear_busy;
  logic               restore_busy;
  logic [3:0]         result_request;
  logic [35:0]        result_address;
  logic [3:0]         result_grant;
  logic [3:0]         result_valid;
  logic [127:0]       result_data;

  // connect the result unit
  logic         commit_valid;
  logic [5:0]   commit_group;
  logic [127:0] commit_gains;
  logic         busy;
  logic         event_valid;
  logic [5:0]   event_group;
  logic [2:0]   event_column;
  logic         event_ready;
  logic         cleared_valid;
  logic         cleared_all;
  logic [5:0]   cleared_group;
  logic [15:0]  cleared_gain;
  logic         cleared_busy;
  logic         res_valid;
  logic         res_ready;
  logic [9:0]   res_addr;
  logic [127:0] res_data;

  factor_store u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_valid         (read_valid),
    .read_entry         (read_entry),
    .read_group         (read_group),
    .old_i              (old_i),
    .old_q              (old_q),
    .write_valid        (write_valid),
    .write_context      (write_context),
    .write_entry        (write_entry),
    .write_group        (write_group),
    .new_i              (new_i),
    .new_q              (new_q),
    .old_word           (old_word),
    .mask_clear         (1'b0),
    .mask_clear_context (2'd0),
    .restore_start      (1'b0),
    .restore_context    (2'd0),
    .restore_group      (6'd0),
    .restore_busy       (restore_busy),
    .clear_start        (store_clear_start),
    .clear_all          (1'b1),
    .clear_group        (6'd0),
    .clear_busy         (store_clear_busy),
    .result_request     (result_request),
    .result_address     (result_address),
    .result_grant       (result_grant),
    .result_valid       (result_valid),
    .result_data        (result_data)
  );

  result_unit u_result (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit_valid   (commit_valid),
    .commit_group   (commit_group),
    .commit_gains   (commit_gains),
    .busy           (busy),
    .event_valid    (event_valid),
    .event_group    (event_group),
    .event_column   (event_column),
    .event_ready    (event_ready),
    .cleared_valid  (cleared_valid),
    .cleared_all    (cleared_all),
    .cleared_group  (cleared_group),
    .cleared_gain   (cleared_gain),
    .cleared_busy   (cleared_busy),
    .result_request (result_request),
    .result_address (result_address),
    .result_grant   (result_grant),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_addr       (res_addr),
    .res_data       (res_data)
  );

  // mirror the entry words of the banks
  logic [31:0] model [4][448];

  // track the expected beats
  bit           group_pending = 1'b0;
  int           group_index;
  logic [127:0] group_words [8];
  int           group_committed;
  int           group_next = 0;
  bit           busy_model = 1'b0;
  int           event_queue [$];
  int           cleared_queue [$];
  logic [15:0]  cleared_gain_model;
  int           cleared_next = 0;
  bit           inside_cleared = 1'b0;
  bit           cleared_busy_model = 1'b0;

  // list the entry of each slot modulo 36, -1 for a pivot
  int slot_entry [36] = '{-1, 9, 22, 24, -1, 20, 13, 14, -1, 15, 0, 23, -1, 5, 2, 17, -1, 1,
                          25, 4, 11, 6, 18, 26, -1, 19, 7, 10, -1, 12, 21, 3, -1, 16, 27, 8};

  // set the traffic
  bit  slot_traffic = 1'b0;
  int  read_percent = 0;
  int  write_percent = 0;
  int  ready_percent = 100;
  int  event_percent = 0;

  int cycle = 0;
  int errors = 0;
  int beats = 0;
  int group_beats = 0;
  int event_beats = 0;
  int cleared_beats = 0;
  int groups_sent = 0;
  int latency_max = 0;
  int latency_sum = 0;
  int latency_count = 0;
  bit held_valid = 1'b0;
  bit event_taken = 1'b0;
  logic [9:0]   held_addr;
  logic [127:0] held_data;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic begin_cycle();
    int group;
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
    store_clear_start = 1'b0;
    commit_valid = 1'b0;
    commit_group = '0;
    commit_gains = '0;
    cleared_valid = 1'b0;
    cleared_all = 1'b0;
    cleared_group = '0;
    cleared_gain = '0;
    res_ready = ($urandom_range(99) < ready_percent);

    // compete for port A, keeping writes away from the group in read-out
    if (slot_traffic) begin
      if (slot_entry[cycle % 36] >= 0) begin
        read_valid = 1'b1;
        read_entry = 5'(slot_entry[cycle % 36]);
        read_group = 6'($urandom_range(63));
      end
    end else if ($urandom_range(99) < read_percent) begin
      read_valid = 1'b1;
      read_entry = 5'($urandom_range(27));
      read_group = 6'($urandom_range(63));
    end
    if ($urandom_range(99) < write_percent) begin
      do begin
        group = $urandom_range(63);
      end while (busy_model && group == group_index);
      drive_write(group, $urandom_range(27));
    end

    // hold events until accepted
    if (event_taken) begin
      event_valid = 1'b0;
      event_taken = 1'b0;
    end
    if (!event_valid && $urandom_range(99) < event_percent) begin
      event_valid = 1'b1;
      event_group = 6'($urandom_range(63));
      event_column = 3'($urandom_range(7));
    end
  endtask

  task automatic drive_write(int group, int entry);
    write_valid = 1'b1;
    write_context = 2'($urandom_range(3));
    write_entry = 5'(entry);
    write_group = 6'(group);
    new_i = 16'($urandom);
    new_q = 16'($urandom);
    old_word = $urandom;
  endtask

  task automatic end_cycle();
    int word;
    int latency;

    #1;

    // check the busy flags
    if (busy !== busy_model) begin
      fail($sformatf("busy %b, expected %b", busy, busy_model));
    end
    if (cleared_busy !== cleared_busy_model) begin
      fail($sformatf("cleared_busy %b, expected %b", cleared_busy, cleared_busy_model));
    end

    // check that a held beat stays
    if (held_valid && (!res_valid || res_addr !== held_addr || res_data !== held_data)) begin
      fail("beat changed while it was held");
    end
    held_valid = res_valid && !res_ready;
    held_addr = res_addr;
    held_data = res_data;

    // match an accepted beat to the expected stream
    if (res_valid && res_ready) begin
      beats++;
      if (group_next != 0) begin
        check_group_beat();
      end else if (inside_cleared) begin
        check_cleared_beat();
      end else if (res_addr[9]) begin
        if (event_queue.size() == 0) begin
          fail($sformatf("event beat %h that was never raised", res_addr));
        end else if (res_addr !== 10'(event_queue[0]) || res_data !== 128'd0) begin
          fail($sformatf("event beat %h, expected %h", res_addr, 10'(event_queue[0])));
        end
        if (event_queue.size() > 0) begin
          void'(event_queue.pop_front());
        end
        event_beats++;
      end else if (group_pending) begin
        check_group_beat();
      end else if (cleared_queue.size() > 0) begin
        inside_cleared = 1'b1;
        check_cleared_beat();
      end else begin
        fail($sformatf("beat %h with nothing pending", res_addr));
      end
    end

    // take the inputs of this cycle
    if (event_valid && event_ready) begin
      event_queue.push_back({1'b1, event_group, event_column});
    end
    if (commit_valid) begin
      group_pending = 1'b1;
      busy_model = 1'b1;
      group_index = commit_group;
      group_committed = cycle;
      group_next = 0;
      for (int w = 0; w < 7; w++) begin
        for (int b = 0; b < 4; b++) begin
          group_words[w][32 * b +: 32] = model[b][7 * commit_group + w];
        end
      end
      group_words[7] = commit_gains;
    end
    if (cleared_valid) begin
      cleared_busy_model = 1'b1;
      cleared_gain_model = cleared_gain;
      for (int k = 0; k < 64; k++) begin
        if (cleared_all || k == cleared_group) begin
          cleared_queue.push_back(k);
        end
      end
    end
    if (write_valid) begin
      model[write_entry % 4][7 * write_group + write_entry / 4] = {new_q, new_i};
    end

    event_taken = event_valid && event_ready;
  endtask

  task automatic check_group_beat();
    int latency;
    if (res_addr !== {1'b0, 6'(group_index), 3'(group_next)} || res_data !== group_words[group_next]) begin
      fail($sformatf("group beat %h %h, expected %h %h", res_addr, res_data,
                     {1'b0, 6'(group_index), 3'(group_next)}, group_words[group_next]));
    end
    group_beats++;
    if (group_next == 7) begin
      latency = cycle - group_committed;
      latency_max = (latency > latency_max) ? latency : latency_max;
      latency_sum += latency;
      latency_count++;
      groups_sent++;
      group_next = 0;
      group_pending = 1'b0;
      busy_model = 1'b0;
    end else begin
      group_next++;
    end
  endtask

  task automatic check_cleared_beat();
    logic [127:0] expected;
    expected = (cleared_next == 7) ? {8{cleared_gain_model}} : 128'd0;
    if (res_addr !== {1'b0, 6'(cleared_queue[0]), 3'(cleared_next)} || res_data !== expected) begin
      fail($sformatf("cleared beat %h, expected %h", res_addr, {1'b0, 6'(cleared_queue[0]), 3'(cleared_next)}));
    end
    cleared_beats++;
    if (cleared_next == 7) begin
      cleared_next = 0;
      inside_cleared = 1'b0;
      void'(cleared_queue.pop_front());
      if (cleared_queue.size() == 0) begin
        cleared_busy_model = 1'b0;
      end
    end else begin
      cleared_next++;
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      begin_cycle();
      end_cycle();
    end
  endtask

  task automatic commit(int group);
    begin_cycle();
    commit_valid = 1'b1;
    commit_group = 6'(group);
    if (write_valid && write_group == commit_group) begin
      write_valid = 1'b0;
    end
    for (int w = 0; w < 4; w++) begin
      commit_gains[32 * w +: 32] = $urandom;
    end
    end_cycle();
  endtask

  task automatic clear_groups(bit all, int group);
    begin_cycle();
    cleared_valid = 1'b1;
    cleared_all = all;
    cleared_group = 6'(group);
    cleared_gain = 16'($urandom);
    end_cycle();
  endtask

  task automatic reset_latency();
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
  endtask

  // commit every 36 cycles, as the lane does
  task automatic paced_commits(int count, string name, int limit);
    reset_latency();
    for (int n = 0; n < count; n++) begin
      commit($urandom_range(63));
      idle_cycles(35);
    end
    $display("tb_result_unit: %s: %0d groups, commit to last beat %0d cycles at most, %0d.%0d on average",
             name, latency_count, latency_max, latency_sum / latency_count, (10 * latency_sum / latency_count) % 10);
    if (latency_count != count || latency_max > limit) begin
      fail($sformatf("%s: a group took more than %0d cycles", name, limit));
    end
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while ((busy_model || cleared_busy_model || event_queue.size() > 0 || event_valid || res_valid) && limit < 20000) begin
      begin_cycle();
      end_cycle();
      limit++;
    end
    if (limit == 20000) begin
      fail("result unit never became idle");
    end
  endtask

  initial begin
    int start;
    int gap;

    event_valid = 1'b0;
    event_group = '0;
    event_column = '0;

    $display("tb_result_unit: reset");
    rst_n = 1'b0;
    idle_cycles(4);
    rst_n = 1'b1;
    idle_cycles(2);

    $display("tb_result_unit: factor banks cleared and filled");
    begin_cycle();
    store_clear_start = 1'b1;
    end_cycle();
    idle_cycles(450);
    for (int k = 0; k < 64; k++) begin
      for (int e = 0; e < 28; e++) begin
        begin_cycle();
        drive_write(k, e);
        end_cycle();
      end
    end
    idle_cycles(4);

    $display("tb_result_unit: res_ready high, banks free");
    paced_commits(20, "ready, banks free", 20);

    $display("tb_result_unit: res_ready high, entry reads of the slot table");
    slot_traffic = 1'b1;
    write_percent = 40;
    while (cycle % 36 != 34) begin
      begin_cycle();
      end_cycle();
    end
    paced_commits(40, "ready, slot table reads", 20);
    slot_traffic = 1'b0;

    $display("tb_result_unit: res_ready high, entry reads at random in 28 of 36 cycles");
    read_percent = 78;
    paced_commits(40, "ready, random entry reads", 30);

    $display("tb_result_unit: random res_ready, events, commits and cleared groups");
    ready_percent = 60;
    event_percent = 4;
    for (int n = 0; n < 150; n++) begin
      gap = $urandom_range(12);
      idle_cycles(gap);
      while (busy_model || cleared_busy_model) begin
        begin_cycle();
        end_cycle();
      end
      if ($urandom_range(9) == 0) begin
        clear_groups(1'b0, $urandom_range(63));
      end else begin
        commit($urandom_range(63));
      end
    end
    event_percent = 0;
    wait_idle();
    $display("tb_result_unit: %0d beats so far (%0d group, %0d event, %0d cleared), %0d errors",
             beats, group_beats, event_beats, cleared_beats, errors);

    $display("tb_result_unit: all groups cleared with res_ready high and events");
    ready_percent = 100;
    event_percent = 1;
    start = cleared_beats;
    clear_groups(1'b1, 0);
    gap = cycle;
    while (cleared_busy_model) begin
      begin_cycle();
      end_cycle();
    end
    $display("tb_result_unit: %0d cleared beats in %0d cycles", cleared_beats - start, cycle - gap);
    if (cleared_beats - start != 512 || cycle - gap > 512 + 24) begin
      fail("cleared beats do not leave at one a cycle");
    end
    event_percent = 0;
    wait_idle();

    $display("tb_result_unit: all groups cleared with random res_ready");
    ready_percent = 50;
    event_percent = 2;
    clear_groups(1'b1, 0);
    while (cleared_busy_model) begin
      begin_cycle();
      end_cycle();
    end
    event_percent = 0;
    wait_idle();
    read_percent = 0;
    write_percent = 0;
    idle_cycles(10);

    $display("tb_result_unit: %0d cycles, %0d beats (%0d group, %0d event, %0d cleared), %0d groups",
             cycle, beats, group_beats, event_beats, cleared_beats, groups_sent);
    if (event_beats == 0 || cleared_beats < 1024) begin
      fail("events or cleared beats missing");
    end
    if (errors == 0) begin
      $display("PASS tb_result_unit");
    end else begin
      $error("FAIL tb_result_unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
