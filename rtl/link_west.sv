// West link

module link_west
  import ldpc_pkg::*;
  import ldpc_sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pipeline_rst_n,
  input  logic                    test_enable,
  input  logic                    decode_active,
  input  logic                    shift_active,
  input  logic [5:0]              step,
  input  logic                    position_valid,

  // incoming posteriors
  output logic                    post_write,
  output logic [4:0]              post_write_column,
  output logic [LANES*POST_W-1:0] post_write_data,

  // incoming records
  output logic                    record_write,
  output logic                    record_write_macro,
  output logic [3:0]              record_write_addr,
  output logic [255:0]            record_write_data,

  // stored rotation of the incoming column
  output logic                    tag_write,
  output logic [4:0]              tag_write_column,
  output logic [5:0]              tag_write_rotation,
  output logic                    incoming_valid,

  // decode messages
  input  logic                    coupled_read,
  input  logic [LANES*POST_W-1:0] posterior_next,
  input  logic                    answer,
  input  logic [2:0]              answer_row,
  input  logic                    expect_new,
  input  logic [2:0]              expect_new_row,
  output logic [LANES*POST_W-1:0] coupled_sum,
  output logic                    coupled_accept,

  // pins
  input  logic [LINK_W-1:0]       west_in_data,
  input  logic                    west_in_valid,
  input  logic [TAG_W-1:0]        west_in_tag,
  output logic [LINK_W-1:0]       west_out_data,
  output logic                    west_out_valid,
  output logic [TAG_W-1:0]        west_out_tag
);

  logic       beat_active;
  logic [5:0] beat;
  logic       early;

  assign beat_active = shift_active && step >= 6'd2 && step <= 6'(SHIFT_BEATS + 1);
  assign beat = step - 6'd2;

  // Decode the wide selects and the write strobes a cycle ahead. The step
  // advances in every cycle of the shift phase, and none of them is used in
  // its first two cycles.
  always_ff @(posedge clk) begin
    early <= step >= 6'd1 && step <= 6'd8;
    post_write <= shift_active && (step == 6'd5 || step == 6'd9 || (step[0] && step >= 6'd11 && step <= 6'd53));
    record_write <= shift_active && ((step >= 6'd4 && step <= 6'd6) || (step[0] && step >= 6'd7 && step <= 6'd49)
                                     || (step >= 6'd50 && step <= 6'd54));
  end

  // assemble columns from units, one a beat up to beat 7 and two after
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic         clk_quarter;
    logic         load;
    logic [127:0] units;

    assign load = beat_active && (early ? beat[1:0] == 2'(quarter) : beat[0] == quarter[1]);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_enable),
      .gated_clk  (clk_quarter)
    );

    always_ff @(posedge clk_quarter) begin
      if (quarter[0] && !early) begin
        units <= west_in_data[255:128];
      end else begin
        units <= west_in_data[127:0];
      end
    end

    assign post_write_data[quarter*128 +: 128] = units;
  end

  // write each column in the cycle after its last unit
  logic [4:0] in_column;

  assign post_write_column = in_column;

  always_ff @(posedge clk) begin
    if (!shift_active) begin
      in_column <= '0;
    end else if (post_write) begin
      in_column <= in_column + 5'd1;
    end
  end

  // rotation and valid bit from the tags
  assign tag_write = beat_active && beat < 6'(COLUMNS);
  assign tag_write_column = beat[4:0];
  assign tag_write_rotation = west_in_tag[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else if (beat_active && beat == 6'd0) begin
      incoming_valid <= west_in_valid && west_in_tag[6];
    end
  end

  // Incoming record words wait one row before they are written, so that each
  // write goes to the macro that the outgoing stream is not reading.
  logic [2:0]   in_slot;
  logic [255:0] buffer [5];

  always_ff @(posedge clk) begin
    if (!shift_active) begin
      in_slot <= '0;
    end else if (beat_active && (early || beat[0])) begin
      in_slot <= in_slot == 3'd4 ? 3'd0 : in_slot + 3'd1;
    end
  end

  for (genvar slot = 0; slot < 5; slot++) begin : g_slot
    logic         clk_low;
    logic         clk_high;
    logic [127:0] low;
    logic [127:0] high;

    clock_gate u_gate_low (
      .clk        (clk),
      .enable     (beat_active && in_slot == 3'(slot) && (early || !beat[0])),
      .test_enable(test_enable),
      .gated_clk  (clk_low)
    );

    clock_gate u_gate_high (
      .clk        (clk),
      .enable     (beat_active && in_slot == 3'(slot) && (early || beat[0])),
      .test_enable(test_enable),
      .gated_clk  (clk_high)
    );

    always_ff @(posedge clk_low) begin
      low <= early ? west_in_data[255:128] : west_in_data[383:256];
    end

    always_ff @(posedge clk_high) begin
      high <= west_in_data[383:256];
    end

    assign buffer[slot] = {high, low};
  end

  // write row r while the outgoing stream reads row r+1
  logic [2:0] write_row;
  logic [2:0] write_slot;

  assign record_write_macro = write_row[0];
  assign record_write_addr = sched_record_base(write_row) + {1'b0, write_slot};
  assign record_write_data = buffer[write_slot];

  always_ff @(posedge clk) begin
    if (!shift_active) begin
      write_row <= '0;
      write_slot <= '0;
    end else if (record_write) begin
      if (write_slot == 3'd4) begin
        write_row <= write_row + 3'd1;
        write_slot <= '0;
      end else begin
        write_slot <= write_slot + 3'd1;
      end
    end
  end

  // decode messages
  assign coupled_accept = west_in_valid && west_in_tag[6];

  // The column owner's coupled subtract and add sit beside the west pins,
  // which keeps the message paths short. Their posterior is copied here from
  // the rotator a cycle earlier, when the wire across the partition has a
  // whole cycle.
  logic                    clk_posterior;
  logic [LANES*POST_W-1:0] posterior;

  clock_gate u_gate_posterior (
    .clk        (clk),
    .enable     (coupled_read),
    .test_enable(test_enable),
    .gated_clk  (clk_posterior)
  );

  always_ff @(posedge clk_posterior) begin
    posterior <= posterior_next;
  end

  // An empty column owner answers v2c = 0, which leaves the row owner's
  // minimum at 0 so that its row passes no belief.
  logic                   clk_answer;
  logic [LANES*LLR_W-1:0] answer_next;
  logic [LANES*LLR_W-1:0] answer_v2c;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [8:0] difference;
      difference = $signed({posterior[lane*POST_W + POST_W - 1], posterior[lane*POST_W +: POST_W]})
                   - $signed({{3{west_in_data[lane*LLR_W + LLR_W - 1]}}, west_in_data[lane*LLR_W +: LLR_W]});
      if (!position_valid) begin
        answer_next[lane*LLR_W +: LLR_W] = '0;
      end else if (difference > 9'sd31) begin
        answer_next[lane*LLR_W +: LLR_W] = 6'sd31;
      end else if (difference < -9'sd31) begin
        answer_next[lane*LLR_W +: LLR_W] = -6'sd31;
      end else begin
        answer_next[lane*LLR_W +: LLR_W] = difference[LLR_W-1:0];
      end
    end
  end

  clock_gate u_gate_answer (
    .clk        (clk),
    .enable     (answer),
    .test_enable(test_enable),
    .gated_clk  (clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    answer_v2c <= answer_next;
  end

  assign west_out_data = answer_v2c;

  // P' = v2c + c2v_new, both within +-31, so sat8 never applies
  logic clk_sum;

  clock_gate u_gate_sum (
    .clk        (clk),
    .enable     (expect_new),
    .test_enable(test_enable),
    .gated_clk  (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    for (int lane = 0; lane < LANES; lane++) begin
      coupled_sum[lane*POST_W +: POST_W] <= POST_W'($signed(answer_v2c[lane*LLR_W +: LLR_W]))
                                            + POST_W'($signed(west_in_data[lane*LLR_W +: LLR_W]));
    end
  end

  // Qualify the valid with the decode phase. Pipeline state is reset a cycle
  // after rst_n and must not reach the pins meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_out_valid <= 1'b0;
    end else begin
      west_out_valid <= answer && decode_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!pipeline_rst_n) begin
      west_out_tag <= '0;
    end else if (answer) begin
      west_out_tag <= {1'b0, position_valid, 2'd1, 1'b0, answer_row};
    end
  end

`ifndef SYNTHESIS
  // Judge only after a reset of several cycles. Every flop starts random,
  // and the reset itself can be low by chance in the first cycles.
  int reset_length = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_length <= pipeline_rst_n ? 0 : reset_length + 1;
    if (reset_length >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  // messages and beats arrive exactly in their scheduled cycles
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && pipeline_rst_n) begin
      assert (west_in_valid == (answer || expect_new || beat_active))
        else $error("west_in_valid %0b out of schedule", west_in_valid);
      if (answer) begin
        assert (west_in_tag[7] == 1'b0 && west_in_tag[5:3] == 3'b000 && west_in_tag[2:0] == answer_row)
          else $error("west_in_tag %02x where c2v_old of row %0d was scheduled", west_in_tag, answer_row);
      end
      if (expect_new) begin
        assert (west_in_tag[7] == 1'b0 && west_in_tag[5:3] == 3'b100 && west_in_tag[2:0] == expect_new_row)
          else $error("west_in_tag %02x where c2v_new of row %0d was scheduled", west_in_tag, expect_new_row);
      end
      if (beat_active) begin
        assert (west_in_tag[7] == 1'b1)
          else $error("west_in_tag %02x where shift beat %0d was scheduled", west_in_tag, beat);
      end
    end
  end
`endif

endmodule
