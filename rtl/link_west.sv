// West link

module link_west
  import ldpc_pkg::*;
  import ldpc_sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    shift_start,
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
  input  logic                    answer,
  input  logic [2:0]              answer_row,
  input  logic [LINK_W-1:0]       v2c,
  input  logic                    expect_new,
  input  logic [2:0]              expect_new_row,
  output logic [LINK_W-1:0]       west_message,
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
  assign early = beat < 6'd8;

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

  assign post_write = shift_active
                      && (step == 6'd6 || step == 6'd10 || (!step[0] && step >= 6'd12 && step <= 6'd54));
  assign post_write_column = in_column;

  always_ff @(posedge clk) begin
    if (shift_start) begin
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
    if (!rst_n || shift_start) begin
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
    if (shift_start) begin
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

  assign record_write = shift_active
                        && ((step >= 6'd5 && step <= 6'd7) || (!step[0] && step >= 6'd8 && step <= 6'd50)
                            || step >= 6'd51);
  assign record_write_macro = write_row[0];
  assign record_write_addr = sched_record_base(write_row) + {1'b0, write_slot};
  assign record_write_data = buffer[write_slot];

  always_ff @(posedge clk) begin
    if (shift_start) begin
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
  assign west_message = west_in_data;
  assign coupled_accept = west_in_valid && west_in_tag[6];
  assign west_out_data = v2c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_out_valid <= 1'b0;
      west_out_tag <= '0;
    end else begin
      west_out_valid <= answer;
      if (answer) begin
        west_out_tag <= {1'b0, position_valid, 2'd1, 1'b0, answer_row};
      end
    end
  end

  // messages and beats arrive exactly in their scheduled cycles
  always_ff @(posedge clk) begin
    if (rst_n) begin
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

endmodule
