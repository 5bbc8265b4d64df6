// One-read one-write 64x64 memory

module ram_1r1w_64x64 (
  input  logic        clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_en),
    .rclk      (clk),
    .waddr_in  (write_addr),
    .wen_in    (write_en),
    .wclk      (clk),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
