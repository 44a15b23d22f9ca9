// Factor banks and undo log

module factor_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               read_valid,
  input  logic [4:0]         read_entry,
  input  logic [5:0]         read_group,
  output logic signed [15:0] old_i,
  output logic signed [15:0] old_q,
  input  logic               write_valid,
  input  logic [1:0]         write_context,
  input  logic [4:0]         write_entry,
  input  logic [5:0]         write_group,
  input  logic signed [15:0] new_i,
  input  logic signed [15:0] new_q,
  input  logic [31:0]        old_word,
  input  logic               mask_clear,
  input  logic [1:0]         mask_clear_context,
  input  logic               restore_start,
  input  logic [1:0]         restore_context,
  input  logic [5:0]         restore_group,
  output logic               restore_busy,
  input  logic               clear_start,
  input  logic               clear_all,
  input  logic [5:0]         clear_group,
  output logic               clear_busy,
  input  logic [3:0]         result_request,
  input  logic [35:0]        result_address,
  output logic [3:0]         result_grant,
  output logic [3:0]         result_valid,
  output logic [127:0]       result_data
);

  localparam int BANKS = 4;
  localparam int CONTEXTS = 4;
  localparam int ENTRIES = 28;
  localparam int WORDS_PER_GROUP = 7;
  localparam logic [8:0] UNDO_BASE = 9'd448;
  localparam logic [8:0] LAST_ENTRY_WORD = 9'd447;

  function automatic logic [8:0] group_base(input logic [5:0] group);
    group_base = {group, 3'b000} - {3'b000, group};
  endfunction

  function automatic logic [8:0] undo_base(input logic [1:0] context_index);
    undo_base = UNDO_BASE + {4'd0, context_index, 3'b000} - {7'd0, context_index};
  endfunction

  // declare the bank pins
  logic        port_a_enable  [BANKS-1:0];
  logic [8:0]  port_a_address [BANKS-1:0];
  logic        port_b_enable  [BANKS-1:0];
  logic [8:0]  port_b_address [BANKS-1:0];
  logic [31:0] port_b_data    [BANKS-1:0];
  logic [31:0] bank_read_data [BANKS];
  logic [31:0] capture        [BANKS-1:0];

  // decode the entry read
  logic [3:0] entry_read_hit;
  logic [8:0] entry_read_address;

  assign entry_read_address = group_base(read_group) + {6'd0, read_entry[4:2]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_read_hit[b] = read_valid && (read_entry[1:0] == b[1:0]);
    end
  end

  // decode the entry write
  logic [3:0] entry_new_hit;
  logic [3:0] entry_undo_hit;
  logic [8:0] entry_new_address;
  logic [8:0] entry_undo_address;
  logic [1:0] entry_undo_bank;

  assign entry_undo_bank = write_entry[1:0] + 2'd2;
  assign entry_new_address = group_base(write_group) + {6'd0, write_entry[4:2]};
  assign entry_undo_address = undo_base(write_context) + {6'd0, write_entry[4:2]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_new_hit[b] = write_valid && (write_entry[1:0] == b[1:0]);
      entry_undo_hit[b] = write_valid && (entry_undo_bank == b[1:0]);
    end
  end

  // keep the written masks
  // The masks are one packed vector, because the sign-off RTL reader flattens an array with a reset
  // into one vector, and synthesis then names each flop by the same bit.
  // Each context's mask takes one enable, so that its 28 bits share a clock gate.
  logic [CONTEXTS-1:0][ENTRIES-1:0] written_mask;
  logic [CONTEXTS-1:0][ENTRIES-1:0] written_mask_next;
  logic [CONTEXTS-1:0]              mask_cleared;
  logic [CONTEXTS-1:0]              mask_written;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      mask_cleared[c] = (mask_clear && mask_clear_context == c[1:0]) || (restore_start && restore_context == c[1:0]);
      mask_written[c] = write_valid && write_context == c[1:0];
      written_mask_next[c] = mask_cleared[c] ? '0 : written_mask[c];
      if (mask_written[c]) begin
        written_mask_next[c][write_entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        written_mask[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (mask_cleared[c] || mask_written[c]) begin
          written_mask[c] <= written_mask_next[c];
        end
      end
    end
  end

  // step the restore reads
  // The marks of the context are copied at the start and shifted by one word
  // each step, so bits 3:0 always belong to the word being read.
  logic                 restore_reading;
  logic [2:0]           restore_word;
  logic [ENTRIES-1:0]   restore_marks;
  logic [5:0]           restore_group_held;
  logic [8:0]           restore_undo_address;
  logic [3:0]           restore_read_wanted;
  logic [3:0]           restore_read_hit;
  logic                 restore_step;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      restore_read_wanted[b] = restore_reading && restore_marks[(b + 2) % BANKS];
    end
  end

  // An entry read wins port A, so the whole step waits for a cycle without one.
  assign restore_step = restore_reading && !(|(restore_read_wanted & entry_read_hit));
  assign restore_read_hit = restore_step ? restore_read_wanted : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_reading <= 1'b0;
      restore_word <= '0;
      restore_marks <= '0;
    end else if (restore_start) begin
      restore_reading <= 1'b1;
      restore_word <= '0;
      restore_marks <= written_mask[restore_context];
    end else if (restore_step) begin
      restore_word <= restore_word + 3'd1;
      restore_marks <= restore_marks >> BANKS;
      if (restore_word == 3'(WORDS_PER_GROUP - 1)) begin
        restore_reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restore_start) begin
      restore_group_held <= restore_group;
      restore_undo_address <= undo_base(restore_context);
    end else if (restore_step) begin
      restore_undo_address <= restore_undo_address + 9'd1;
    end
  end

  // carry restore steps to the capture flops
  // The valid flags are packed, so that the sign-off RTL reader keeps their indices. A stage loads
  // only with a step, and an empty stage keeps stale marks, which restore_write_hit masks.
  logic [3:1] restore_stage_valid;
  logic [3:0] restore_stage_marks [3:1];
  logic [2:0] restore_stage_word  [3:1];
  logic       restore_write_tail;
  logic [3:0] restore_write_hit;
  logic [8:0] restore_write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        restore_stage_valid[s] <= 1'b0;
        restore_stage_marks[s] <= '0;
      end
      restore_write_tail <= 1'b0;
    end else begin
      restore_stage_valid[1] <= restore_step;
      if (restore_step) begin
        restore_stage_marks[1] <= restore_marks[3:0];
      end
      for (int s = 2; s <= 3; s++) begin
        restore_stage_valid[s] <= restore_stage_valid[s-1];
        if (restore_stage_valid[s-1]) begin
          restore_stage_marks[s] <= restore_stage_marks[s-1];
        end
      end
      restore_write_tail <= restore_stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (restore_step) begin
      restore_stage_word[1] <= restore_word;
    end
    for (int s = 2; s <= 3; s++) begin
      if (restore_stage_valid[s-1]) begin
        restore_stage_word[s] <= restore_stage_word[s-1];
      end
    end
  end

  assign restore_write_hit = restore_stage_valid[3] ? restore_stage_marks[3] : 4'b0000;
  assign restore_write_address = group_base(restore_group_held) + {6'd0, restore_stage_word[3]};

  assign restore_busy = restore_reading || restore_stage_valid[1] || restore_stage_valid[2]
                        || restore_stage_valid[3] || restore_write_tail;

  // step the clear
  logic       clearing;
  logic       clear_tail;
  logic [8:0] clear_address;
  logic [8:0] clear_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_tail <= 1'b0;
    end else begin
      clear_tail <= clearing && (clear_address == clear_last);
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clearing && clear_address == clear_last) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_address <= clear_all ? 9'd0 : group_base(clear_group);
      clear_last <= clear_all ? LAST_ENTRY_WORD : group_base(clear_group) + 9'd6;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
    end
  end

  assign clear_busy = clearing || clear_tail;

  // grant result reads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      result_grant[b] = result_request[b] && !entry_read_hit[b] && !restore_read_hit[b];
    end
  end

  // load the port A flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        port_a_enable[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        port_a_enable[b] <= entry_read_hit[b] || restore_read_hit[b] || result_grant[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (entry_read_hit[b]) begin
        port_a_address[b] <= entry_read_address;
      end else if (restore_read_hit[b]) begin
        port_a_address[b] <= restore_undo_address;
      end else if (result_grant[b]) begin
        port_a_address[b] <= result_address[9*b +: 9];
      end
    end
  end

  // load the port B flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        port_b_enable[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        port_b_enable[b] <= entry_new_hit[b] || entry_undo_hit[b] || restore_write_hit[b] || clearing;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (entry_new_hit[b]) begin
        port_b_address[b] <= entry_new_address;
        port_b_data[b] <= {new_q, new_i};
      end else if (entry_undo_hit[b]) begin
        port_b_address[b] <= entry_undo_address;
        port_b_data[b] <= old_word;
      end else if (restore_write_hit[b]) begin
        port_b_address[b] <= restore_write_address;
        port_b_data[b] <= capture[(b + 2) % BANKS];
      end else if (clearing) begin
        port_b_address[b] <= clear_address;
        port_b_data[b] <= '0;
      end
    end
  end

  // mark the cycle in which each bank gives its read data
  logic [BANKS-1:0] read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_done[b] <= port_a_enable[b];
      end
    end
  end

  // place the banks and capture read data
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_2p_512x32 u_bank (
      .clk           (clk),
      .read_enable   (port_a_enable[b]),
      .read_address  (port_a_address[b]),
      .read_data     (bank_read_data[b]),
      .write_enable  (port_b_enable[b]),
      .write_address (port_b_address[b]),
      .write_data    (port_b_data[b])
    );

    // Capture only the cycle after a read, since the bank holds its output between reads
    always_ff @(posedge clk) begin
      if (read_done[b]) begin
        capture[b] <= bank_read_data[b];
      end
    end

    assign result_data[32*b +: 32] = capture[b];
  end

  // select the old value behind the capture flops
  logic [1:0] entry_bank_stage [3:1];

  always_ff @(posedge clk) begin
    entry_bank_stage[1] <= read_entry[1:0];
    entry_bank_stage[2] <= entry_bank_stage[1];
    entry_bank_stage[3] <= entry_bank_stage[2];
  end

  assign old_i = capture[entry_bank_stage[3]][15:0];
  assign old_q = capture[entry_bank_stage[3]][31:16];

  // delay the result valid
  logic [3:0] result_stage [3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        result_stage[s] <= '0;
      end
    end else begin
      result_stage[1] <= result_grant;
      result_stage[2] <= result_stage[1];
      result_stage[3] <= result_stage[2];
    end
  end

  assign result_valid = result_stage[3];

  // check the contract
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({entry_new_hit[b], entry_undo_hit[b], restore_write_hit[b], clearing}))
      else $error("two port B writes to bank %0d in one cycle", b);
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({entry_read_hit[b], restore_read_hit[b], result_grant[b]}))
      else $error("two port A reads of bank %0d in one cycle", b);
  end

  // Every reader of the capture flops finds them loaded by its own read
  for (genvar b = 0; b < BANKS; b++) begin : g_capture_check
    assert property (@(posedge clk) disable iff (!rst_n) result_valid[b] |-> $past(read_done[b]))
      else $error("result data of bank %0d taken without a read", b);
    assert property (@(posedge clk) disable iff (!rst_n) restore_write_hit[b] |-> $past(read_done[(b + 2) % BANKS]))
      else $error("undo word for bank %0d taken without a read", b);
  end

  assert property (@(posedge clk) disable iff (!rst_n) $past(read_valid, 2) |-> read_done[entry_bank_stage[2]])
    else $error("old entry taken without a read");

  assert property (@(posedge clk) disable iff (!rst_n) read_valid |-> read_entry < 5'(ENTRIES))
    else $error("entry read of entry %0d", read_entry);
  assert property (@(posedge clk) disable iff (!rst_n) write_valid |-> write_entry < 5'(ENTRIES))
    else $error("entry write of entry %0d", write_entry);
  // Issue is stalled for a restore, so an entry read that meets its reads breaks the handshake.
  assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && restore_reading))
    else $error("entry read during a restore");
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && (restore_busy || clear_busy)))
    else $error("entry write during a restore or a clear");
  assert property (@(posedge clk) disable iff (!rst_n)
    (restore_start || clear_start) |-> !(restore_busy || clear_busy || (restore_start && clear_start)))
    else $error("restore or clear started while another runs");

endmodule
