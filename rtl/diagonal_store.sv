// Diagonal memory and staging buffer

module diagonal_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prefetch_start,
  input  logic [5:0]   prefetch_group,
  output logic         prefetch_done,
  output logic [191:0] prefetch_diagonal,
  input  logic         commit_write,
  input  logic [5:0]   commit_group,
  input  logic [191:0] commit_diagonal,
  input  logic         clear_start,
  input  logic         clear_all,
  input  logic [5:0]   clear_group,
  input  logic [23:0]  clear_diagonal,
  output logic         clear_busy,
  output logic         busy
);

  localparam int WORD_BITS = 48;
  localparam int WORDS_PER_GROUP = 4;

  // step the clear
  logic                 clearing;
  logic                 clear_tail;
  logic [7:0]           clear_address;
  logic [7:0]           clear_last;
  logic [WORD_BITS-1:0] clear_word;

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
      clear_address <= clear_all ? 8'd0 : {clear_group, 2'b00};
      clear_last <= clear_all ? 8'd255 : {clear_group, 2'b11};
      clear_word <= {clear_diagonal, clear_diagonal};
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  assign clear_busy = clearing || clear_tail;

  // hold the commit
  logic         commit_pending;
  logic [1:0]   commit_word;
  logic [5:0]   commit_group_held;
  logic [191:0] commit_buffer;
  logic         commit_go;

  assign commit_go = commit_pending && !clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_word <= '0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
      commit_word <= '0;
    end else if (commit_go) begin
      commit_word <= commit_word + 2'd1;
      if (commit_word == 2'(WORDS_PER_GROUP - 1)) begin
        commit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_write) begin
      commit_group_held <= commit_group;
      commit_buffer <= commit_diagonal;
    end
  end

  // step the prefetch
  logic       prefetch_pending;
  logic [1:0] prefetch_word;
  logic [5:0] prefetch_group_held;
  logic       prefetch_go;

  assign prefetch_go = prefetch_pending && !clearing && !commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
      prefetch_word <= '0;
    end else if (prefetch_start) begin
      prefetch_pending <= 1'b1;
      prefetch_word <= '0;
    end else if (prefetch_go) begin
      prefetch_word <= prefetch_word + 2'd1;
      if (prefetch_word == 2'(WORDS_PER_GROUP - 1)) begin
        prefetch_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      prefetch_group_held <= prefetch_group;
    end
  end

  // load the memory input flops
  logic                 memory_enable;
  logic                 memory_write;
  logic [7:0]           memory_address;
  logic [WORD_BITS-1:0] memory_write_data;
  logic [WORD_BITS-1:0] memory_read_data;
  logic [WORD_BITS-1:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= clearing || commit_go || prefetch_go;
      memory_write <= clearing || commit_go;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      memory_address <= clear_address;
      memory_write_data <= clear_word;
    end else if (commit_go) begin
      memory_address <= {commit_group_held, commit_word};
      case (commit_word)
        2'd0: memory_write_data <= commit_buffer[47:0];
        2'd1: memory_write_data <= commit_buffer[95:48];
        2'd2: memory_write_data <= commit_buffer[143:96];
        default: memory_write_data <= commit_buffer[191:144];
      endcase
    end else if (prefetch_go) begin
      memory_address <= {prefetch_group_held, prefetch_word};
    end
  end

  sram_1p_256x48 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // carry reads to the staging buffer
  // The valid flags are packed, so that the sign-off RTL reader keeps their indices.
  logic [3:1] read_stage_valid;
  logic [1:0] read_stage_word  [3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        read_stage_valid[s] <= 1'b0;
      end
      prefetch_done <= 1'b0;
    end else begin
      read_stage_valid[1] <= prefetch_go;
      read_stage_valid[2] <= read_stage_valid[1];
      read_stage_valid[3] <= read_stage_valid[2];
      prefetch_done <= read_stage_valid[3] && (read_stage_word[3] == 2'(WORDS_PER_GROUP - 1));
    end
  end

  always_ff @(posedge clk) begin
    read_stage_word[1] <= prefetch_word;
    read_stage_word[2] <= read_stage_word[1];
    read_stage_word[3] <= read_stage_word[2];
  end

  // Capture the read data of a prefetch
  always_ff @(posedge clk) begin
    if (read_stage_valid[2]) begin
      capture <= memory_read_data;
    end
  end

  // Select the staging word by case, because a part-select at a computed offset of up to 144 bits
  // was read with a too narrow shift amount by one synthesis front end.
  always_ff @(posedge clk) begin
    if (read_stage_valid[3]) begin
      case (read_stage_word[3])
        2'd0: prefetch_diagonal[47:0] <= capture;
        2'd1: prefetch_diagonal[95:48] <= capture;
        2'd2: prefetch_diagonal[143:96] <= capture;
        default: prefetch_diagonal[191:144] <= capture;
      endcase
    end
  end

  assign busy = clearing || commit_pending || prefetch_pending || (memory_enable && memory_write)
                || read_stage_valid[1] || read_stage_valid[2] || read_stage_valid[3];

  // check the contract
  assert property (@(posedge clk) disable iff (!rst_n) prefetch_start |-> !busy)
    else $error("prefetch started while busy");
  assert property (@(posedge clk) disable iff (!rst_n) commit_write |-> !commit_pending)
    else $error("commit while a commit is pending");
  assert property (@(posedge clk) disable iff (!rst_n) clear_start |-> !clearing)
    else $error("clear started during a clear");

endmodule
