// Cinnamony-LDPC engine

module ldpc_engine
  import ldpc_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   clk_test,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,

  input  logic                   llr_valid,
  output logic                   llr_ready,
  input  logic                   llr_last,
  input  logic [95:0]            llr_data,

  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic                   dec_last,
  output logic [31:0]            dec_data,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic [3:0] partition_clk;
  logic core_reset;
  logic fabric_reset_core;
  logic fabric_reset;
  logic core_reset_fabric;
  logic partition_rst_n;
  logic [3:0][SCAN_CHAINS-1:0] partition_scan_in;
  logic [3:0][SCAN_CHAINS-1:0] partition_scan_out;

  // window
  logic ctl_decode;
  logic ctl_shift;
  logic position_ready;
  logic buffer_free;
  logic [3:0][3:0] pass_count;
  logic position_entered;
  logic position_left;
  logic position_dropped;
  logic halt;
  logic flush;
  logic flush_next;
  logic partition_flush;
  logic [2:0] status;
  logic [31:0] pos_in;
  logic [31:0] pos_out;
  logic [31:0] pos_dropped;
  logic [31:0] slots;
  logic bist_request;
  logic count_clear;

  // BIST
  logic bist_start;
  logic bist_finished;
  logic bist_failed;
  logic [ALL_MACROS-1:0] bist_fail_map;
  logic [ALL_MACROS-1:0] macro_fail;
  logic bist_en;
  logic bist_write;
  logic bist_read;
  logic bist_data;
  logic [5:0] bist_addr;

  // Links between neighbours. Index k is the boundary west of u_part(k), so
  // index 0 faces the ingress and index 4 the egress.
  logic [4:0][LINK_W-1:0] east_going_data;
  logic [4:0] east_going_valid;
  logic [4:0][TAG_W-1:0] east_going_tag;
  logic [4:0][LINK_W-1:0] west_going_data;
  logic [4:0] west_going_valid;
  logic [4:0][TAG_W-1:0] west_going_tag;

  test_clock_unit u_test_clock_unit (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .clk_test          (clk_test),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .partition_clk     (partition_clk),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .partition_scan_in (partition_scan_in),
    .partition_scan_out(partition_scan_out)
  );

  reset_sync u_reset_sync (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .rst_core_n       (rst_core_n),
    .rst_fabric_n     (rst_fabric_n),
    .test_mode        (test_mode),
    .partition_flush  (partition_flush),
    .core_reset       (core_reset),
    .fabric_reset_core(fabric_reset_core),
    .fabric_reset     (fabric_reset),
    .core_reset_fabric(core_reset_fabric),
    .partition_rst_n  (partition_rst_n)
  );

  window_ctrl u_window_ctrl (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .position_ready  (position_ready),
    .buffer_free     (buffer_free),
    .pass_count      (pass_count),
    .ctl_decode      (ctl_decode),
    .ctl_shift       (ctl_shift),
    .bist_request    (bist_request),
    .bist_start      (bist_start),
    .bist_finished   (bist_finished),
    .bist_failed     (bist_failed),
    .halt            (halt),
    .flush           (flush),
    .flush_next      (flush_next),
    .partition_flush (partition_flush),
    .status          (status),
    .count_clear     (count_clear),
    .position_entered(position_entered),
    .position_left   (position_left),
    .position_dropped(position_dropped),
    .pos_in          (pos_in),
    .pos_out         (pos_out),
    .pos_dropped     (pos_dropped),
    .slots           (slots)
  );

  llr_ingress u_llr_ingress (
    .clk              (core_clk),
    .reset            (core_reset),
    .flush            (flush),
    .halt             (halt),
    .test_enable      (scan_en),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_last         (llr_last),
    .llr_data         (llr_data),
    .ctl_decode       (ctl_decode),
    .ctl_shift        (ctl_shift),
    .position_ready   (position_ready),
    .position_entered (position_entered),
    .position_dropped (position_dropped),
    .west_data        (east_going_data[0]),
    .west_valid       (east_going_valid[0]),
    .west_tag         (east_going_tag[0]),
    .west_return_valid(west_going_valid[0]),
    .west_return_tag  (west_going_tag[0]),
    .bist_en          (bist_en),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_data        (bist_data),
    .bist_addr        (bist_addr),
    .bist_fail        (macro_fail[65:64])
  );

  ldpc_part u_part0 (
    .clk           (partition_clk[0]),
    .rst_n         (partition_rst_n),
    .west_in_data  (east_going_data[0]),
    .west_in_valid (east_going_valid[0]),
    .west_in_tag   (east_going_tag[0]),
    .west_out_data (west_going_data[0]),
    .west_out_valid(west_going_valid[0]),
    .west_out_tag  (west_going_tag[0]),
    .east_out_data (east_going_data[1]),
    .east_out_valid(east_going_valid[1]),
    .east_out_tag  (east_going_tag[1]),
    .east_in_data  (west_going_data[1]),
    .east_in_valid (west_going_valid[1]),
    .east_in_tag   (west_going_tag[1]),
    .ctl_decode    (ctl_decode),
    .ctl_shift     (ctl_shift),
    .ctl_pass_count(pass_count[0]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (macro_fail[15:0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (partition_scan_in[0]),
    .scan_out      (partition_scan_out[0])
  );

  ldpc_part u_part1 (
    .clk           (partition_clk[1]),
    .rst_n         (partition_rst_n),
    .west_in_data  (east_going_data[1]),
    .west_in_valid (east_going_valid[1]),
    .west_in_tag   (east_going_tag[1]),
    .west_out_data (west_going_data[1]),
    .west_out_valid(west_going_valid[1]),
    .west_out_tag  (west_going_tag[1]),
    .east_out_data (east_going_data[2]),
    .east_out_valid(east_going_valid[2]),
    .east_out_tag  (east_going_tag[2]),
    .east_in_data  (west_going_data[2]),
    .east_in_valid (west_going_valid[2]),
    .east_in_tag   (west_going_tag[2]),
    .ctl_decode    (ctl_decode),
    .ctl_shift     (ctl_shift),
    .ctl_pass_count(pass_count[1]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (macro_fail[31:16]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (partition_scan_in[1]),
    .scan_out      (partition_scan_out[1])
  );

  ldpc_part u_part2 (
    .clk           (partition_clk[2]),
    .rst_n         (partition_rst_n),
    .west_in_data  (east_going_data[2]),
    .west_in_valid (east_going_valid[2]),
    .west_in_tag   (east_going_tag[2]),
    .west_out_data (west_going_data[2]),
    .west_out_valid(west_going_valid[2]),
    .west_out_tag  (west_going_tag[2]),
    .east_out_data (east_going_data[3]),
    .east_out_valid(east_going_valid[3]),
    .east_out_tag  (east_going_tag[3]),
    .east_in_data  (west_going_data[3]),
    .east_in_valid (west_going_valid[3]),
    .east_in_tag   (west_going_tag[3]),
    .ctl_decode    (ctl_decode),
    .ctl_shift     (ctl_shift),
    .ctl_pass_count(pass_count[2]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (macro_fail[47:32]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (partition_scan_in[2]),
    .scan_out      (partition_scan_out[2])
  );

  ldpc_part u_part3 (
    .clk           (partition_clk[3]),
    .rst_n         (partition_rst_n),
    .west_in_data  (east_going_data[3]),
    .west_in_valid (east_going_valid[3]),
    .west_in_tag   (east_going_tag[3]),
    .west_out_data (west_going_data[3]),
    .west_out_valid(west_going_valid[3]),
    .west_out_tag  (west_going_tag[3]),
    .east_out_data (east_going_data[4]),
    .east_out_valid(east_going_valid[4]),
    .east_out_tag  (east_going_tag[4]),
    .east_in_data  (west_going_data[4]),
    .east_in_valid (west_going_valid[4]),
    .east_in_tag   (west_going_tag[4]),
    .ctl_decode    (ctl_decode),
    .ctl_shift     (ctl_shift),
    .ctl_pass_count(pass_count[3]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (macro_fail[63:48]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (partition_scan_in[3]),
    .scan_out      (partition_scan_out[3])
  );

  decision_egress u_decision_egress (
    .clk          (core_clk),
    .reset        (core_reset),
    .flush_next   (flush_next),
    .test_enable  (scan_en),
    .ctl_decode   (ctl_decode),
    .ctl_shift    (ctl_shift),
    .buffer_free  (buffer_free),
    .position_left(position_left),
    .east_data    (east_going_data[4]),
    .east_valid   (east_going_valid[4]),
    .east_tag     (east_going_tag[4]),
    .answer_data  (west_going_data[4]),
    .answer_valid (west_going_valid[4]),
    .answer_tag   (west_going_tag[4]),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_last     (dec_last),
    .dec_data     (dec_data),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_fail    (macro_fail[67:66])
  );

  mbist_ctrl u_mbist_ctrl (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_enable(scan_en),
    .start      (bist_start),
    .finished   (bist_finished),
    .failed     (bist_failed),
    .fail_map   (bist_fail_map),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .macro_fail (macro_fail)
  );

  ahb_regs u_ahb_regs (
    .fabric_clk       (fabric_clk),
    .fabric_reset     (fabric_reset),
    .core_reset_fabric(core_reset_fabric),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .fabric_reset_core(fabric_reset_core),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .status           (status),
    .pos_in           (pos_in),
    .pos_out          (pos_out),
    .pos_dropped      (pos_dropped),
    .slots            (slots),
    .bist_fail        (bist_fail_map),
    .bist_request     (bist_request),
    .count_clear      (count_clear)
  );

endmodule
