// Check-node lane

module check_lane
  import ldpc_pkg::*;
(
  input  logic                clk_pipe,
  input  logic                clk_node,
  input  logic                clk_final,
  input  logic                clk_state,
  input  logic                clk_copy,

  // c2v_old from the row's record
  input  logic [RECORD_W-1:0] record_even,
  input  logic [RECORD_W-1:0] record_odd,
  input  logic                old_odd,
  input  logic [2:0]          old_edge,
  output logic [LLR_W-1:0]    c2v_old_state,

  // subtract
  input  logic [POST_W-1:0]   posterior,
  output logic [LLR_W-1:0]    v2c,

  // check-node update
  input  logic                node_first,
  input  logic                node_coupled,
  input  logic [2:0]          node_edge,
  input  logic [LLR_W-1:0]    east_message,

  // finalization
  output logic [RECORD_W-1:0] record_new,
  output logic [LLR_W-1:0]    c2v_new_state,

  // posterior add
  input  logic                select_state,
  input  logic [2:0]          select_edge,
  input  logic [LLR_W-1:0]    fifo_v2c,
  input  logic                add_state,
  output logic [POST_W-1:0]   sum,

  // posterior written, kept for the bypass
  input  logic [POST_W-1:0]   written,
  output logic [POST_W-1:0]   sum_copy
);

  localparam logic [MAG_W-1:0] MAG_MAX = '1;
  localparam int STATE_EDGE = EDGES - 1;

  logic [RECORD_W-1:0] record;
  logic [MAG_W-1:0]    old_magnitude;
  logic [LLR_W-1:0]    c2v_old_next;
  logic [LLR_W-1:0]    c2v_old;

  // form c2v_old
  assign record = old_odd ? record_odd : record_even;
  assign old_magnitude = record[12:10] == old_edge ? record[9:5] : record[4:0];
  assign c2v_old_next = apply_sign(record[13 + int'(old_edge)], old_magnitude);

  always_ff @(posedge clk_pipe) begin
    c2v_old <= c2v_old_next;
  end

  // Coupled rows are odd and end on the state column. Their east message is
  // therefore formed from the odd record and the last edge alone.
  assign c2v_old_state = apply_sign(record_odd[13 + STATE_EDGE],
                                    record_odd[12:10] == 3'(STATE_EDGE) ? record_odd[9:5] : record_odd[4:0]);

  // v2c = sat6(P - c2v_old)
  logic signed [8:0] difference;
  logic [LLR_W-1:0]  v2c_next;

  assign difference = $signed({posterior[POST_W-1], posterior}) - $signed({{3{c2v_old[LLR_W-1]}}, c2v_old});

  always_comb begin
    if (difference > 9'sd31) begin
      v2c_next = 6'sd31;
    end else if (difference < -9'sd31) begin
      v2c_next = -6'sd31;
    end else begin
      v2c_next = difference[LLR_W-1:0];
    end
  end

  always_ff @(posedge clk_pipe) begin
    v2c <= v2c_next;
  end

  // check-node update, ties keep the earlier edge
  logic [LLR_W-1:0] node_value;
  logic [MAG_W-1:0] magnitude;
  logic [MAG_W-1:0] min1;
  logic [MAG_W-1:0] min2;
  logic [2:0]       index;
  logic [EDGES-1:0] signs;
  logic [MAG_W-1:0] base_min1;
  logic [MAG_W-1:0] base_min2;
  logic [2:0]       base_index;

  assign node_value = node_coupled ? east_message : v2c;
  assign magnitude = node_value[LLR_W-1] ? MAG_W'(-node_value) : node_value[MAG_W-1:0];
  assign base_min1 = node_first ? MAG_MAX : min1;
  assign base_min2 = node_first ? MAG_MAX : min2;
  assign base_index = node_first ? 3'd0 : index;

  always_ff @(posedge clk_node) begin
    if (magnitude < base_min1) begin
      min1 <= magnitude;
      min2 <= base_min1;
      index <= node_edge;
    end else begin
      min1 <= base_min1;
      min2 <= magnitude < base_min2 ? magnitude : base_min2;
      index <= base_index;
    end
    signs[node_edge] <= node_value[LLR_W-1];
  end

  // The state edge's v2c is kept here instead of in the FIFO, so the add can
  // use it one cycle after finalization.
  logic [LLR_W-1:0] v2c_state;

  always_ff @(posedge clk_state) begin
    v2c_state <= v2c;
  end

  // finalization with the offset
  logic [MAG_W-1:0] final_min1;
  logic [MAG_W-1:0] final_min2;
  logic             parity;

  assign final_min1 = min1 > MAG_W'(OFFSET) ? min1 - MAG_W'(OFFSET) : '0;
  assign final_min2 = min2 > MAG_W'(OFFSET) ? min2 - MAG_W'(OFFSET) : '0;
  assign parity = ^signs;

  always_ff @(posedge clk_final) begin
    record_new <= {signs ^ {EDGES{parity}}, index, final_min2, final_min1};
  end

  assign c2v_new_state = apply_sign(parity ^ signs[STATE_EDGE],
                                    index == 3'(STATE_EDGE) ? final_min2 : final_min1);

  // select c2v_new a cycle ahead of its add
  logic [MAG_W-1:0] new_magnitude;
  logic [LLR_W-1:0] c2v_add;

  assign new_magnitude = record_new[12:10] == select_edge ? record_new[9:5] : record_new[4:0];

  always_ff @(posedge clk_pipe) begin
    if (select_state) begin
      c2v_add <= c2v_new_state;
    end else begin
      c2v_add <= apply_sign(record_new[13 + int'(select_edge)], new_magnitude);
    end
  end

  // posterior add
  logic [LLR_W-1:0] add_v2c;

  assign add_v2c = add_state ? v2c_state : fifo_v2c;

  // Both terms are within +-31, so the sum never reaches sat8's limits.
  always_ff @(posedge clk_pipe) begin
    sum <= POST_W'($signed(add_v2c)) + POST_W'($signed(c2v_add));
  end

  always_ff @(posedge clk_copy) begin
    sum_copy <= written;
  end

  function automatic logic [LLR_W-1:0] apply_sign(input logic negative, input logic [MAG_W-1:0] value);
    apply_sign = negative ? -{1'b0, value} : {1'b0, value};
  endfunction

endmodule
