// Tracker reference model

`timescale 1ns / 1ps

package tracker_ref_pkg;

  localparam int GROUPS  = 256;
  localparam int LINES   = 8;
  localparam int ENTRIES = 28;

  localparam logic [31:0] ID_VALUE      = 32'h4A4E_0002;
  localparam logic [23:0] DIAGONAL_ONE  = 24'h10_0000;

  localparam logic [7:0] TYPE_CORRECTION = 8'h01;
  localparam logic [7:0] TYPE_INITIALIZE = 8'h02;
  localparam logic [7:0] TYPE_WRITE      = 8'h03;
  localparam logic [7:0] TYPE_READ       = 8'h04;

  localparam logic [7:0] REG_ID               = 8'h00;
  localparam logic [7:0] REG_CONTROL          = 8'h01;
  localparam logic [7:0] REG_INITIAL_DIAGONAL = 8'h02;
  localparam logic [7:0] REG_STATUS           = 8'h03;
  localparam logic [7:0] REG_COMMIT_COUNT     = 8'h04;
  localparam logic [7:0] REG_REJECT_COUNT     = 8'h05;
  localparam logic [7:0] REG_MALFORMED_COUNT  = 8'h06;

  // One entry is {Q, I}, a complex value of the factor or of x
  typedef logic [31:0] complex_t;

  typedef struct {
    complex_t    l [ENTRIES];
    logic [23:0] d [LINES];
  } factor_t;

  // Random source, identical in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random32());
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  // Arithmetic in a class, so that Verilator compiles it once instead of inlining it at every call
  class reference;

    // Entry numbering
    static function int entry_index(int i, int j);
      return 7 * j - (j * (j - 1)) / 2 + (i - j - 1);
    endfunction

    static function longint saturate(longint value, int bits);
      longint high = (longint'(1) <<< (bits - 1)) - 1;
      longint low  = -(longint'(1) <<< (bits - 1));
      if (value > high) return high;
      if (value < low) return low;
      return value;
    endfunction

    static function int leading_zeros24(longint value);
      for (int bit_index = 23; bit_index >= 0; bit_index--)
        if (value[bit_index]) return 23 - bit_index;
      return 24;
    endfunction

    static function longint isqrt(longint value);
      longint root = 0;
      for (int bit_index = 16; bit_index >= 0; bit_index--) begin
        longint trial = root | (longint'(1) <<< bit_index);
        if (trial * trial <= value) root = trial;
      end
      return root;
    endfunction

    static function longint real_part(complex_t value);
      return longint'($signed(value[15:0]));
    endfunction

    static function longint imag_part(complex_t value);
      return longint'($signed(value[31:16]));
    endfunction

    static function complex_t make_complex(longint re, longint im);
      complex_t value;
      value[15:0]  = re[15:0];
      value[31:16] = im[15:0];
      return value;
    endfunction

    // Gain of a diagonal, also used for a clear
    static function logic [15:0] gain_of(longint diagonal, longint quotient, int zeros);
      if (diagonal <= (1 << 16)) return 16'hFFFF;
      return 16'(isqrt(quotient <<< (zeros + 1)));
    endfunction

    // Radicand of the root, q * 2^(z + 1), for a diagonal above 2^16
    static function longint gain_radicand(logic [23:0] diagonal);
      int     zeros = leading_zeros24(longint'(diagonal));
      longint quotient = (longint'(1) <<< 47) / (longint'(diagonal) <<< zeros);
      return quotient <<< (zeros + 1);
    endfunction

    static function logic [15:0] gain_of_diagonal(logic [23:0] diagonal);
      int     zeros;
      longint quotient;
      if (diagonal <= 24'h01_0000) return 16'hFFFF;
      zeros    = leading_zeros24(longint'(diagonal));
      quotient = (longint'(1) <<< 47) / (longint'(diagonal) <<< zeros);
      return gain_of(longint'(diagonal), quotient, zeros);
    endfunction

    // Initial factor of a cleared group
    static function factor_t cleared_factor(logic [23:0] diagonal);
      factor_t factor;
      foreach (factor.l[e]) factor.l[e] = '0;
      foreach (factor.d[j]) factor.d[j] = diagonal;
      return factor;
    endfunction

    // Rank-one correction; returns -1 on commit or the rejected column
    static function int correct(inout factor_t factor, input complex_t x_packet [LINES],
                                   input bit downdate, output logic [15:0] gains [LINES]);
      factor_t next = factor;
      longint  xr [LINES];
      longint  xi [LINES];
      longint  alpha;

      for (int i = 0; i < LINES; i++) begin
        xr[i] = real_part(x_packet[i]) <<< 2;
        xi[i] = imag_part(x_packet[i]) <<< 2;
        gains[i] = '0;
      end
      alpha = downdate ? -(longint'(1) <<< 22) : (longint'(1) <<< 22);

      for (int j = 0; j < LINES; j++) begin
        longint pr = xr[j];
        longint pi = xi[j];
        longint d  = longint'(factor.d[j]);
        longint magnitude, product, sum, diagonal, quotient, w, beta_r, beta_i;
        int     zeros;

        // Pivot
        magnitude = (pr * pr + pi * pi) >>> 12;
        product   = (alpha * magnitude) >>> 22;
        sum       = d + product;
        if (sum <= 0) return j;
        diagonal  = (sum > 64'hFF_FFFF) ? 64'hFF_FFFF : sum;
        zeros     = leading_zeros24(diagonal);
        quotient  = (longint'(1) <<< 47) / (diagonal <<< zeros);
        // Shift right by 29 - z instead of left by z, which overflows 64 bits for diagonals below 2^8
        w         = saturate((alpha * quotient) >>> (29 - zeros), 28);
        beta_r    = saturate((w * pr) >>> 20, 20);
        beta_i    = saturate((-(w * pi)) >>> 20, 20);
        alpha     = saturate((w * d) >>> 18, 28);
        gains[j]  = gain_of(diagonal, quotient, zeros);
        next.d[j] = diagonal[23:0];

        // Entries below the pivot
        for (int i = j + 1; i < LINES; i++) begin
          int     e  = entry_index(i, j);
          longint lr = real_part(factor.l[e]);
          longint li = imag_part(factor.l[e]);
          longint ur, ui, vr, vi, new_r, new_i;
          ur    = pr * lr - pi * li;
          ui    = pr * li + pi * lr;
          xr[i] = saturate(xr[i] - ((ur + (1 << 13)) >>> 14), 20);
          xi[i] = saturate(xi[i] - ((ui + (1 << 13)) >>> 14), 20);
          vr    = beta_r * xr[i] - beta_i * xi[i];
          vi    = beta_r * xi[i] + beta_i * xr[i];
          new_r = saturate(lr + ((vr + (1 << 17)) >>> 18), 16);
          new_i = saturate(li + ((vi + (1 << 17)) >>> 18), 16);
          next.l[e] = make_complex(new_r, new_i);
        end
      end

      factor = next;
      return -1;
    endfunction

    // Result words of a group
    static function logic [127:0] coefficient_word(factor_t factor, logic [15:0] gains [LINES],
                                                      int word);
      logic [127:0] data = '0;
      if (word == 7) begin
        for (int n = 0; n < LINES; n++) data[16 * n +: 16] = gains[n];
      end else begin
        for (int m = 0; m < 4; m++) data[32 * m +: 32] = factor.l[4 * word + m];
      end
      return data;
    endfunction

  endclass

  // Random x, scaled down by a shift
  function automatic void random_x(output complex_t x [LINES], input int shift);
    for (int i = 0; i < LINES; i++) begin
      logic signed [15:0] re = 16'(random32());
      logic signed [15:0] im = 16'(random32());
      x[i] = {im >>> shift, re >>> shift};
    end
  endfunction

  // Random x with a scale of its own on each line, from full scale down to one LSB
  function automatic void spread_x(output complex_t x [LINES]);
    for (int i = 0; i < LINES; i++) begin
      int                 shift = random_below(15);
      logic signed [15:0] re = 16'(random32());
      logic signed [15:0] im = 16'(random32());
      x[i] = {im >>> shift, re >>> shift};
    end
  endfunction

  // Expected egress and the tracker's registers
  localparam int TAGS      = 64;
  localparam int TAG_NONE  = 0;
  localparam int TAG_CLEAR = 1;

  typedef struct {
    logic [127:0] data;
    int           tag;
  } expected_t;

  class tracker_model;
    expected_t   expected [4096][$];
    int          outstanding;
    int          clear_pending;
    int          clear_lane_pending [4];
    int          tag_pending [TAGS];
    longint      tag_last_cycle [TAGS];
    int          next_word [GROUPS];
    int          current_tag;

    factor_t     factor [GROUPS];
    bit          needs_readback [GROUPS];
    logic        control_enable;
    logic [23:0] initial_diagonal;
    logic [31:0] commit_count;
    logic [31:0] reject_count;
    logic [31:0] malformed_count;

    int          commits;
    int          rejects;
    int          malformed;

    function new();
      current_tag = TAG_NONE;
      commits     = 0;
      rejects     = 0;
      malformed   = 0;
      foreach (tag_last_cycle[t]) tag_last_cycle[t] = 0;
      reset();
    endfunction

    // Reset drops every word in flight
    function void reset();
      foreach (expected[a]) expected[a].delete();
      outstanding   = 0;
      clear_pending = 0;
      foreach (clear_lane_pending[n]) clear_lane_pending[n] = 0;
      foreach (tag_pending[t]) tag_pending[t] = 0;
      foreach (next_word[g]) next_word[g] = 0;
      control_enable   = 1'b1;
      initial_diagonal = DIAGONAL_ONE;
      commit_count     = '0;
      reject_count     = '0;
      malformed_count  = '0;
      foreach (factor[g]) begin
        factor[g] = reference::cleared_factor(DIAGONAL_ONE);
        needs_readback[g] = 1'b0;
      end
    endfunction

    function void clear_after_reset();
      for (int g = 0; g < GROUPS; g++) expect_cleared(g, DIAGONAL_ONE, TAG_CLEAR);
    endfunction

    function void expect_word(int address, logic [127:0] data, int tag = -1);
      expected_t entry;
      entry.data = data;
      entry.tag  = (tag < 0) ? current_tag : tag;
      expected[address].push_back(entry);
      outstanding++;
      tag_pending[entry.tag]++;
      if (entry.tag == TAG_CLEAR) begin
        clear_pending++;
        clear_lane_pending[address[4:3]]++;
      end
    endfunction

    function void expect_group(int group, logic [15:0] gains [LINES], int tag = -1);
      for (int word = 0; word < 8; word++)
        expect_word({group[7:0], word[2:0]}, reference::coefficient_word(factor[group], gains, word),
                    tag);
    endfunction

    function void expect_cleared(int group, logic [23:0] diagonal, int tag = -1);
      logic [15:0] gains [LINES];
      factor[group] = reference::cleared_factor(diagonal);
      needs_readback[group] = 1'b0;
      foreach (gains[n]) gains[n] = reference::gain_of_diagonal(diagonal);
      expect_group(group, gains, tag);
    endfunction

    // Packets as the parser and the lanes take them
    function void correction(int group, complex_t x [LINES], bit downdate);
      logic [15:0] gains [LINES];
      int column = reference::correct(factor[group], x, downdate, gains);
      if (column < 0) begin
        commit_count++;
        commits++;
        needs_readback[group] = 1'b0;
        expect_group(group, gains);
      end else begin
        reject_count++;
        rejects++;
        needs_readback[group] = 1'b1;
        if (control_enable) expect_word(12'hC00 + group, 128'(column));
      end
    endfunction

    function void initialize(int group, bit all_groups);
      if (all_groups)
        for (int g = 0; g < GROUPS; g++) expect_cleared(g, initial_diagonal);
      else
        expect_cleared(group, initial_diagonal);
    endfunction

    function logic [31:0] register_value(logic [7:0] address);
      case (address)
        REG_ID:               return ID_VALUE;
        REG_CONTROL:          return {31'b0, control_enable};
        REG_INITIAL_DIAGONAL: return {8'b0, initial_diagonal};
        REG_STATUS:           return 32'h0000_000F;
        REG_COMMIT_COUNT:     return commit_count;
        REG_REJECT_COUNT:     return reject_count;
        REG_MALFORMED_COUNT:  return malformed_count;
        default:              return '0;
      endcase
    endfunction

    // A write restarts a counter at the events of its own cycle. The model counts an event when
    // its packet is sent, which is never the write's packet, so the counter restarts at 0 here, and
    // the registers test judges the writes that meet their events.
    function void write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_CONTROL:          control_enable = data[0];
        REG_INITIAL_DIAGONAL: initial_diagonal = data[23:0];
        REG_COMMIT_COUNT:     commit_count = '0;
        REG_REJECT_COUNT:     reject_count = '0;
        REG_MALFORMED_COUNT:  malformed_count = '0;
        default: ;
      endcase
    endfunction

    function void packet(logic [127:0] beats [$]);
      logic [127:0] header = beats[0];
      int           count = beats.size();
      complex_t     x [LINES];
      bit           wellformed;

      case (header[127:120])
        TYPE_CORRECTION: wellformed = (count == 3);
        TYPE_INITIALIZE, TYPE_WRITE, TYPE_READ: wellformed = (count == 1);
        default: wellformed = 1'b0;
      endcase

      if (!wellformed) begin
        malformed_count++;
        malformed++;
        return;
      end

      case (header[127:120])
        TYPE_CORRECTION: begin
          for (int m = 0; m < 4; m++) begin
            x[m]     = beats[1][32 * m +: 32];
            x[m + 4] = beats[2][32 * m +: 32];
          end
          correction(int'(header[7:0]), x, header[8]);
        end
        TYPE_INITIALIZE: initialize(int'(header[7:0]), header[9]);
        TYPE_WRITE:      write(header[23:16], header[63:32]);
        TYPE_READ:       expect_word(12'h800 + header[23:16], {96'b0, register_value(header[23:16])});
        default: ;
      endcase
    endfunction

    // Match one egress word; returns what is wrong with it, or nothing
    function string check_word(logic [11:0] address, logic [127:0] data, longint cycle);
      expected_t entry;
      string     problem = "";
      int        group = int'(address[10:3]);
      if (expected[address].size() == 0)
        return $sformatf("unexpected word at %03h: %032h", address, data);
      entry = expected[address].pop_front();
      outstanding--;
      tag_pending[entry.tag]--;
      tag_last_cycle[entry.tag] = cycle;
      if (entry.tag == TAG_CLEAR) begin
        clear_pending--;
        clear_lane_pending[address[4:3]]--;
      end
      if (data !== entry.data)
        problem = $sformatf("word at %03h: got %032h, expected %032h", address, data, entry.data);
      if (address < 12'h800) begin
        if (int'(address[2:0]) != next_word[group])
          problem = {problem, (problem == "") ? "" : "; ",
                     $sformatf("group %0d sent word %0d where word %0d was due", group,
                               address[2:0], next_word[group])};
        next_word[group] = (int'(address[2:0]) + 1) % 8;
      end
      return problem;
    endfunction

    function void report_missing();
      int shown = 0;
      foreach (expected[a])
        if (expected[a].size() > 0 && shown < 8) begin
          $display("  missing %0d word(s) at %03h, first %032h", expected[a].size(), a,
                   expected[a][0].data);
          shown++;
        end
    endfunction

    // Stimulus that depends on the factor
    function int rejected_column(int group, complex_t x [LINES], bit downdate);
      factor_t     trial = factor[group];
      logic [15:0] gains [LINES];
      return reference::correct(trial, x, downdate, gains);
    endfunction

    // A correction that commits, with a share of downdates
    function bit pick_correction(int group, int downdate_share, output complex_t x [LINES]);
      int shift = 1 + random_below(3);
      bit downdate = (random_below(100) < downdate_share);
      random_x(x, shift);
      if (!downdate) return 1'b0;
      for (int attempt = 0; attempt < 6; attempt++) begin
        if (rejected_column(group, x, 1'b1) < 0) return 1'b1;
        random_x(x, shift + 1 + attempt);
      end
      return 1'b0;
    endfunction

    // A downdate that the group rejects at the given column
    function bit find_rejection(int group, int column, output complex_t x [LINES]);
      for (int attempt = 0; attempt < 400; attempt++) begin
        for (int i = 0; i < LINES; i++) begin
          logic signed [15:0] re = 16'(random32());
          logic signed [15:0] im = 16'(random32());
          if (i == column) begin
            re = (re[15] ? -16'sd1 : 16'sd1) * (16'sd20000 + 16'(random_below(12000)));
            im = (im[15] ? -16'sd1 : 16'sd1) * (16'sd14000 + 16'(random_below(16000)));
          end else begin
            re = re >>> (3 + random_below(3));
            im = im >>> (3 + random_below(3));
          end
          x[i] = {im, re};
        end
        if (rejected_column(group, x, 1'b1) == column) return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass


  // Packet beats
  function automatic logic [127:0] correction_header(int group, bit downdate);
    logic [127:0] beat = '0;
    beat[127:120] = TYPE_CORRECTION;
    beat[7:0]     = group[7:0];
    beat[8]       = downdate;
    return beat;
  endfunction

  function automatic logic [127:0] x_beat(complex_t x [LINES], int half);
    logic [127:0] beat = '0;
    for (int m = 0; m < 4; m++) beat[32 * m +: 32] = x[4 * half + m];
    return beat;
  endfunction

  function automatic logic [127:0] initialize_header(int group, bit all_groups);
    logic [127:0] beat = '0;
    beat[127:120] = TYPE_INITIALIZE;
    beat[7:0]     = group[7:0];
    beat[9]       = all_groups;
    return beat;
  endfunction

  function automatic logic [127:0] write_header(logic [7:0] address, logic [31:0] data);
    logic [127:0] beat = '0;
    beat[127:120] = TYPE_WRITE;
    beat[23:16]   = address;
    beat[63:32]   = data;
    return beat;
  endfunction

  function automatic logic [127:0] read_header(logic [7:0] address);
    logic [127:0] beat = '0;
    beat[127:120] = TYPE_READ;
    beat[23:16]   = address;
    return beat;
  endfunction

endpackage
