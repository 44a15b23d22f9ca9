// Lane slot schedule

module lane_schedule (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] context_ready,
  input  logic       rejection_hold,
  input  logic       commit_blocked,

  output logic       slot_pivot,
  output logic       slot_entry,
  output logic [1:0] slot_context,
  output logic [3:0] slot_context_select,
  output logic [2:0] slot_row,
  output logic [2:0] slot_column,
  output logic [7:0] slot_column_select,
  output logic [4:0] slot_entry_index,
  output logic       stalled,
  output logic       round_stalled,
  output logic [3:0] lifetime_end
);

  logic [5:0] slot_time;
  logic [1:0] round;
  logic [5:0] next_slot_time;
  logic [1:0] next_round;

  logic       table_pivot;
  logic [1:0] table_round;
  logic [2:0] table_row;
  logic [2:0] table_column;
  logic [4:0] table_entry;

  logic [1:0] next_context;
  logic [1:0] ending_context;
  logic       next_stall;
  logic       next_valid;

  // Advance the counter unless stalled
  always_comb begin
    next_slot_time = slot_time;
    next_round = round;
    if (!stalled) begin
      if (slot_time == 6'd35) begin
        next_slot_time = 6'd0;
        next_round = round + 2'd1;
      end else begin
        next_slot_time = slot_time + 6'd1;
      end
    end
  end

  // Slot table, one row for each value of T mod 36
  always_comb begin
    table_pivot = 1'b0;
    table_round = 2'd0;
    table_row = 3'd0;
    table_column = 3'd0;
    table_entry = 5'd0;
    case (next_slot_time)
      6'd0: begin
        table_pivot = 1'b1;
        table_round = 2'd0;
        table_column = 3'd0;
      end
      6'd1: begin
        table_round = 2'd1;
        table_row = 3'd4;
        table_column = 3'd1;
        table_entry = 5'd9;
      end
      6'd2: begin
        table_round = 2'd2;
        table_row = 3'd5;
        table_column = 3'd4;
        table_entry = 5'd22;
      end
      6'd3: begin
        table_round = 2'd2;
        table_row = 3'd7;
        table_column = 3'd4;
        table_entry = 5'd24;
      end
      6'd4: begin
        table_pivot = 1'b1;
        table_round = 2'd3;
        table_column = 3'd7;
      end
      6'd5: begin
        table_round = 2'd2;
        table_row = 3'd6;
        table_column = 3'd3;
        table_entry = 5'd20;
      end
      6'd6: begin
        table_round = 2'd1;
        table_row = 3'd3;
        table_column = 3'd2;
        table_entry = 5'd13;
      end
      6'd7: begin
        table_round = 2'd1;
        table_row = 3'd4;
        table_column = 3'd2;
        table_entry = 5'd14;
      end
      6'd8: begin
        table_pivot = 1'b1;
        table_round = 2'd2;
        table_column = 3'd5;
      end
      6'd9: begin
        table_round = 2'd1;
        table_row = 3'd5;
        table_column = 3'd2;
        table_entry = 5'd15;
      end
      6'd10: begin
        table_round = 2'd0;
        table_row = 3'd1;
        table_column = 3'd0;
        table_entry = 5'd0;
      end
      6'd11: begin
        table_round = 2'd2;
        table_row = 3'd6;
        table_column = 3'd4;
        table_entry = 5'd23;
      end
      6'd12: begin
        table_pivot = 1'b1;
        table_round = 2'd1;
        table_column = 3'd3;
      end
      6'd13: begin
        table_round = 2'd0;
        table_row = 3'd6;
        table_column = 3'd0;
        table_entry = 5'd5;
      end
      6'd14: begin
        table_round = 2'd0;
        table_row = 3'd3;
        table_column = 3'd0;
        table_entry = 5'd2;
      end
      6'd15: begin
        table_round = 2'd1;
        table_row = 3'd7;
        table_column = 3'd2;
        table_entry = 5'd17;
      end
      6'd16: begin
        table_pivot = 1'b1;
        table_round = 2'd0;
        table_column = 3'd1;
      end
      6'd17: begin
        table_round = 2'd0;
        table_row = 3'd2;
        table_column = 3'd0;
        table_entry = 5'd1;
      end
      6'd18: begin
        table_round = 2'd2;
        table_row = 3'd6;
        table_column = 3'd5;
        table_entry = 5'd25;
      end
      6'd19: begin
        table_round = 2'd0;
        table_row = 3'd5;
        table_column = 3'd0;
        table_entry = 5'd4;
      end
      6'd20: begin
        table_round = 2'd1;
        table_row = 3'd6;
        table_column = 3'd1;
        table_entry = 5'd11;
      end
      6'd21: begin
        table_round = 2'd0;
        table_row = 3'd7;
        table_column = 3'd0;
        table_entry = 5'd6;
      end
      6'd22: begin
        table_round = 2'd1;
        table_row = 3'd4;
        table_column = 3'd3;
        table_entry = 5'd18;
      end
      6'd23: begin
        table_round = 2'd2;
        table_row = 3'd7;
        table_column = 3'd5;
        table_entry = 5'd26;
      end
      6'd24: begin
        table_pivot = 1'b1;
        table_round = 2'd2;
        table_column = 3'd6;
      end
      6'd25: begin
        table_round = 2'd1;
        table_row = 3'd5;
        table_column = 3'd3;
        table_entry = 5'd19;
      end
      6'd26: begin
        table_round = 2'd0;
        table_row = 3'd2;
        table_column = 3'd1;
        table_entry = 5'd7;
      end
      6'd27: begin
        table_round = 2'd0;
        table_row = 3'd5;
        table_column = 3'd1;
        table_entry = 5'd10;
      end
      6'd28: begin
        table_pivot = 1'b1;
        table_round = 2'd1;
        table_column = 3'd4;
      end
      6'd29: begin
        table_round = 2'd0;
        table_row = 3'd7;
        table_column = 3'd1;
        table_entry = 5'd12;
      end
      6'd30: begin
        table_round = 2'd1;
        table_row = 3'd7;
        table_column = 3'd3;
        table_entry = 5'd21;
      end
      6'd31: begin
        table_round = 2'd0;
        table_row = 3'd4;
        table_column = 3'd0;
        table_entry = 5'd3;
      end
      6'd32: begin
        table_pivot = 1'b1;
        table_round = 2'd0;
        table_column = 3'd2;
      end
      6'd33: begin
        table_round = 2'd1;
        table_row = 3'd6;
        table_column = 3'd2;
        table_entry = 5'd16;
      end
      6'd34: begin
        table_round = 2'd2;
        table_row = 3'd7;
        table_column = 3'd6;
        table_entry = 5'd27;
      end
      6'd35: begin
        table_round = 2'd0;
        table_row = 3'd3;
        table_column = 3'd1;
        table_entry = 5'd8;
      end
      default: begin
        table_pivot = 1'b0;
      end
    endcase
  end

  assign next_context = next_round - table_round;
  assign ending_context = next_round + 2'd1;

  // Decide the stall of the next cycle
  always_comb begin
    next_stall = 1'b0;
    // Hold a rejection until the round has finished. The pipelines keep
    // running in a stall, so a stall inside a round could let pivot 3 or 4
    // overwrite a beta register before entry 11 or 16 has read it.
    if (rejection_hold && next_slot_time == 6'd0) begin
      next_stall = 1'b1;
    end
    // Hold the last slot of the round while the result unit is busy
    if (next_slot_time == 6'd35 && context_ready[ending_context] && commit_blocked) begin
      next_stall = 1'b1;
    end
  end

  assign next_valid = !next_stall && context_ready[next_context];

  // A stall before slot 0 comes only from a rejection
  assign round_stalled = stalled && slot_time == 6'd0;

  // Register the slot and the counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_time <= 6'd0;
      round <= 2'd0;
      stalled <= 1'b0;
      slot_pivot <= 1'b0;
      slot_entry <= 1'b0;
      slot_context <= 2'd0;
      slot_context_select <= 4'd0;
      slot_row <= 3'd0;
      slot_column <= 3'd0;
      slot_column_select <= 8'd0;
      slot_entry_index <= 5'd0;
      lifetime_end <= 4'd0;
    end else begin
      slot_time <= next_slot_time;
      round <= next_round;
      stalled <= next_stall;
      slot_pivot <= next_valid && table_pivot;
      slot_entry <= next_valid && !table_pivot;
      slot_context <= next_context;
      slot_context_select <= 4'd1 << next_context;
      slot_row <= table_row;
      slot_column <= table_column;
      slot_column_select <= 8'd1 << table_column;
      slot_entry_index <= table_entry;
      lifetime_end <= (!next_stall && next_slot_time == 6'd35) ? (4'd1 << ending_context) : 4'd0;
    end
  end

  // Stall rules
  assert property (@(posedge clk) disable iff (!rst_n) stalled |-> !slot_pivot && !slot_entry);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(lifetime_end));
  assert property (@(posedge clk) disable iff (!rst_n) !(slot_pivot && slot_entry));
  assert property (@(posedge clk) disable iff (!rst_n) lifetime_end != 4'd0 |-> !stalled && slot_time == 6'd35);
  assert property (@(posedge clk) disable iff (!rst_n) stalled |-> slot_time == 6'd0 || slot_time == 6'd35);

endmodule
