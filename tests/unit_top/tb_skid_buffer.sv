// Skid buffer testbench

module tb_skid_buffer;

  localparam int WIDTH = 16;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             enable = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  int               errors = 0;
  int               pushed = 0;
  int               popped = 0;
  int               valid_percent = 50;
  int               ready_percent = 50;
  logic [WIDTH-1:0] expected [$];
  logic             enable_seen = 1'b0;

  always #5 clk = !clk;

  skid_buffer #(
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  // Score every transfer at the clock edge
  always @(posedge clk) begin
    if (!rst_n) begin
      if (in_ready) begin
        $display("ERROR: in_ready high in reset");
        errors++;
      end
    end else begin
      if (in_ready && !enable_seen) begin
        $display("ERROR: in_ready high one cycle after enable was low");
        errors++;
      end
      if (enable_seen && in_ready != (pushed - popped < 2)) begin
        $display("ERROR: in_ready %0b with %0d entries held", in_ready, pushed - popped);
        errors++;
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR: beat %h out of an empty buffer", out_data);
          errors++;
        end else begin
          if (out_data != expected[0]) begin
            $display("ERROR: beat %h out, %h expected", out_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        popped++;
      end
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
        pushed++;
      end
    end
    enable_seen <= enable && rst_n;
  end

  // Drive the source and the sink
  always @(posedge clk) begin
    logic taken;
    taken = in_valid && in_ready;
    #1;
    if (!in_valid || taken) begin
      in_valid = $urandom_range(99) < valid_percent;
      in_data = WIDTH'($urandom);
    end
    out_ready = $urandom_range(99) < ready_percent;
  end

  task automatic run_phase(input string name, input int valid_p, input int ready_p, input int cycles);
    int popped_before;
    popped_before = popped;
    valid_percent = valid_p;
    ready_percent = ready_p;
    repeat (cycles) @(posedge clk);
    $display("phase %s valid %3d%% ready %3d%%: %0d beats out", name, valid_p, ready_p, popped - popped_before);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;

    run_phase("random", 50, 50, 2000);
    run_phase("source slow", 20, 90, 1000);
    run_phase("sink slow", 90, 20, 1000);
    run_phase("stalled", 100, 0, 50);

    // Check full throughput with both sides always willing
    begin
      int popped_before;
      run_phase("streaming", 100, 100, 20);
      popped_before = popped;
      repeat (200) @(posedge clk);
      if (popped - popped_before != 200) begin
        $display("ERROR: %0d beats in 200 cycles of streaming", popped - popped_before);
        errors++;
      end else begin
        $display("phase streaming: 200 beats in 200 cycles");
      end
    end

    // Check that enable low holds off the source
    begin
      int pushed_before;
      @(posedge clk);
      #1;
      enable = 1'b0;
      @(posedge clk);
      #1;
      pushed_before = pushed;
      repeat (50) @(posedge clk);
      #1;
      if (pushed != pushed_before) begin
        $display("ERROR: %0d beats taken while enable was low", pushed - pushed_before);
        errors++;
      end
      enable = 1'b1;
      run_phase("enabled", 50, 50, 500);
    end

    // Drain and check that nothing was lost
    valid_percent = 0;
    ready_percent = 100;
    repeat (10) @(posedge clk);
    if (in_valid) begin
      @(posedge clk iff (in_valid && in_ready));
      repeat (5) @(posedge clk);
    end
    if (expected.size() != 0 || pushed != popped) begin
      $display("ERROR: %0d beats in, %0d out, %0d left", pushed, popped, expected.size());
      errors++;
    end

    // Check the reset
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);

    $display("tb_skid_buffer: %0d beats through, %0d errors", popped, errors);
    if (errors != 0) begin
      $fatal(1, "tb_skid_buffer FAIL");
    end
    $display("tb_skid_buffer PASS");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "tb_skid_buffer FAIL: time-out");
  end

endmodule
