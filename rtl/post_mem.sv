// Posterior memory

module post_mem
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    half,

  // decode read and write, current half
  input  logic                    read_en,
  input  logic [4:0]              read_column,
  input  logic                    write_en,
  input  logic [4:0]              write_column,
  input  logic [LANES*POST_W-1:0] write_data,

  // shift stream, read current half and write the other
  input  logic                    shift_read,
  input  logic [4:0]              shift_read_column,
  input  logic                    shift_write,
  input  logic [4:0]              shift_write_column,
  input  logic [LANES*POST_W-1:0] shift_write_data,

  // memory test
  input  logic                    rst_n,
  input  logic                    bist_en,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [5:0]              bist_addr,
  input  logic                    bist_data,

  output logic [LANES*POST_W-1:0] read_data
);

  localparam int MACROS = LANES * POST_W / 64;

  logic        macro_read;
  logic [5:0]  macro_read_addr;
  logic        macro_write;
  logic [5:0]  macro_write_addr;
  logic [LANES*POST_W-1:0] macro_write_data;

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

  // select port owners
  always_comb begin
    if (bist_active) begin
      macro_read = bist_read;
      macro_read_addr = bist_addr;
      macro_write = bist_write;
      macro_write_addr = bist_addr;
      macro_write_data = {LANES*POST_W{bist_data}};
    end else begin
      macro_read = read_en || shift_read;
      macro_read_addr = {half, shift_read ? shift_read_column : read_column};
      macro_write = write_en || shift_write;
      macro_write_addr = shift_write ? {!half, shift_write_column} : {half, write_column};
      macro_write_data = shift_write ? shift_write_data : write_data;
    end
  end

  // eight lanes of eight bits in each macro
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
