// Result beats of commits, clears and rejections

module result_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         commit_valid,
  input  logic [5:0]   commit_group,
  input  logic [127:0] commit_gains,
  output logic         busy,
  input  logic         event_valid,
  input  logic [5:0]   event_group,
  input  logic [2:0]   event_column,
  output logic         event_ready,
  input  logic         cleared_valid,
  input  logic         cleared_all,
  input  logic [5:0]   cleared_group,
  input  logic [15:0]  cleared_gain,
  output logic         cleared_busy,
  output logic [3:0]   result_request,
  output logic [35:0]  result_address,
  input  logic [3:0]   result_grant,
  input  logic [3:0]   result_valid,
  input  logic [127:0] result_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [9:0]   res_addr,
  output logic [127:0] res_data
);

  localparam int BANKS = 4;
  localparam int DEPTH = 4;
  localparam int ENTRY_WORDS = 7;
  localparam logic [3:0] ALL_SENT = 4'd8;

  // hand over the output register
  logic       res_load;
  logic       res_accept;
  logic       res_group_last;
  logic       res_cleared_last;

  assign res_load = !res_valid || res_ready;
  assign res_accept = res_valid && res_ready;

  // hold the committed group
  logic         group_active;
  logic [5:0]   group_index;
  logic [127:0] group_gains;
  logic [3:0]   send_word;

  assign busy = group_active;

  // read each bank on its own
  logic [2:0] requested [BANKS-1:0];
  logic [2:0] reserved  [BANKS-1:0];
  logic [8:0] read_address [BANKS-1:0];
  logic [2:0] write_pointer [BANKS-1:0];
  logic [2:0] read_pointer;
  logic [31:0] buffer [BANKS-1:0][DEPTH-1:0];
  logic [3:0] buffer_filled;
  logic       buffer_pop;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      result_request[b] = group_active && (requested[b] != 3'(ENTRY_WORDS)) && (reserved[b] != 3'(DEPTH));
      result_address[9*b +: 9] = read_address[b];
      buffer_filled[b] = (write_pointer[b] != read_pointer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        requested[b] <= '0;
        reserved[b] <= '0;
        write_pointer[b] <= '0;
      end
      read_pointer <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (commit_valid) begin
          requested[b] <= '0;
        end else if (result_grant[b]) begin
          requested[b] <= requested[b] + 3'd1;
        end
        reserved[b] <= reserved[b] + 3'(result_grant[b]) - 3'(buffer_pop);
        if (result_valid[b]) begin
          write_pointer[b] <= write_pointer[b] + 3'd1;
        end
      end
      if (buffer_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (commit_valid) begin
        read_address[b] <= {commit_group, 3'b000} - {3'b000, commit_group};
      end else if (result_grant[b]) begin
        read_address[b] <= read_address[b] + 9'd1;
      end
      if (result_valid[b]) begin
        buffer[b][write_pointer[b][1:0]] <= result_data[32*b +: 32];
      end
    end
  end

  // hold a rejection event
  logic       event_pending;
  logic [5:0] event_group_held;
  logic [2:0] event_column_held;

  assign event_ready = !event_pending;

  // hold the cleared groups
  logic        cleared_active;
  logic        cleared_sweep;
  logic [5:0]  cleared_index;
  logic [15:0] cleared_gain_held;
  logic [3:0]  cleared_word;

  // select the next beat
  // A group or cleared group that has sent its first beat keeps the port until
  // its eighth, so events and other beats fall between groups.
  logic group_open;
  logic cleared_open;
  logic group_ready;
  logic cleared_ready;
  logic take_group;
  logic take_cleared;
  logic take_event;

  assign group_open = group_active && (send_word != 4'd0) && (send_word != ALL_SENT);
  assign cleared_open = cleared_active && (cleared_word != 4'd0) && (cleared_word != ALL_SENT);
  assign group_ready = group_active && (send_word != ALL_SENT) && ((send_word == 4'd7) || (&buffer_filled));
  assign cleared_ready = cleared_active && (cleared_word != ALL_SENT);

  assign take_group = res_load && group_ready && (group_open || (!cleared_open && !event_pending));
  assign take_cleared = res_load && cleared_ready && !group_open && !take_group
                        && (cleared_open || !event_pending);
  assign take_event = res_load && event_pending && !group_open && !cleared_open;
  assign buffer_pop = take_group && (send_word != 4'd7);

  // track the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      send_word <= '0;
    end else begin
      if (commit_valid) begin
        group_active <= 1'b1;
        send_word <= '0;
      end else if (res_accept && res_group_last) begin
        group_active <= 1'b0;
      end
      if (take_group) begin
        send_word <= send_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      group_index <= commit_group;
      group_gains <= commit_gains;
    end
  end

  // track the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= 1'b0;
    end else if (event_valid && event_ready) begin
      event_pending <= 1'b1;
    end else if (take_event) begin
      event_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && event_ready) begin
      event_group_held <= event_group;
      event_column_held <= event_column;
    end
  end

  // track the cleared groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared_active <= 1'b0;
      cleared_word <= '0;
    end else begin
      if (cleared_valid) begin
        cleared_active <= 1'b1;
        cleared_word <= '0;
      end else if (res_accept && res_cleared_last) begin
        cleared_active <= 1'b0;
      end
      if (take_cleared) begin
        if (cleared_word != 4'd7) begin
          cleared_word <= cleared_word + 4'd1;
        end else if (cleared_sweep && cleared_index != 6'd63) begin
          cleared_word <= 4'd0;
        end else begin
          cleared_word <= ALL_SENT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cleared_valid) begin
      cleared_sweep <= cleared_all;
      cleared_index <= cleared_all ? 6'd0 : cleared_group;
      cleared_gain_held <= cleared_gain;
    end else if (take_cleared && cleared_word == 4'd7) begin
      cleared_index <= cleared_index + 6'd1;
    end
  end

  assign cleared_busy = cleared_active;

  // load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_group_last <= 1'b0;
      res_cleared_last <= 1'b0;
    end else if (res_load) begin
      res_valid <= take_group || take_cleared || take_event;
      res_group_last <= take_group && (send_word == 4'd7);
      res_cleared_last <= take_cleared && (cleared_word == 4'd7) && !(cleared_sweep && cleared_index != 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (take_group) begin
      res_addr <= {1'b0, group_index, send_word[2:0]};
      if (send_word == 4'd7) begin
        res_data <= group_gains;
      end else begin
        res_data <= {buffer[3][read_pointer[1:0]], buffer[2][read_pointer[1:0]],
                     buffer[1][read_pointer[1:0]], buffer[0][read_pointer[1:0]]};
      end
    end else if (take_cleared) begin
      res_addr <= {1'b0, cleared_index, cleared_word[2:0]};
      res_data <= (cleared_word == 4'd7) ? {8{cleared_gain_held}} : 128'd0;
    end else if (take_event) begin
      res_addr <= {1'b1, event_group_held, event_column_held};
      res_data <= 128'd0;
    end
  end

  // check the contract
  assert property (@(posedge clk) disable iff (!rst_n) commit_valid |-> !group_active && !cleared_active)
    else $error("commit while the result unit is busy");
  assert property (@(posedge clk) disable iff (!rst_n) cleared_valid |-> !group_active && !cleared_active)
    else $error("cleared groups while the result unit is busy");
  assert property (@(posedge clk) disable iff (!rst_n) (result_grant & ~result_request) == 4'b0000)
    else $error("result read granted without a request");
  assert property (@(posedge clk) disable iff (!rst_n) res_valid && !res_ready |=> res_valid && $stable({res_addr, res_data}))
    else $error("result beat changed while held");

endmodule
