// Control outputs after reset

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 8.5;
  // Shortest reset allowed, in clk cycles
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // Control outputs are the ones that a neighbour acts on in every cycle: a handshake or a
  // status pulse. Data, address and scan outputs are only read while their valid is high.
`ifdef TRACKER
  localparam string LEVEL = "tracker";
  localparam int CONTROLS = 2;
  localparam string NAMES [CONTROLS] = '{"in_ready", "coef_valid"};
  wire in_ready;
  wire coef_valid;
  wire [11:0] coef_addr;
  wire [127:0] coef_data;
  wire [7:0] scan_out;
  wire [268:0] tone_out;
  wire [CONTROLS-1:0] controls = {coef_valid, in_ready};
  wire word_valid = coef_valid;
  wire [139:0] word = {coef_addr, coef_data};

  tracker dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(8'd0), .scan_out(scan_out),
    .in_valid(1'b0), .in_ready(in_ready), .in_last(1'b0), .in_data(128'd0),
    .coef_valid(coef_valid), .coef_addr(coef_addr), .coef_data(coef_data),
    .tone_in(269'd0), .tone_out(tone_out));
`else
  localparam string LEVEL = "lane";
  localparam int CONTROLS = 5;
  localparam string NAMES [CONTROLS] = '{"cmd_ready", "res_valid", "sts_ready", "sts_commit", "sts_reject"};
  wire cmd_ready;
  wire res_valid;
  wire [9:0] res_addr;
  wire [127:0] res_data;
  wire sts_ready;
  wire sts_commit;
  wire sts_reject;
  wire [3:0] scan_out;
  wire [268:0] tone_out;
  wire [CONTROLS-1:0] controls = {sts_reject, sts_commit, sts_ready, res_valid, cmd_ready};
  wire word_valid = res_valid;
  wire [137:0] word = {res_addr, res_data};

  // The result port accepts every beat, as the tracker's egress merge does when idle
  lane dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(4'd0), .scan_out(scan_out),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_last(1'b0), .cmd_data(128'd0),
    .res_valid(res_valid), .res_ready(1'b1), .res_addr(res_addr), .res_data(res_data),
    .cfg_initial_diagonal(24'h100000),
    .sts_ready(sts_ready), .sts_commit(sts_commit), .sts_reject(sts_reject),
    .tone_in(269'd0), .tone_out(tone_out));
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycles = 1000;
  int unknown [CONTROLS];
  int high [CONTROLS];
  int first_unknown [CONTROLS];
  int first_high [CONTROLS];
  int failures = 0;
  int words = 0;
  int unknown_words = 0;

  function automatic string control_list();
    string text = "";
    foreach (NAMES[index]) text = {text, index ? ", " : "", NAMES[index]};
    return text;
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("four_state: %s from X, reset for %0d cycles, then %0d cycles checked at %0.1f ns",
             LEVEL, RESET_CYCLES, cycles, PERIOD_NS);
    $display("four_state: control outputs %s", control_list());
    foreach (unknown[index]) begin
      unknown[index] = 0;
      high[index] = 0;
      first_unknown[index] = -1;
      first_high[index] = -1;
    end

    // Hold reset for exactly the minimum number of rising edges, then release it
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("four_state: reset released at %0t", $time);
    @(posedge clk);

    // Sample the control outputs in the middle of every cycle after the release
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
            $display("four_state: %s is %b in cycle %0d after the release (%0t)",
                     NAMES[index], controls[index], cycle, $time);
          end
          unknown[index]++;
        end else if (controls[index]) begin
          if (first_high[index] < 0) first_high[index] = cycle;
          high[index]++;
        end
      end
      if (word_valid === 1'b1) begin
        words++;
        if ($isunknown(word)) unknown_words++;
      end
      if (cycle % 200 == 0) $display("four_state: %0d of %0d cycles checked", cycle, cycles);
    end

    // Report every control output
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) begin
        $display("four_state: %s pass, known in all %0d cycles, high in %0d%s", NAMES[index], cycles, high[index],
                 first_high[index] < 0 ? "" : $sformatf(" (first in cycle %0d)", first_high[index]));
      end else begin
        failures++;
        $error("four_state: %s FAIL, unknown in %0d of %0d cycles, first in cycle %0d", NAMES[index],
               unknown[index], cycles, first_unknown[index]);
      end
    end

    // Report words with unknown bits while valid, which are data and not counted as failures
    $display("four_state: %0d valid output words, %0d with unknown address or data bits", words, unknown_words);

    if (failures == 0) $display("four_state: PASS %s, %0d control outputs", LEVEL, CONTROLS);
    else $error("four_state: FAIL %s, %0d of %0d control outputs unknown", LEVEL, failures, CONTROLS);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 1.0e6);
    $error("four_state: FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
