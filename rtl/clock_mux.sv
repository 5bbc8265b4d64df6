// Static clock multiplexer

module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Select changes only while both clocks are held low, so a plain AND-OR
  // cell needs no glitch protection.
  INVx1_ASAP7_75t_R u_invert (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_a),
    .A2(select_n),
    .B1(clk_b),
    .B2(select),
    .Y (clk_out)
  );

endmodule
