// v2c message store

module v2c_fifo
  import ldpc_pkg::*;
(
  input  logic                   clk,

  // written at the subtract, read in add order
  input  logic                   write_en,
  input  logic [5:0]             write_addr,
  input  logic [LANES*LLR_W-1:0] write_data,
  input  logic                   read_en,
  input  logic [5:0]             read_addr,

  // memory test
  input  logic                   rst_n,
  input  logic                   bist_en,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [5:0]             bist_addr,
  input  logic                   bist_data,

  output logic [LANES*LLR_W-1:0] read_data
);

  localparam int MACROS = LANES * LLR_W / 64;

  logic                   macro_read;
  logic [5:0]             macro_read_addr;
  logic                   macro_write;
  logic [5:0]             macro_write_addr;
  logic [LANES*LLR_W-1:0] macro_write_data;

  // Each memory registers its own BIST select from the port, in step with
  // the collar, so the select tree stays beside its macros.
  logic bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_en;
    end
  end

  assign macro_read = bist_active ? bist_read : read_en;
  assign macro_read_addr = bist_active ? bist_addr : read_addr;
  assign macro_write = bist_active ? bist_write : write_en;
  assign macro_write_addr = bist_active ? bist_addr : write_addr;
  assign macro_write_data = bist_active ? {LANES*LLR_W{bist_data}} : write_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    ram_1r1w_64x64 u_ram (
      .clk       (clk),
      .read_en   (macro_read),
      .read_addr (macro_read_addr),
      .read_data (read_data[macro*64 +: 64]),
      .write_en  (macro_write),
      .write_addr(macro_write_addr),
      .write_data(macro_write_data[macro*64 +: 64])
    );
  end

endmodule
