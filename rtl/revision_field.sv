// Metal revision field

module revision_field #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] value
);

  // Place a pair of tie cells for each bit
  // Both cells of a pair are kept, so that a change of metal alone can move the bit's net to the
  // other one. The layout finds the pairs by their instance names.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI(high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
