// Metal-programmable constant: a tie-high and a tie-low cell, of which VALUE picks the driver
module trv_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both cells are placed whatever VALUE is. A metal-only change flips the bit by moving the
  // output net to the other cell, whose own output is left open until then.
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
