// State column hazards and stored rotations

module hazard_unit
  import ldpc_pkg::*;
(
  input  logic       clk,
  input  logic       pipeline_rst_n,
  input  logic       position_swap,

  // issue
  input  logic       issue_request,
  input  logic       issue_state,
  input  logic [4:0] issue_column,
  input  logic [5:0] issue_shift,
  output logic       stall,
  output logic [5:0] rotate_amount,
  output logic       bypass_add,
  output logic       bypass_copy,

  // coupled write held back
  input  logic       suppress,
  input  logic       suppress_column,

  // shift tags
  input  logic [4:0] tag_read_column,
  output logic [5:0] tag_read_rotation,
  input  logic       tag_write,
  input  logic [4:0] tag_write_column,
  input  logic [5:0] tag_write_rotation
);

  localparam int STATES = COLUMNS - TRANSMITTED;

  logic [5:0] rotation [COLUMNS];
  logic [5:0] incoming [COLUMNS];
  logic [3:0] age [STATES];
  logic       pending [STATES];
  logic [5:0] saved [STATES];

  logic       fire;
  logic       state_index;
  logic [5:0] stored;

  assign state_index = issue_column[0];
  assign stored = rotation[issue_column];

  // A state read less than six cycles after the previous one would miss the
  // add, so it waits. Ages six and seven take the add register or its copy.
  assign stall = issue_request && issue_state && age[state_index] <= 4'd5;
  assign fire = issue_request && !stall;

  // rotation into the wanted shift
  always_ff @(posedge clk) begin
    rotate_amount <= issue_shift - stored;
  end

  always_ff @(posedge clk) begin
    if (!pipeline_rst_n) begin
      bypass_add <= 1'b0;
      bypass_copy <= 1'b0;
    end else begin
      bypass_add <= fire && issue_state && pending[state_index] && age[state_index] == 4'd6;
      bypass_copy <= fire && issue_state && pending[state_index] && age[state_index] == 4'd7;
    end
  end

  // in-flight state columns
  always_ff @(posedge clk) begin
    for (int index = 0; index < STATES; index++) begin
      if (!pipeline_rst_n) begin
        age[index] <= 4'hf;
        pending[index] <= 1'b0;
      end else if (fire && issue_state && state_index == 1'(index)) begin
        age[index] <= 4'd1;
        pending[index] <= 1'b1;
      end else begin
        if (age[index] != 4'hf) begin
          age[index] <= age[index] + 4'd1;
        end
        if (suppress && suppress_column == 1'(index)) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire && issue_state) begin
      saved[state_index] <= stored;
    end
  end

  // Stored rotations follow each read. A held-back coupled write leaves the
  // column in its old rotation, so the rotation saved at its read returns.
  // The incoming position's rotations are kept apart and replace the current
  // ones when the positions swap, so no lookup depends on the memory half.
  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (position_swap) begin
        rotation[column] <= incoming[column];
      end else if (fire && issue_column == 5'(column)) begin
        rotation[column] <= issue_shift;
      end else if (suppress && column == TRANSMITTED + int'(suppress_column)) begin
        rotation[column] <= saved[suppress_column];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (tag_write && tag_write_column == 5'(column)) begin
        incoming[column] <= tag_write_rotation;
      end
    end
  end

  assign tag_read_rotation = rotation[tag_read_column];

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

  // state turnaround: a read by the row after the previous reader must use
  // the bypass, so the updated value reaches its subtract within 9 cycles
  always_ff @(posedge clk) begin
    if (reset_seen && pipeline_rst_n && fire && issue_state && pending[state_index] && age[state_index] < 4'd14) begin
      assert (age[state_index] + 4'd2 <= 4'd9)
        else $error("state column %0d turnaround %0d cycles", state_index, age[state_index] + 4'd2);
    end
  end
`endif

endmodule
