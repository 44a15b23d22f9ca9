// Ingress packet parser

module ingress_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lanes_ready,
  input  logic [23:0]  initial_diagonal,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_last,
  output logic [127:0] cmd_data,

  output logic         reg_valid,
  input  logic         reg_ready,
  output logic         reg_write,
  output logic [7:0]   reg_addr,
  output logic [31:0]  reg_wdata,

  output logic         malformed
);

  localparam logic [7:0] TYPE_CORRECTION = 8'h01;
  localparam logic [7:0] TYPE_INITIALIZE = 8'h02;
  localparam logic [7:0] TYPE_WRITE = 8'h03;
  localparam logic [7:0] TYPE_READ = 8'h04;

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_SECOND,
    WAIT_THIRD,
    DROP
  } parse_state_t;

  parse_state_t state;
  logic         ready;
  logic [1:0]   pending;
  logic [1:0]   pending_next;
  logic         reg_valid_next;
  logic         header_last;
  logic [127:0] beat [3];
  logic [1:0]   slot;
  logic         take;
  logic         forward;
  logic [7:0]   header_type;

  assign header_type = in_data[127:120];
  assign in_ready = ready;
  assign take = in_valid && in_ready;
  assign header_last = take && state == WAIT_HEADER && in_last;

  assign cmd_valid = pending != 2'd0;
  assign cmd_last = pending == 2'd1;
  assign cmd_data = beat[slot];
  assign forward = cmd_valid && cmd_ready;

  // Count the command beats still to forward and the register request
  always_comb begin
    pending_next = forward ? pending - 2'd1 : pending;
    if (header_last && header_type == TYPE_INITIALIZE) begin
      pending_next = 2'd1;
    end
    if (take && state == WAIT_THIRD && in_last) begin
      pending_next = 2'd3;
    end
    reg_valid_next = reg_valid && !reg_ready;
    if (header_last && (header_type == TYPE_WRITE || header_type == TYPE_READ)) begin
      reg_valid_next = 1'b1;
    end
  end

  // Frame packets and decide their fate
  // in_ready is registered from the next state, so that the ingress slice and the beat enables
  // hang off a flop and not off the decode of pending and the register request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      state <= WAIT_HEADER;
      pending <= 2'd0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      malformed <= 1'b0;
    end else begin
      ready <= lanes_ready && pending_next == 2'd0 && !reg_valid_next;
      pending <= pending_next;
      reg_valid <= reg_valid_next;
      malformed <= 1'b0;
      if (take) begin
        case (state)
          WAIT_HEADER: begin
            if (header_type == TYPE_CORRECTION) begin
              if (in_last) begin
                malformed <= 1'b1;
              end else begin
                state <= WAIT_SECOND;
              end
            end else if (header_type == TYPE_INITIALIZE) begin
              if (!in_last) begin
                state <= DROP;
              end
            end else if (header_type == TYPE_WRITE || header_type == TYPE_READ) begin
              if (in_last) begin
                reg_write <= header_type == TYPE_WRITE;
              end else begin
                state <= DROP;
              end
            end else if (in_last) begin
              malformed <= 1'b1;
            end else begin
              state <= DROP;
            end
          end
          WAIT_SECOND: begin
            if (in_last) begin
              malformed <= 1'b1;
              state <= WAIT_HEADER;
            end else begin
              state <= WAIT_THIRD;
            end
          end
          WAIT_THIRD: begin
            if (in_last) begin
              state <= WAIT_HEADER;
            end else begin
              state <= DROP;
            end
          end
          default: begin
            if (in_last) begin
              malformed <= 1'b1;
              state <= WAIT_HEADER;
            end
          end
        endcase
      end
    end
  end

  // Point at the beat to forward
  // The beats stay where they landed and a pointer steps through them, so that the distributor's
  // ready reaches only the pointer and the count, not the 384 beat flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (forward) begin
      slot <= cmd_last ? 2'd0 : slot + 2'd1;
    end
  end

  // Collect the beats of a packet
  always_ff @(posedge clk) begin
    if (take && state == WAIT_HEADER) begin
      if (header_type == TYPE_INITIALIZE) begin
        beat[0] <= {in_data[127:56], initial_diagonal, in_data[31:0]};
      end else begin
        beat[0] <= in_data;
      end
    end
    if (take && state == WAIT_SECOND) begin
      beat[1] <= in_data;
    end
    if (take && state == WAIT_THIRD) begin
      beat[2] <= in_data;
    end
  end

  // Capture register requests
  always_ff @(posedge clk) begin
    if (take && state == WAIT_HEADER) begin
      reg_addr <= in_data[23:16];
      reg_wdata <= in_data[63:32];
    end
  end

  // Check the handshakes
  assert property (@(posedge clk) disable iff (!rst_n) take |-> $past(lanes_ready))
    else $error("ingress_parser: beat taken before the lanes were ready");
  assert property (@(posedge clk) disable iff (!rst_n) cmd_valid && !cmd_ready |=> cmd_valid && $stable(cmd_data) && $stable(cmd_last))
    else $error("ingress_parser: command beat changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) reg_valid && !reg_ready |=> reg_valid && $stable({reg_write, reg_addr, reg_wdata}))
    else $error("ingress_parser: register request changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) in_ready |-> pending == 2'd0 && !reg_valid)
    else $error("ingress_parser: ready with a command or register request still held");
  assert property (@(posedge clk) disable iff (!rst_n) pending == 2'd0 |-> slot == 2'd0)
    else $error("ingress_parser: beat pointer left off the first beat");
  assert property (@(posedge clk) disable iff (!rst_n) !(cmd_valid && reg_valid))
    else $error("ingress_parser: command and register request at once");

endmodule
