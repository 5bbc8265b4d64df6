// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // sample the foreign signal, then settle for one cycle
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
