// ---------------------------------------------------------------------------
// clk_cells.sv : kit clock cells for Verilator unit benches
// ---------------------------------------------------------------------------
// The kit's own models use user primitives, which Verilator does not read.
// The four-state simulator runs the benches on the kit models instead.

module sg13g2_nand2_2 (
  output wire Y,
  input  wire A,
  input  wire B
);
  assign Y = ~(A & B);
endmodule

module sg13g2_nand2b_2 (
  output wire Y,
  input  wire A_N,
  input  wire B
);
  assign Y = ~(~A_N & B);
endmodule

module sg13g2_inv_2 (
  output wire Y,
  input  wire A
);
  assign Y = ~A;
endmodule

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_4 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule
