// East link

module link_east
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

  // outgoing posteriors
  output logic                    post_read,
  output logic [4:0]              post_read_column,
  input  logic [LANES*POST_W-1:0] post_read_data,

  // outgoing records
  output logic                    record_read,
  output logic                    record_read_macro,
  output logic [3:0]              record_read_addr,
  input  logic [255:0]            record_read_data,

  // stored rotation of the outgoing column
  output logic [4:0]              tag_column,
  input  logic [5:0]              tag_rotation,

  // decode messages
  input  logic                    message_old,
  input  logic [2:0]              message_old_row,
  input  logic [LINK_W-1:0]       c2v_old,
  input  logic                    message_new,
  input  logic [2:0]              message_new_row,
  input  logic [LINK_W-1:0]       c2v_new,
  input  logic                    expect_v2c,
  input  logic [2:0]              expect_row,
  output logic [LINK_W-1:0]       east_message,

  // pins
  output logic [LINK_W-1:0]       east_out_data,
  output logic                    east_out_valid,
  output logic [TAG_W-1:0]        east_out_tag,
  input  logic [LINK_W-1:0]       east_in_data,
  input  logic                    east_in_valid,
  input  logic [TAG_W-1:0]        east_in_tag
);

  // Column 0 is read in the first cycle of the phase and feeds beat 0 from
  // the macro output, a cycle before it reaches the column register. The
  // late shift strobe reaches no macro pin this way.
  logic [4:0] out_column;

  assign post_read = shift_active
                     && (step == 6'd0 || step == 6'd3 || (step[0] && step >= 6'd7 && step <= 6'd49));
  assign post_read_column = out_column;

  always_ff @(posedge clk) begin
    if (!shift_active) begin
      out_column <= '0;
    end else if (post_read) begin
      out_column <= out_column + 5'd1;
    end
  end

  // hold each column for its units
  logic                    column_load;
  logic                    clk_column;
  logic [LANES*POST_W-1:0] column;

  always_ff @(posedge clk) begin
    if (!pipeline_rst_n) begin
      column_load <= 1'b0;
    end else begin
      column_load <= post_read;
    end
  end

  clock_gate u_gate_column (
    .clk        (clk),
    .enable     (column_load),
    .test_enable(test_enable),
    .gated_clk  (clk_column)
  );

  always_ff @(posedge clk_column) begin
    column <= post_read_data;
  end

  // outgoing record words, whole in beats 0 to 7 and by halves after
  logic [2:0] out_row;
  logic [2:0] out_slot;

  assign record_read = shift_active && (step <= 6'd7 || (!step[0] && step <= 6'd50));
  assign record_read_macro = out_row[0];
  assign record_read_addr = sched_record_base(out_row) + {1'b0, out_slot};

  always_ff @(posedge clk) begin
    if (!shift_active) begin
      out_row <= '0;
      out_slot <= '0;
    end else if (record_read) begin
      if (out_slot == 3'd4) begin
        out_row <= out_row + 3'd1;
        out_slot <= '0;
      end else begin
        out_slot <= out_slot + 3'd1;
      end
    end
  end

  // beat assembly
  logic                  shift_load;
  logic [5:0]            beat;
  logic                  early;
  logic [1:0]            unit;
  logic [LINK_W-1:0]     beat_data;
  logic                  clk_hold;
  logic [127:0]          hold;

  assign shift_load = shift_active && step >= 6'd1 && step <= 6'(SHIFT_BEATS);
  assign beat = step - 6'd1;
  assign early = beat < 6'd8;
  assign unit = early ? beat[1:0] : {beat[0], 1'b0};

  // look up each column's rotation a cycle before its beat
  logic [5:0] beat_rotation;

  assign tag_column = step[4:0];

  always_ff @(posedge clk) begin
    beat_rotation <= tag_rotation;
  end

  always_comb begin
    beat_data[127:0] = beat == 6'd0 ? post_read_data[127:0] : column[int'(unit)*128 +: 128];
    if (early) begin
      beat_data[383:128] = record_read_data;
    end else begin
      beat_data[255:128] = column[(int'(beat[0]) * 2 + 1) * 128 +: 128];
      beat_data[383:256] = beat[0] ? hold : record_read_data[127:0];
    end
  end

  clock_gate u_gate_hold (
    .clk        (clk),
    .enable     (shift_load && !early && !beat[0]),
    .test_enable(test_enable),
    .gated_clk  (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold <= record_read_data[255:128];
  end

  // output register, shared by shift beats and decode messages
  logic              out_load;
  logic              clk_out;
  logic [LINK_W-1:0] message;

  assign out_load = shift_load || message_old || message_new;
  assign message = !position_valid ? '0 : message_old ? c2v_old : c2v_new;

  clock_gate u_gate_out (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(test_enable),
    .gated_clk  (clk_out)
  );

  always_ff @(posedge clk_out) begin
    east_out_data <= shift_load ? beat_data : message;
  end

  // Qualify message valids with the decode phase. Pipeline state is reset a
  // cycle after rst_n and must not reach the pins meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_out_valid <= 1'b0;
    end else begin
      east_out_valid <= shift_load || ((message_old || message_new) && decode_active);
    end
  end

  always_ff @(posedge clk) begin
    if (!pipeline_rst_n) begin
      east_out_tag <= '0;
    end else if (shift_load) begin
      east_out_tag <= {1'b1, position_valid, beat < 6'(COLUMNS) ? beat_rotation : 6'd0};
    end else if (message_old) begin
      east_out_tag <= {1'b0, position_valid, 2'd0, 1'b0, message_old_row};
    end else if (message_new) begin
      east_out_tag <= {1'b0, position_valid, 2'd2, 1'b0, message_new_row};
    end
  end

  assign east_message = east_in_data;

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

  // v2c answers arrive exactly in their scheduled cycle
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && pipeline_rst_n) begin
      assert (east_in_valid == expect_v2c)
        else $error("east_in_valid %0b where %0b was scheduled", east_in_valid, expect_v2c);
      if (expect_v2c) begin
        assert (east_in_tag[7] == 1'b0 && east_in_tag[5:3] == 3'b010 && east_in_tag[2:0] == expect_row)
          else $error("east_in_tag %02x where v2c of row %0d was scheduled", east_in_tag, expect_row);
      end
    end
  end

  // the lanes form c2v_old messages from the odd rows' records only
  always_ff @(posedge clk) begin
    if (reset_seen && pipeline_rst_n && message_old) begin
      assert (message_old_row[0])
        else $error("c2v_old message of even row %0d", message_old_row);
    end
  end
`endif

endmodule
