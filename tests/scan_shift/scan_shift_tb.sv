// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TRACKER
  localparam int CHAINS = 8;
  localparam string LEVEL = "tracker";
`else
  localparam int CHAINS = 4;
  localparam string LEVEL = "lane";
`endif
  localparam real PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 4;
  // Bits compared past the longest chain
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TRACKER
  wire in_ready;
  wire coef_valid;
  wire [11:0] coef_addr;
  wire [127:0] coef_data;
  wire [268:0] tone_out;

  tracker dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out),
    .in_valid(1'b0), .in_ready(in_ready), .in_last(1'b0), .in_data(128'd0),
    .coef_valid(coef_valid), .coef_addr(coef_addr), .coef_data(coef_data),
    .tone_in(269'd0), .tone_out(tone_out));
`else
  wire cmd_ready;
  wire res_valid;
  wire [9:0] res_addr;
  wire [127:0] res_data;
  wire sts_ready;
  wire sts_commit;
  wire sts_reject;
  wire [268:0] tone_out;

  lane dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_last(1'b0), .cmd_data(128'd0),
    .res_valid(res_valid), .res_ready(1'b1), .res_addr(res_addr), .res_data(res_data),
    .cfg_initial_diagonal(24'h100000),
    .sts_ready(sts_ready), .sts_commit(sts_commit), .sts_reject(sts_reject),
    .tone_in(269'd0), .tone_out(tone_out));
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  logic [30:0] lfsr [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];
  int failures = 0;

  // Advance one chain's pattern, a 31-bit PRBS with its own seed
  function automatic logic next_bit(int chain);
    logic bit_out;
    bit_out = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], bit_out};
    return bit_out;
  endfunction

  // Find the delay at which the output repeats the input over the whole window
  function automatic int measured_length(int chain, int cycles, int least);
    for (int delay = 1; delay <= cycles - least; delay++) begin
      bit match;
      match = 1'b1;
      for (int t = delay; t < cycles && match; t++) begin
        if (seen[chain][t] !== (sent[chain][t - delay] ^ inverted[chain])) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;

    // Read the chain lengths that the netlist gives
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan_shift: no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      inverted[chain] = $value$plusargs($sformatf("inverted%0d=%%d", chain), flag) && flag != 0;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 31'h2545f491 ^ (31'(chain + 1) * 31'h0badcafe);
    end
    cycles = longest + EXTRA;
    $display("scan_shift: %s, %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns",
             LEVEL, CHAINS, longest, cycles, PERIOD_NS);

    // Reset with the synchronisers bypassed
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);
    $display("scan_shift: reset released, shift enabled at %0t", $time);

    // Shift the patterns in and record what comes out
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        seen[chain].push_back(scan_out[chain]);
        value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      if ((t + 1) % 1000 == 0) $display("scan_shift: %0d of %0d cycles shifted", t + 1, cycles);
    end
    $display("scan_shift: %0d cycles shifted at %0t", cycles, $time);

    // Compare each output with its input, delayed by the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found, unknown, mismatches, rises, falls, first;
      unknown = 0;
      mismatches = 0;
      rises = 0;
      falls = 0;
      first = -1;
      for (int t = 0; t < length[chain]; t++) if ($isunknown(seen[chain][t])) unknown++;
      for (int t = length[chain]; t < cycles; t++) begin
        if (seen[chain][t] !== (sent[chain][t - length[chain]] ^ inverted[chain])) begin
          mismatches++;
          if (first < 0) first = t;
        end
        if (t > length[chain]) begin
          if (sent[chain][t - length[chain] - 1] === 1'b0 && sent[chain][t - length[chain]] === 1'b1) rises++;
          if (sent[chain][t - length[chain] - 1] === 1'b1 && sent[chain][t - length[chain]] === 1'b0) falls++;
        end
      end
      found = measured_length(chain, cycles, EXTRA / 2);
      if (mismatches == 0 && found == length[chain] && rises > 0 && falls > 0) begin
        $display("scan_shift: chain %0d pass, %0d flops in the netlist, measured %0d, %0d bits compared (%0d rises, %0d falls), %0d unknown before the pattern",
                 chain, length[chain], found, cycles - length[chain], rises, falls, unknown);
      end else begin
        failures++;
        $error("scan_shift: chain %0d FAIL, %0d flops in the netlist, measured %0s, %0d of %0d bits differ (first at cycle %0d: out %b, in %b)",
               chain, length[chain], found < 0 ? "no repeat" : $sformatf("%0d", found), mismatches,
               cycles - length[chain], first, first < 0 ? 1'bx : seen[chain][first],
               first < 0 ? 1'bx : sent[chain][first - length[chain]]);
      end
    end

    if (failures == 0) $display("scan_shift: PASS %s, %0d chains", LEVEL, CHAINS);
    else $error("scan_shift: FAIL %s, %0d of %0d chains", LEVEL, failures, CHAINS);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 1.0e6);
    $error("scan_shift: FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
