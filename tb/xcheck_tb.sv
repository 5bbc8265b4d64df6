// Four-state reset check of ldpc_engine

`timescale 1ns/1ps

module xcheck_tb;

  import ldpc_pkg::*;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic llr_valid = 1'b0;
  logic llr_last = 1'b0;
  logic [95:0] llr_data = '0;
  logic dec_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire llr_ready;
  wire dec_valid;
  wire dec_last;
  wire [31:0] dec_data;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  int cycle = 0;
  bit no_reset;

  ldpc_engine dut (.*);

  // drive the clocks
  always #0.4445 clk_core = ~clk_core;
  always #1.25 clk_fabric = ~clk_fabric;

  // check control outputs after reset
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_core_n && rst_fabric_n && cycle > 40) begin
      if ((^{llr_ready, dec_valid, dec_last, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("xcheck: cycle %0d unknown control output llr_ready=%b dec_valid=%b dec_last=%b hreadyout=%b hresp=%b",
                   cycle, llr_ready, dec_valid, dec_last, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  initial begin
    no_reset = $test$plusargs("no_reset");
    if (no_reset) begin
      rst_core_n = 1'bx;
      rst_fabric_n = 1'bx;
    end
    $display("xcheck: reset held for 20 fabric cycles");
    repeat (20) @(posedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    $display("xcheck: reset released, watching 400 core cycles");
    repeat (400) @(posedge clk_core);
    if (errors == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL, %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
