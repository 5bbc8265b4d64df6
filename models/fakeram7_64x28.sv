// Single-port memory model, fakeram7_64x28 pins

// Include the bench's fault settings here, because the macro models are
// compiled ahead of the bench files.
`include "tb/memory_fault_pkg.sv"

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [27:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [27:0] memory [0:63];

  // write or read one word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= (memory[addr_in] | memory_fault_pkg::ram28_stuck_one) & ~memory_fault_pkg::ram28_stuck_zero;
      end
    end
  end

endmodule
