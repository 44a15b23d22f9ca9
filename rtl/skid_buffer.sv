// Two-entry register slice

module skid_buffer #(
  parameter int WIDTH = 8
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
  // The spare entry takes every beat offered while it is free, and the output loads on each
  // advance, so neither enable reads in_valid and only the output's reads out_ready. Both may then
  // hold a beat that is not valid, which the valid bits never pass on.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (in_ready) begin
      spare_data <= in_data;
    end
  end

  // Check the handshake
  assert property (@(posedge clk) disable iff (!rst_n) out_valid && !out_ready |=> out_valid && $stable(out_data))
    else $error("skid_buffer: output beat changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) in_ready |-> !spare_valid)
    else $error("skid_buffer: ready with both entries full");

endmodule
