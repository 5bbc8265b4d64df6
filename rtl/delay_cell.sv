// Clock delay cell

module delay_cell (
  input  logic in,
  output logic out
);

  HB4xp67_ASAP7_75t_R u_buffer (
    .A(in),
    .Y(out)
  );

endmodule
