// Memory test collar

module mbist_collar
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // pins
  input  logic                    bist_en,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic                    bist_data,
  input  logic [5:0]              bist_addr,
  output logic [PART_MACROS-1:0]  bist_fail,

  // macro access
  output logic                    test_write,
  output logic                    test_read,
  output logic                    test_data,
  output logic [5:0]              test_addr,

  // macro read data, in macro order
  input  logic [LANES*POST_W-1:0] post_data,
  input  logic [LANES*LLR_W-1:0]  fifo_data,
  input  logic [511:0]            check_data
);

  localparam int POST_MACROS = LANES * POST_W / 64;
  localparam int FIFO_MACROS = LANES * LLR_W / 64;

  // register the access one cycle ahead of the macros
  logic test_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      test_read <= 1'b0;
    end else begin
      test_active <= bist_en;
      test_read <= bist_en && bist_read;
    end
  end

  always_ff @(posedge clk) begin
    test_write <= bist_write;
    test_data <= bist_data;
    test_addr <= bist_addr;
  end

  // compare in the cycle after each read
  logic compare;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= test_read;
    end
  end

  always_ff @(posedge clk) begin
    expected <= test_data;
  end

  logic [PART_MACROS-1:0] mismatch;

  always_comb begin
    for (int macro = 0; macro < POST_MACROS; macro++) begin
      mismatch[macro] = post_data[macro*64 +: 64] != {64{expected}};
    end
    for (int macro = 0; macro < FIFO_MACROS; macro++) begin
      mismatch[POST_MACROS + macro] = fifo_data[macro*64 +: 64] != {64{expected}};
    end
    for (int macro = 0; macro < 2; macro++) begin
      mismatch[POST_MACROS + FIFO_MACROS + macro] = check_data[macro*256 +: 256] != {256{expected}};
    end
  end

  // Each comparison is registered beside its macro and joins the sticky
  // failures a cycle later. The failure flops can then sit at the pins with
  // rst_n and bist_en.
  logic                   compare_late;
  logic [PART_MACROS-1:0] failed_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_late <= 1'b0;
    end else begin
      compare_late <= compare;
    end
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      failed_read <= mismatch;
    end
  end

  // sticky failures, cleared as bist_en rises
  always_ff @(posedge clk) begin
    if (!rst_n || (bist_en && !test_active)) begin
      bist_fail <= '0;
    end else if (compare_late) begin
      bist_fail <= bist_fail | failed_read;
    end
  end

endmodule
