// Cyclic lane rotator

module rotator
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic [5:0]              amount,
  input  logic                    bypass_add,
  input  logic                    bypass_copy,
  input  logic [LANES*POST_W-1:0] read_data,
  input  logic [LANES*POST_W-1:0] add_data,
  input  logic [LANES*POST_W-1:0] copy_data,
  output logic [LANES*POST_W-1:0] rotated_next,
  output logic [LANES*POST_W-1:0] rotated
);

  logic [LANES*POST_W-1:0] source;
  logic [LANES*POST_W-1:0] coarse_next;
  logic [LANES*POST_W-1:0] coarse;
  logic [2:0]              fine_amount;

  // select read data or a bypassed posterior
  always_comb begin
    if (bypass_add) begin
      source = add_data;
    end else if (bypass_copy) begin
      source = copy_data;
    end else begin
      source = read_data;
    end
  end

  // rotate left by 32, 16 and 8 lanes
  always_comb begin
    coarse_next = source;
    for (int level = 5; level >= 3; level--) begin
      if (amount[level]) begin
        coarse_next = rotate_left(coarse_next, level);
      end
    end
  end

  always_ff @(posedge clk) begin
    coarse <= coarse_next;
    fine_amount <= amount[2:0];
  end

  // rotate left by 4, 2 and 1 lanes
  always_comb begin
    rotated_next = coarse;
    for (int level = 2; level >= 0; level--) begin
      if (fine_amount[level]) begin
        rotated_next = rotate_left(rotated_next, level);
      end
    end
  end

  always_ff @(posedge clk) begin
    rotated <= rotated_next;
  end

  // lane i takes lane i + 2^level
  function automatic logic [LANES*POST_W-1:0] rotate_left(input logic [LANES*POST_W-1:0] value, input int level);
    int width;
    width = POST_W << level;
    rotate_left = (value >> width) | (value << (LANES * POST_W - width));
  endfunction

endmodule
