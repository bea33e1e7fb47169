// ---------------------------------------------------------------------------
// clk_buf.sv : buffer on a clock path
// ---------------------------------------------------------------------------
module clk_buf (
  input  logic a,
  output logic y
);

  sg13g2_buf_4 u_cell (
    .A (a),
    .X (y)
  );

endmodule
