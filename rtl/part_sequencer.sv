// Partition sequencer

module part_sequencer
  import ldpc_pkg::*;
  import ldpc_sched_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_decode,
  input  logic       ctl_shift,
  input  logic       stall,
  input  logic       incoming_valid,
  input  logic       coupled_accept,
  output logic       decode_active,
  output logic       shift_active,
  output logic [5:0] step,
  output logic       half,
  output logic       position_valid,
  output logic [3:0] pass_count,

  // issue
  output logic       issue_request,
  output logic [4:0] issue_column,
  output logic [5:0] issue_shift,
  output logic       issue_state,

  // edge pipeline
  output logic       old_odd,
  output logic [2:0] old_edge,
  output logic       message_old,
  output logic [2:0] message_old_row,
  output logic       subtract_coupled,
  output logic [2:0] subtract_row,
  output logic       node_valid,
  output logic       node_first,
  output logic       node_coupled,
  output logic       node_state,
  output logic [2:0] node_edge,
  output logic [2:0] node_row,
  output logic       fifo_write,
  output logic [5:0] fifo_write_addr,
  output logic       finalize,
  output logic       message_new,
  output logic [2:0] finalize_row,
  output logic       fifo_read,
  output logic [5:0] fifo_read_addr,
  output logic       add_state,
  output logic       add_coupled,
  output logic [2:0] add_edge,
  output logic [2:0] add_row,
  output logic       write_state,
  output logic       write_enable,
  output logic [4:0] write_column,

  // record schedule
  output logic [1:0] record_read,
  output logic [2:0] record_read_slot,
  output logic [3:0] record_read_addr,
  output logic [1:0] record_write,
  output logic [2:0] record_write_slot,
  output logic [3:0] record_write_addr
);

  localparam int ISSUE_FIRST = 5;
  localparam int ISSUE_LAST = ISSUE_FIRST + ROWS * EDGES - 1;

  logic       advance;
  logic       issue_fire;
  logic [2:0] issue_row;
  logic [2:0] issue_edge;
  logic [3:0] window_row;
  logic [2:0] window_step;

  // phase control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_active <= 1'b0;
      shift_active <= 1'b0;
      step <= '0;
    end else if (ctl_decode) begin
      decode_active <= 1'b1;
      shift_active <= 1'b0;
      step <= '0;
    end else if (ctl_shift) begin
      decode_active <= 1'b0;
      shift_active <= 1'b1;
      step <= '0;
    end else if (advance) begin
      if (decode_active && step == 6'(DECODE_CYCLES - 1)) begin
        decode_active <= 1'b0;
      end
      if (shift_active && step == 6'(SHIFT_CYCLES - 1)) begin
        shift_active <= 1'b0;
      end
      step <= step + 6'd1;
    end
  end

  // A stall freezes every step-driven event, so later rows keep their spacing
  // to the record schedule and the pipeline behind the issue drains normally.
  assign advance = shift_active || (decode_active && !(issue_request && stall));

  // swap position at the end of a shift
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      position_valid <= 1'b0;
      pass_count <= '0;
    end else if (shift_active && step == 6'(SHIFT_CYCLES - 1)) begin
      half <= !half;
      position_valid <= incoming_valid;
      pass_count <= '0;
    end else if (decode_active && advance && step == 6'(DECODE_CYCLES - 1) && pass_count != 4'hf) begin
      pass_count <= pass_count + 4'd1;
    end
  end

  // issue counters
  assign issue_request = decode_active && step >= 6'(ISSUE_FIRST) && step <= 6'(ISSUE_LAST);
  assign issue_fire = issue_request && !stall;

  always_ff @(posedge clk) begin
    if (ctl_decode) begin
      issue_row <= '0;
      issue_edge <= '0;
    end else if (issue_fire) begin
      if (issue_edge == 3'(EDGES - 1)) begin
        issue_row <= issue_row + 3'd1;
        issue_edge <= '0;
      end else begin
        issue_edge <= issue_edge + 3'd1;
      end
    end
  end

  assign issue_column = sched_column(issue_row, issue_edge);
  assign issue_shift = sched_shift(issue_row, issue_edge);
  assign issue_state = issue_edge == 3'(EDGES - 1);

  // edge pipeline tokens
  logic [3:1] token_valid;
  logic [2:0] token_row [4:1];
  logic [2:0] token_edge [4:1];
  logic [3:1] token_coupled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
      node_valid <= 1'b0;
      finalize <= 1'b0;
    end else begin
      token_valid <= {token_valid[2:1], issue_fire};
      node_valid <= token_valid[3];
      finalize <= node_valid && token_edge[4] == 3'(EDGES - 1);
    end
  end

  always_ff @(posedge clk) begin
    token_row[1] <= issue_row;
    token_edge[1] <= issue_edge;
    token_coupled[1] <= sched_coupled(issue_row, issue_edge);
    for (int stage = 2; stage <= 4; stage++) begin
      token_row[stage] <= token_row[stage - 1];
      token_edge[stage] <= token_edge[stage - 1];
    end
    token_coupled[3:2] <= token_coupled[2:1];
    node_coupled <= token_valid[3] && token_coupled[3];
    finalize_row <= token_row[4];
  end

  // c2v_old selection and its east message
  assign old_odd = token_row[2][0];
  assign old_edge = token_edge[2];
  assign message_old = token_valid[2] && token_coupled[2];
  assign message_old_row = token_row[2];

  // subtract and west answer
  assign subtract_coupled = token_valid[3] && token_coupled[3];
  assign subtract_row = token_row[3];

  // check-node update
  assign node_first = token_edge[4] == 3'd0;
  assign node_state = token_edge[4] == 3'(EDGES - 1);
  assign node_edge = token_edge[4];
  assign node_row = token_row[4];
  assign fifo_write = node_valid && !node_state;
  assign fifo_write_addr = {node_row, node_edge};
  assign message_new = finalize && sched_coupled(finalize_row, 3'(EDGES - 1));

  // add order
  logic       add_busy;
  logic       add_valid;
  logic [2:0] add_index;
  logic [2:0] add_issue_row;
  logic [2:0] add_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_busy <= 1'b0;
    end else if (finalize) begin
      add_busy <= 1'b1;
    end else if (add_busy && add_index == 3'(EDGES - 1)) begin
      add_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finalize) begin
      add_index <= 3'd1;
      add_issue_row <= finalize_row;
    end else if (add_busy) begin
      add_index <= add_index + 3'd1;
    end
  end

  assign fifo_read = add_busy;
  assign fifo_read_addr = {add_issue_row, sched_add_edge(add_issue_row, add_index)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= finalize || add_busy;
    end
  end

  always_ff @(posedge clk) begin
    add_row <= finalize ? finalize_row : add_issue_row;
    add_position <= finalize ? 3'd0 : add_index;
  end

  assign add_edge = sched_add_edge(add_row, add_position);
  assign add_state = add_position == 3'd0;
  assign add_coupled = add_valid && add_state && sched_coupled(add_row, 3'(EDGES - 1));

  // An empty row owner must not change this partition's state column, so the
  // coupled write is held back when the west position is not valid.
  logic accept;
  logic write_valid;
  logic write_coupled;

  always_ff @(posedge clk) begin
    if (subtract_coupled) begin
      accept <= coupled_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_column <= sched_column(add_row, add_edge);
    write_state <= add_state;
    write_coupled <= add_coupled;
  end

  assign write_enable = write_valid && (!write_coupled || accept);

  // record schedule windows of seven steps
  always_ff @(posedge clk) begin
    if (ctl_decode) begin
      window_row <= '0;
      window_step <= '0;
    end else if (decode_active && advance) begin
      if (window_step == 3'(EDGES - 1)) begin
        window_row <= window_row + 4'd1;
        window_step <= '0;
      end else begin
        window_step <= window_step + 3'd1;
      end
    end
  end

  // Rows 0 and 1 read together in the first window, row k in window k from 2.
  // Row k-2 writes in the last two steps of window k and the first three of
  // window k+1, which always uses the macro that is not being read.
  logic       read_window;
  logic       write_late;
  logic       write_early;
  logic [2:0] write_row;

  assign read_window = decode_active && window_step < 3'd5
                       && (window_row == 4'd0 || (window_row >= 4'd2 && window_row <= 4'd5));
  assign write_late = decode_active && window_step >= 3'd5 && window_row >= 4'd2 && window_row <= 4'd7;
  assign write_early = decode_active && window_step < 3'd3 && window_row >= 4'd3 && window_row <= 4'd8;

  always_comb begin
    record_read = '0;
    if (read_window) begin
      if (window_row == 4'd0) begin
        record_read = 2'b11;
      end else begin
        record_read[window_row[0]] = 1'b1;
      end
    end
  end

  assign record_read_slot = window_step;
  assign record_read_addr = sched_record_base(window_row[2:0]) + {1'b0, window_step};

  always_comb begin
    record_write = '0;
    write_row = '0;
    record_write_slot = '0;
    if (write_late) begin
      write_row = 3'(window_row - 4'd2);
      record_write_slot = window_step - 3'd5;
      record_write[write_row[0]] = 1'b1;
    end else if (write_early) begin
      write_row = 3'(window_row - 4'd3);
      record_write_slot = window_step + 3'd2;
      record_write[write_row[0]] = 1'b1;
    end
  end

  assign record_write_addr = sched_record_base(write_row) + {1'b0, record_write_slot};

  // strobes only between phases or in a phase's last cycle
  always_ff @(posedge clk) begin
    if (rst_n && (ctl_decode || ctl_shift)) begin
      assert (!(ctl_decode && ctl_shift))
        else $error("ctl_decode and ctl_shift together");
      assert (!decode_active || step == 6'(DECODE_CYCLES - 1))
        else $error("strobe in decode step %0d", step);
      assert (!shift_active || step == 6'(SHIFT_CYCLES - 1))
        else $error("strobe in shift step %0d", step);
    end
  end

endmodule
