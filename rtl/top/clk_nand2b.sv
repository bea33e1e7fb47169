// ---------------------------------------------------------------------------
// clk_nand2b.sv : NAND with one inverted input on a clock path
// ---------------------------------------------------------------------------
module clk_nand2b (
  input  logic a_n,
  input  logic b,
  output logic y
);

  sg13g2_nand2b_2 u_cell (
    .A_N (a_n),
    .B   (b),
    .Y   (y)
  );

endmodule
