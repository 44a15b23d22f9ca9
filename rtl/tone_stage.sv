// Tone stream register

module tone_stage (
  input  logic         clk,
  input  logic [268:0] tone_in,
  output logic [268:0] tone_out
);

  always_ff @(posedge clk) begin
    tone_out <= tone_in;
  end

endmodule
