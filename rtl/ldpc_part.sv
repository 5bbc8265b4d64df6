// LDPC decoder partition

module ldpc_part
  import ldpc_pkg::*;
  import ldpc_sched_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // west link
  input  logic [LINK_W-1:0]      west_in_data,
  input  logic                   west_in_valid,
  input  logic [TAG_W-1:0]       west_in_tag,
  output logic [LINK_W-1:0]      west_out_data,
  output logic                   west_out_valid,
  output logic [TAG_W-1:0]       west_out_tag,

  // east link
  output logic [LINK_W-1:0]      east_out_data,
  output logic                   east_out_valid,
  output logic [TAG_W-1:0]       east_out_tag,
  input  logic [LINK_W-1:0]      east_in_data,
  input  logic                   east_in_valid,
  input  logic [TAG_W-1:0]       east_in_tag,

  // slot control
  input  logic                   ctl_decode,
  input  logic                   ctl_shift,
  output logic [3:0]             ctl_pass_count,

  // memory test
  input  logic                   bist_en,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic                   bist_data,
  input  logic [5:0]             bist_addr,
  output logic [PART_MACROS-1:0] bist_fail,

  // scan
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout database, so the RTL leaves them open.
  assign scan_out = '0;

  // Pipeline state is reset from a registered copy of rst_n. The port itself
  // reaches only the phase control and the registers behind the pins,
  // because its input budget leaves no time for a wide tree.
  logic pipeline_rst_n;

  always_ff @(posedge clk) begin
    pipeline_rst_n <= rst_n;
  end

  // sequencer
  logic       decode_active;
  logic       shift_active;
  logic [5:0] step;
  logic       half;
  logic       position_swap;
  logic       position_valid;
  logic       incoming_valid;
  logic       coupled_accept;
  logic       stall;
  logic       issue_request;
  logic [4:0] issue_column;
  logic [5:0] issue_shift;
  logic       issue_state;
  logic       old_odd;
  logic [2:0] old_edge;
  logic       message_old;
  logic [2:0] message_old_row;
  logic       subtract_coupled;
  logic [2:0] subtract_row;
  logic       node_valid;
  logic       node_first;
  logic       node_coupled;
  logic       node_state;
  logic [2:0] node_edge;
  logic [2:0] node_row;
  logic       fifo_write;
  logic [5:0] fifo_write_addr;
  logic       finalize;
  logic       message_new;
  logic [2:0] finalize_row;
  logic       fifo_read;
  logic [5:0] fifo_read_addr;
  logic       select_state;
  logic [2:0] select_edge;
  logic       add_state;
  logic       add_coupled;
  logic [2:0] add_row;
  logic       write_state;
  logic       write_coupled;
  logic       write_enable;
  logic [4:0] write_column;
  logic [1:0] record_read;
  logic [2:0] record_read_slot;
  logic [3:0] record_read_addr;
  logic [1:0] record_write;
  logic [4:0] record_write_word;
  logic [3:0] record_write_addr;

  part_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .pipeline_rst_n   (pipeline_rst_n),
    .ctl_decode       (ctl_decode),
    .ctl_shift        (ctl_shift),
    .stall            (stall),
    .incoming_valid   (incoming_valid),
    .coupled_accept   (coupled_accept),
    .decode_active    (decode_active),
    .shift_active     (shift_active),
    .step             (step),
    .half             (half),
    .position_swap    (position_swap),
    .position_valid   (position_valid),
    .pass_count       (ctl_pass_count),
    .issue_request    (issue_request),
    .issue_column     (issue_column),
    .issue_shift      (issue_shift),
    .issue_state      (issue_state),
    .old_odd          (old_odd),
    .old_edge         (old_edge),
    .message_old      (message_old),
    .message_old_row  (message_old_row),
    .subtract_coupled (subtract_coupled),
    .subtract_row     (subtract_row),
    .node_valid       (node_valid),
    .node_first       (node_first),
    .node_coupled     (node_coupled),
    .node_state       (node_state),
    .node_edge        (node_edge),
    .node_row         (node_row),
    .fifo_write       (fifo_write),
    .fifo_write_addr  (fifo_write_addr),
    .finalize         (finalize),
    .message_new      (message_new),
    .finalize_row     (finalize_row),
    .fifo_read        (fifo_read),
    .fifo_read_addr   (fifo_read_addr),
    .select_state     (select_state),
    .select_edge      (select_edge),
    .add_state        (add_state),
    .add_coupled      (add_coupled),
    .add_row          (add_row),
    .write_state      (write_state),
    .write_coupled    (write_coupled),
    .write_enable     (write_enable),
    .write_column     (write_column),
    .record_read      (record_read),
    .record_read_slot (record_read_slot),
    .record_read_addr (record_read_addr),
    .record_write     (record_write),
    .record_write_word(record_write_word),
    .record_write_addr(record_write_addr)
  );

  // hazards and rotations
  logic       issue_fire;
  logic       suppress;
  logic [5:0] rotate_amount;
  logic       bypass_add;
  logic       bypass_copy;
  logic [4:0] tag_read_column;
  logic [5:0] tag_read_rotation;
  logic       tag_write;
  logic [4:0] tag_write_column;
  logic [5:0] tag_write_rotation;

  logic [4:0] subtract_state_column;

  assign issue_fire = issue_request && !stall;
  assign suppress = subtract_coupled && !coupled_accept;
  assign subtract_state_column = sched_column(subtract_row, 3'(EDGES - 1));

  hazard_unit u_hazard (
    .clk               (clk),
    .pipeline_rst_n    (pipeline_rst_n),
    .position_swap     (position_swap),
    .issue_request     (issue_request),
    .issue_state       (issue_state),
    .issue_column      (issue_column),
    .issue_shift       (issue_shift),
    .stall             (stall),
    .rotate_amount     (rotate_amount),
    .bypass_add        (bypass_add),
    .bypass_copy       (bypass_copy),
    .suppress          (suppress),
    .suppress_column   (subtract_state_column[0]),
    .tag_read_column   (tag_read_column),
    .tag_read_rotation (tag_read_rotation),
    .tag_write         (tag_write),
    .tag_write_column  (tag_write_column),
    .tag_write_rotation(tag_write_rotation)
  );

  // memory test collar
  logic test_write;
  logic test_read;
  logic test_data;
  logic [5:0] test_addr;

  logic [LANES*POST_W-1:0] post_data;
  logic [LANES*LLR_W-1:0]  fifo_data;
  logic [511:0]            check_data;

  mbist_collar u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail),
    .test_write (test_write),
    .test_read  (test_read),
    .test_data  (test_data),
    .test_addr  (test_addr),
    .post_data  (post_data),
    .fifo_data  (fifo_data),
    .check_data (check_data)
  );

  // lane clocks
  logic clk_lanes;
  logic clk_node;
  logic clk_final;
  logic clk_state;
  logic clk_copy;

  clock_gate u_gate_lanes (
    .clk        (clk),
    .enable     (decode_active),
    .test_enable(scan_en),
    .gated_clk  (clk_lanes)
  );

  clock_gate u_gate_node (
    .clk        (clk),
    .enable     (node_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_node)
  );

  clock_gate u_gate_final (
    .clk        (clk),
    .enable     (finalize),
    .test_enable(scan_en),
    .gated_clk  (clk_final)
  );

  clock_gate u_gate_state (
    .clk        (clk),
    .enable     (node_valid && node_state),
    .test_enable(scan_en),
    .gated_clk  (clk_state)
  );

  clock_gate u_gate_copy (
    .clk        (clk),
    .enable     (write_enable && write_state),
    .test_enable(scan_en),
    .gated_clk  (clk_copy)
  );

  // posterior memory
  logic                    post_shift_read;
  logic [4:0]              post_shift_read_column;
  logic                    post_shift_write;
  logic [4:0]              post_shift_write_column;
  logic [LANES*POST_W-1:0] post_shift_write_data;
  logic [LANES*POST_W-1:0] sum;
  logic [LANES*POST_W-1:0] sum_copy;
  logic [LANES*POST_W-1:0] coupled_sum;
  logic [LANES*POST_W-1:0] written;

  // A coupled edge is added in the west link, every other edge in its lane
  assign written = write_coupled ? coupled_sum : sum;

  post_mem u_post (
    .clk               (clk),
    .half              (half),
    .read_en           (issue_fire),
    .read_column       (issue_column),
    .write_en          (write_enable),
    .write_column      (write_column),
    .write_data        (written),
    .shift_read        (post_shift_read),
    .shift_read_column (post_shift_read_column),
    .shift_write       (post_shift_write),
    .shift_write_column(post_shift_write_column),
    .shift_write_data  (post_shift_write_data),
    .rst_n             (rst_n),
    .bist_en           (bist_en),
    .bist_write        (test_write),
    .bist_read         (test_read),
    .bist_addr         (test_addr),
    .bist_data         (test_data),
    .read_data         (post_data)
  );

  // rotator
  logic [LANES*POST_W-1:0] rotated_next;
  logic [LANES*POST_W-1:0] rotated;

  rotator u_rotator (
    .clk         (clk_lanes),
    .amount      (rotate_amount),
    .bypass_add  (bypass_add),
    .bypass_copy (bypass_copy),
    .read_data   (post_data),
    .add_data    (written),
    .copy_data   (sum_copy),
    .rotated_next(rotated_next),
    .rotated     (rotated)
  );

  // v2c store
  logic [LANES*LLR_W-1:0] v2c;

  v2c_fifo u_fifo (
    .clk        (clk),
    .write_en   (fifo_write),
    .write_addr (fifo_write_addr),
    .write_data (v2c),
    .read_en    (fifo_read),
    .read_addr  (fifo_read_addr),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_write (test_write),
    .bist_read  (test_read),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .read_data  (fifo_data)
  );

  // check memory
  logic [LANES*RECORD_W-1:0] record_new;
  logic [LANES*RECORD_W-1:0] record_even;
  logic [LANES*RECORD_W-1:0] record_odd;
  logic                      check_shift_read;
  logic                      check_shift_read_macro;
  logic [3:0]                check_shift_read_addr;
  logic [255:0]              check_shift_read_data;
  logic                      check_shift_write;
  logic                      check_shift_write_macro;
  logic [3:0]                check_shift_write_addr;
  logic [255:0]              check_shift_write_data;

  check_mem u_check (
    .clk               (clk),
    .test_enable       (scan_en),
    .half              (half),
    .record_read       (record_read),
    .record_read_slot  (record_read_slot),
    .record_read_addr  (record_read_addr),
    .record_write      (record_write),
    .record_write_word (record_write_word),
    .record_write_addr (record_write_addr),
    .record_new        (record_new),
    .record_even       (record_even),
    .record_odd        (record_odd),
    .shift_read        (check_shift_read),
    .shift_read_macro  (check_shift_read_macro),
    .shift_read_addr   (check_shift_read_addr),
    .shift_read_data   (check_shift_read_data),
    .shift_write       (check_shift_write),
    .shift_write_macro (check_shift_write_macro),
    .shift_write_addr  (check_shift_write_addr),
    .shift_write_data  (check_shift_write_data),
    .rst_n             (rst_n),
    .bist_en           (bist_en),
    .bist_write        (test_write),
    .bist_read         (test_read),
    .bist_addr         (test_addr),
    .bist_data         (test_data),
    .macro_data        (check_data)
  );

  // check-node lanes
  logic [LANES*LLR_W-1:0] c2v_old_state;
  logic [LANES*LLR_W-1:0] c2v_new_state;
  logic [LANES*LLR_W-1:0] east_message;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    check_lane u_lane (
      .clk_pipe      (clk_lanes),
      .clk_node      (clk_node),
      .clk_final     (clk_final),
      .clk_state     (clk_state),
      .clk_copy      (clk_copy),
      .record_even   (record_even[lane*RECORD_W +: RECORD_W]),
      .record_odd    (record_odd[lane*RECORD_W +: RECORD_W]),
      .old_odd       (old_odd),
      .old_edge      (old_edge),
      .c2v_old_state (c2v_old_state[lane*LLR_W +: LLR_W]),
      .posterior     (rotated[lane*POST_W +: POST_W]),
      .v2c           (v2c[lane*LLR_W +: LLR_W]),
      .node_first    (node_first),
      .node_coupled  (node_coupled),
      .node_edge     (node_edge),
      .east_message  (east_message[lane*LLR_W +: LLR_W]),
      .record_new    (record_new[lane*RECORD_W +: RECORD_W]),
      .c2v_new_state (c2v_new_state[lane*LLR_W +: LLR_W]),
      .select_state  (select_state),
      .select_edge   (select_edge),
      .fifo_v2c      (fifo_data[lane*LLR_W +: LLR_W]),
      .add_state     (add_state),
      .sum           (sum[lane*POST_W +: POST_W]),
      .written       (written[lane*POST_W +: POST_W]),
      .sum_copy      (sum_copy[lane*POST_W +: POST_W])
    );
  end

  // links
  link_east u_east (
    .clk             (clk),
    .rst_n           (rst_n),
    .pipeline_rst_n  (pipeline_rst_n),
    .test_enable     (scan_en),
    .decode_active   (decode_active),
    .shift_active    (shift_active),
    .step            (step),
    .position_valid  (position_valid),
    .post_read       (post_shift_read),
    .post_read_column(post_shift_read_column),
    .post_read_data  (post_data),
    .record_read     (check_shift_read),
    .record_read_macro(check_shift_read_macro),
    .record_read_addr(check_shift_read_addr),
    .record_read_data(check_shift_read_data),
    .tag_column      (tag_read_column),
    .tag_rotation    (tag_read_rotation),
    .message_old     (message_old),
    .message_old_row (message_old_row),
    .c2v_old         (c2v_old_state),
    .message_new     (message_new),
    .message_new_row (finalize_row),
    .c2v_new         (c2v_new_state),
    .expect_v2c      (node_coupled),
    .expect_row      (node_row),
    .east_message    (east_message),
    .east_out_data   (east_out_data),
    .east_out_valid  (east_out_valid),
    .east_out_tag    (east_out_tag),
    .east_in_data    (east_in_data),
    .east_in_valid   (east_in_valid),
    .east_in_tag     (east_in_tag)
  );

  link_west u_west (
    .clk               (clk),
    .rst_n             (rst_n),
    .pipeline_rst_n    (pipeline_rst_n),
    .test_enable       (scan_en),
    .decode_active     (decode_active),
    .shift_active      (shift_active),
    .step              (step),
    .position_valid    (position_valid),
    .post_write        (post_shift_write),
    .post_write_column (post_shift_write_column),
    .post_write_data   (post_shift_write_data),
    .record_write      (check_shift_write),
    .record_write_macro(check_shift_write_macro),
    .record_write_addr (check_shift_write_addr),
    .record_write_data (check_shift_write_data),
    .tag_write         (tag_write),
    .tag_write_column  (tag_write_column),
    .tag_write_rotation(tag_write_rotation),
    .incoming_valid    (incoming_valid),
    .coupled_read      (message_old),
    .posterior_next    (rotated_next),
    .answer            (subtract_coupled),
    .answer_row        (subtract_row),
    .expect_new        (add_coupled),
    .expect_new_row    (add_row),
    .coupled_sum       (coupled_sum),
    .coupled_accept    (coupled_accept),
    .west_in_data      (west_in_data),
    .west_in_valid     (west_in_valid),
    .west_in_tag       (west_in_tag),
    .west_out_data     (west_out_data),
    .west_out_valid    (west_out_valid),
    .west_out_tag      (west_out_tag)
  );

endmodule
