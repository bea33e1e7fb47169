// ---------------------------------------------------------------------------
// clk_inv.sv : inverter on a clock path
// ---------------------------------------------------------------------------
module clk_inv (
  input  logic a,
  output logic y
);

  sg13g2_inv_2 u_cell (
    .A (a),
    .Y (y)
  );

endmodule
