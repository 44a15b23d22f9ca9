// Pipelined complex multiplier

module complex_multiplier #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a_i,
  input  logic signed [A_WIDTH-1:0]         a_q,
  input  logic signed [A_WIDTH:0]           a_sum,
  input  logic signed [B_WIDTH-1:0]         b_i,
  input  logic signed [B_WIDTH-1:0]         b_q,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_i,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_q,
  // Stage loads, which a caller may leave open to load every cycle
  input  logic                              parts_load = 1'b1,
  input  logic                              product_load = 1'b1
);

  localparam int PART_WIDTH = A_WIDTH + B_WIDTH + 1;

  // Three partial products
  // The caller gives a_i + a_q, so that a sum on a stored or registered operand stays off this path.
  // product_i = b_i (a_i + a_q) - a_q (b_i + b_q), product_q = b_i (a_i + a_q) + a_i (b_q - b_i).
  logic signed [B_WIDTH:0]      b_sum;
  logic signed [B_WIDTH:0]      b_difference;
  logic signed [PART_WIDTH-1:0] common;
  logic signed [PART_WIDTH-1:0] real_part;
  logic signed [PART_WIDTH-1:0] imag_part;

  assign b_sum = {b_i[B_WIDTH-1], b_i} + {b_q[B_WIDTH-1], b_q};
  assign b_difference = {b_q[B_WIDTH-1], b_q} - {b_i[B_WIDTH-1], b_i};

  always_ff @(posedge clk) begin
    if (parts_load) begin
      common <= b_i * a_sum;
      real_part <= a_q * b_sum;
      imag_part <= a_i * b_difference;
    end
  end

  // Difference and sum
  always_ff @(posedge clk) begin
    if (product_load) begin
      product_i <= common - real_part;
      product_q <= common + imag_part;
    end
  end

endmodule
