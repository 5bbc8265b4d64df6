// Single-port 64x256 memory

module ram_sp_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_en,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .rd_out (read_data),
    .addr_in(addr),
    .we_in  (write_en),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

endmodule
