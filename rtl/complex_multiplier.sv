// Pipelined complex multiplier

module complex_multiplier #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a_i,
  input  logic signed [A_WIDTH-1:0]         a_q,
  input  logic signed [B_WIDTH-1:0]         b_i,
  input  logic signed [B_WIDTH-1:0]         b_q,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_i,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_q
);

  localparam int PART_WIDTH = A_WIDTH + B_WIDTH;

  // Partial products
  logic signed [PART_WIDTH-1:0] real_real;
  logic signed [PART_WIDTH-1:0] imag_imag;
  logic signed [PART_WIDTH-1:0] real_imag;
  logic signed [PART_WIDTH-1:0] imag_real;

  always_ff @(posedge clk) begin
    real_real <= a_i * b_i;
    imag_imag <= a_q * b_q;
    real_imag <= a_i * b_q;
    imag_real <= a_q * b_i;
  end

  // Sum and difference
  always_ff @(posedge clk) begin
    product_i <= {real_real[PART_WIDTH-1], real_real} - {imag_imag[PART_WIDTH-1], imag_imag};
    product_q <= {real_imag[PART_WIDTH-1], real_imag} + {imag_real[PART_WIDTH-1], imag_real};
  end

endmodule
