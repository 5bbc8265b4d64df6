// Partition sequencer

module part_sequencer
  import ldpc_pkg::*;
  import ldpc_sched_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pipeline_rst_n,
  input  logic       ctl_decode,
  input  logic       ctl_shift,
  input  logic       stall,
  input  logic       incoming_valid,
  input  logic       coupled_accept,
  output logic       decode_active,
  output logic       shift_active,
  output logic [5:0] step,
  output logic       half,
  output logic       position_swap,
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
  output logic       select_state,
  output logic [2:0] select_edge,
  output logic       add_state,
  output logic       add_coupled,
  output logic [2:0] add_row,
  output logic       write_state,
  output logic       write_coupled,
  output logic       write_enable,
  output logic [4:0] write_column,

  // record schedule
  output logic [1:0] record_read,
  output logic [2:0] record_read_slot,
  output logic [3:0] record_read_addr,
  output logic [1:0] record_write,
  output logic [4:0] record_write_word,
  output logic [3:0] record_write_addr
);

  localparam int ISSUE_FIRST = 5;
  localparam int ISSUE_LAST = ISSUE_FIRST + ROWS * EDGES - 1;

  logic       advance;
  logic       decode_end;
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
  assign decode_end = decode_active && advance && step == 6'(DECODE_CYCLES - 1);

  // swap position at the end of a shift
  assign position_swap = shift_active && step == 6'(SHIFT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      position_valid <= 1'b0;
      pass_count <= '0;
    end else if (position_swap) begin
      half <= !half;
      position_valid <= incoming_valid;
      pass_count <= '0;
    end else if (decode_end && pass_count != 4'hf) begin
      pass_count <= pass_count + 4'd1;
    end
  end

  // issue window
  always_ff @(posedge clk) begin
    if (!rst_n || ctl_decode || ctl_shift) begin
      issue_request <= 1'b0;
    end else if (decode_active && advance && step == 6'(ISSUE_FIRST - 1)) begin
      issue_request <= 1'b1;
    end else if (decode_active && advance && step == 6'(ISSUE_LAST)) begin
      issue_request <= 1'b0;
    end
  end

  assign issue_fire = issue_request && !stall;

  // Issue counters clear outside the decode phase and at its last step,
  // without the strobes or the reset. The schedule entries of the next edge
  // are looked up a cycle ahead and held in registers.
  logic [2:0] next_row;
  logic [2:0] next_edge;

  always_comb begin
    next_row = issue_row;
    next_edge = issue_edge;
    if (!decode_active || decode_end) begin
      next_row = '0;
      next_edge = '0;
    end else if (issue_fire) begin
      if (issue_edge == 3'(EDGES - 1)) begin
        next_row = issue_row + 3'd1;
        next_edge = '0;
      end else begin
        next_edge = issue_edge + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= next_row;
    issue_edge <= next_edge;
    issue_column <= sched_column(next_row, next_edge);
    issue_shift <= sched_shift(next_row, next_edge);
    issue_state <= next_edge == 3'(EDGES - 1);
  end

  // edge pipeline tokens
  logic [3:1] token_valid;
  logic [2:0] token_row [4:1];
  logic [2:0] token_edge [4:1];
  logic [3:1] token_coupled;

  always_ff @(posedge clk) begin
    if (!pipeline_rst_n) begin
      token_valid <= '0;
      message_old <= 1'b0;
      node_valid <= 1'b0;
      finalize <= 1'b0;
    end else begin
      token_valid <= {token_valid[2:1], issue_fire};
      message_old <= token_valid[1] && token_coupled[1];
      node_valid <= token_valid[3];
      finalize <= node_valid && node_state;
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
    node_first <= token_edge[3] == 3'd0;
    node_state <= token_edge[3] == 3'(EDGES - 1);
    finalize_row <= token_row[4];
  end

  // c2v_old selection and its east message
  assign old_odd = token_row[2][0];
  assign old_edge = token_edge[2];
  assign message_old_row = token_row[2];

  // subtract and west answer
  assign subtract_coupled = token_valid[3] && token_coupled[3];
  assign subtract_row = token_row[3];

  // check-node update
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
  logic [2:0] add_edge;

  always_ff @(posedge clk) begin
    if (!pipeline_rst_n) begin
      add_busy <= 1'b0;
    end else if (finalize) begin
      add_busy <= 1'b1;
    end else if (add_busy && add_index == 3'(EDGES - 1)) begin
      add_busy <= 1'b0;
    end
  end

  // The lanes select c2v_new and the FIFO is read one cycle before each add,
  // both with the registered edge of the next add position.
  always_ff @(posedge clk) begin
    if (finalize) begin
      add_index <= 3'd1;
      add_issue_row <= finalize_row;
      select_edge <= sched_add_edge(finalize_row, 3'd1);
    end else if (add_busy) begin
      add_index <= add_index + 3'd1;
      select_edge <= sched_add_edge(add_issue_row, add_index + 3'd1);
    end
  end

  assign select_state = finalize;
  assign fifo_read = add_busy;
  assign fifo_read_addr = {add_issue_row, select_edge};

  always_ff @(posedge clk) begin
    if (!pipeline_rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= finalize || add_busy;
    end
  end

  always_ff @(posedge clk) begin
    add_row <= finalize ? finalize_row : add_issue_row;
    add_edge <= finalize ? 3'(EDGES - 1) : select_edge;
    add_state <= finalize;
  end

  always_ff @(posedge clk) begin
    if (!pipeline_rst_n) begin
      add_coupled <= 1'b0;
    end else begin
      add_coupled <= finalize && sched_coupled(finalize_row, 3'(EDGES - 1));
    end
  end

  // An empty row owner must not change this partition's state column, so the
  // coupled write is held back when the west position is not valid.
  logic accept;
  logic write_valid;

  always_ff @(posedge clk) begin
    if (subtract_coupled) begin
      accept <= coupled_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!pipeline_rst_n) begin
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
  logic [3:0] window_row_next;
  logic [2:0] window_step_next;

  always_comb begin
    window_row_next = window_row;
    window_step_next = window_step;
    if (!decode_active || decode_end) begin
      window_row_next = '0;
      window_step_next = '0;
    end else if (advance) begin
      if (window_step == 3'(EDGES - 1)) begin
        window_row_next = window_row + 4'd1;
        window_step_next = '0;
      end else begin
        window_step_next = window_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    window_row <= window_row_next;
    window_step <= window_step_next;
  end

  // Rows 0 and 1 read together in the first window, row k in window k from 2.
  // Row k-2 writes in the last two steps of window k and the first three of
  // window k+1, which always uses the macro that is not being read.
  logic       read_window;
  logic       write_late;
  logic       write_early;
  logic [2:0] write_row;
  logic [1:0] write_next;
  logic [2:0] write_slot_next;

  assign read_window = decode_active && window_step < 3'd5
                       && (window_row == 4'd0 || (window_row >= 4'd2 && window_row <= 4'd5));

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

  // Write controls are formed from the next window and held in registers,
  // which readies the write data select when the cycle starts. The strobes
  // and the reset take no part. The window rests at row 0 outside a decode
  // phase, and rows 0 and 1 never write.
  assign write_late = window_step_next >= 3'd5 && window_row_next >= 4'd2 && window_row_next <= 4'd7;
  assign write_early = window_step_next < 3'd3 && window_row_next >= 4'd3 && window_row_next <= 4'd8;

  always_comb begin
    write_next = '0;
    write_row = '0;
    write_slot_next = '0;
    if (write_late) begin
      write_row = 3'(window_row_next - 4'd2);
      write_slot_next = window_step_next - 3'd5;
      write_next[write_row[0]] = 1'b1;
    end else if (write_early) begin
      write_row = 3'(window_row_next - 4'd3);
      write_slot_next = window_step_next + 3'd2;
      write_next[write_row[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    record_write <= write_next;
    record_write_word <= 5'b00001 << write_slot_next;
    record_write_addr <= sched_record_base(write_row) + {1'b0, write_slot_next};
  end

`ifndef SYNTHESIS
  // Judge only after a reset of several cycles. Every flop starts random,
  // and the reset itself can be low by chance in the first cycles.
  int reset_length = 0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_length <= rst_n ? 0 : reset_length + 1;
    if (reset_length >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  // strobes only between phases or in a phase's last cycle
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && (ctl_decode || ctl_shift)) begin
      assert (!(ctl_decode && ctl_shift))
        else $error("ctl_decode and ctl_shift together");
      assert (!decode_active || step == 6'(DECODE_CYCLES - 1))
        else $error("strobe in decode step %0d", step);
      assert (!shift_active || step == 6'(SHIFT_CYCLES - 1))
        else $error("strobe in shift step %0d", step);
    end
  end
`endif

endmodule
