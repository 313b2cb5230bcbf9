module revision_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // both ties stay whatever the value, so that a new revision moves only the short wire to one of them
  sg13g2_tiehi u_high (
    .L_HI(high)
  );

  sg13g2_tielo u_low (
    .L_LO(low)
  );

  assign value = VALUE ? high : low;

endmodule
