// Metal-programmable constant bit, a tie-low and a tie-high cell side by side.
module chest_metal_bit (
  output logic value
);

  sg13g2_tielo u_low (
    .L_LO (value)
  );

  // The tie-high output is left open on purpose. A metal-only change moves
  // value from L_LO to L_HI, so both cells must stay in the layout.
  sg13g2_tiehi u_high (
    .L_HI ()
  );

endmodule
