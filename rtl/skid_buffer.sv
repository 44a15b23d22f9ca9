// Two-entry register slice

module skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit HOLD_IDLE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             advance;
  logic             spare_valid_next;

  assign push = in_valid && in_ready;
  assign advance = out_ready || !out_valid;

  // Park a beat in the spare entry while the output stalls
  assign spare_valid_next = advance ? 1'b0 : (spare_valid || push);

  // Update the valid bits and the registered ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= spare_valid || push;
      end
      spare_valid <= spare_valid_next;
      in_ready <= enable && !spare_valid_next;
    end
  end

  // Move the data
  // The spare entry loads only with a beat that it parks, since it is read only while it holds one.
  // The output loads on each advance, where its data show on a port while out_valid is low, and with
  // HOLD_IDLE only when a beat arrives, where every reader waits for out_valid. Neither output enable
  // reads in_valid unless HOLD_IDLE is set.
  logic out_load;

  assign out_load = HOLD_IDLE ? advance && (spare_valid || push) : advance;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (push) begin
      spare_data <= in_data;
    end
  end

  // Check the handshake
  assert property (@(posedge clk) disable iff (!rst_n) out_valid && !out_ready |=> out_valid && $stable(out_data))
    else $error("skid_buffer: output beat changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) in_ready |-> !spare_valid)
    else $error("skid_buffer: ready with both entries full");

endmodule
