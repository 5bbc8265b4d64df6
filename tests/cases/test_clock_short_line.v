// Test clock unit with 17 delay cells in every step

module delay_cell (in, out);
  input in;
  output out;

  HB4xp67_ASAP7_75t_R u_buffer (.A(in), .Y(out));
endmodule

module clock_gate (clk, test_enable, enable, gated_clk);
  input clk;
  input test_enable;
  input enable;
  output gated_clk;

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule

module clock_mux (clk_a, clk_b, select, clk_out);
  input clk_a;
  input clk_b;
  input select;
  output clk_out;
  wire select_n;

  INVx1_ASAP7_75t_R u_invert (.A(select), .Y(select_n));
  AO22x2_ASAP7_75t_R u_mux (.A1(clk_a), .A2(select_n), .B1(clk_b), .B2(select), .Y(clk_out));
endmodule

module test_clock_unit (clk_core, clk_fabric, clk_test, test_mode, scan_en, core_clk, fabric_clk, partition_clk);
  input clk_core;
  input clk_fabric;
  input clk_test;
  input test_mode;
  input scan_en;
  output core_clk;
  output fabric_clk;
  output [3:0] partition_clk;
  wire shift_mode;
  wire tie_low;
  wire [4:0] tap;
  wire [16:1] step_1;
  wire [16:1] step_2;
  wire [16:1] step_3;
  wire [16:1] step_4;
  wire [3:0] partition_test_clk;

  clock_mux u_core_mux (.clk_a(clk_core), .clk_b(clk_test), .select(test_mode), .clk_out(core_clk));
  clock_mux u_fabric_mux (.clk_a(clk_fabric), .clk_b(clk_test), .select(test_mode), .clk_out(fabric_clk));

  AND2x2_ASAP7_75t_R u_shift_mode (.A(test_mode), .B(scan_en), .Y(shift_mode));
  TIELOx1_ASAP7_75t_R u_tie_low (.L(tie_low));
  clock_gate u_line_gate (.clk(clk_test), .test_enable(tie_low), .enable(shift_mode), .gated_clk(tap[0]));

  delay_cell \g_step[1].g_cell[0].u_delay  (.in(tap[0]), .out(step_1[1]));
  delay_cell \g_step[1].g_cell[1].u_delay  (.in(step_1[1]), .out(step_1[2]));
  delay_cell \g_step[1].g_cell[2].u_delay  (.in(step_1[2]), .out(step_1[3]));
  delay_cell \g_step[1].g_cell[3].u_delay  (.in(step_1[3]), .out(step_1[4]));
  delay_cell \g_step[1].g_cell[4].u_delay  (.in(step_1[4]), .out(step_1[5]));
  delay_cell \g_step[1].g_cell[5].u_delay  (.in(step_1[5]), .out(step_1[6]));
  delay_cell \g_step[1].g_cell[6].u_delay  (.in(step_1[6]), .out(step_1[7]));
  delay_cell \g_step[1].g_cell[7].u_delay  (.in(step_1[7]), .out(step_1[8]));
  delay_cell \g_step[1].g_cell[8].u_delay  (.in(step_1[8]), .out(step_1[9]));
  delay_cell \g_step[1].g_cell[9].u_delay  (.in(step_1[9]), .out(step_1[10]));
  delay_cell \g_step[1].g_cell[10].u_delay  (.in(step_1[10]), .out(step_1[11]));
  delay_cell \g_step[1].g_cell[11].u_delay  (.in(step_1[11]), .out(step_1[12]));
  delay_cell \g_step[1].g_cell[12].u_delay  (.in(step_1[12]), .out(step_1[13]));
  delay_cell \g_step[1].g_cell[13].u_delay  (.in(step_1[13]), .out(step_1[14]));
  delay_cell \g_step[1].g_cell[14].u_delay  (.in(step_1[14]), .out(step_1[15]));
  delay_cell \g_step[1].g_cell[15].u_delay  (.in(step_1[15]), .out(step_1[16]));
  delay_cell \g_step[1].g_cell[16].u_delay  (.in(step_1[16]), .out(tap[1]));

  delay_cell \g_step[2].g_cell[0].u_delay  (.in(tap[1]), .out(step_2[1]));
  delay_cell \g_step[2].g_cell[1].u_delay  (.in(step_2[1]), .out(step_2[2]));
  delay_cell \g_step[2].g_cell[2].u_delay  (.in(step_2[2]), .out(step_2[3]));
  delay_cell \g_step[2].g_cell[3].u_delay  (.in(step_2[3]), .out(step_2[4]));
  delay_cell \g_step[2].g_cell[4].u_delay  (.in(step_2[4]), .out(step_2[5]));
  delay_cell \g_step[2].g_cell[5].u_delay  (.in(step_2[5]), .out(step_2[6]));
  delay_cell \g_step[2].g_cell[6].u_delay  (.in(step_2[6]), .out(step_2[7]));
  delay_cell \g_step[2].g_cell[7].u_delay  (.in(step_2[7]), .out(step_2[8]));
  delay_cell \g_step[2].g_cell[8].u_delay  (.in(step_2[8]), .out(step_2[9]));
  delay_cell \g_step[2].g_cell[9].u_delay  (.in(step_2[9]), .out(step_2[10]));
  delay_cell \g_step[2].g_cell[10].u_delay  (.in(step_2[10]), .out(step_2[11]));
  delay_cell \g_step[2].g_cell[11].u_delay  (.in(step_2[11]), .out(step_2[12]));
  delay_cell \g_step[2].g_cell[12].u_delay  (.in(step_2[12]), .out(step_2[13]));
  delay_cell \g_step[2].g_cell[13].u_delay  (.in(step_2[13]), .out(step_2[14]));
  delay_cell \g_step[2].g_cell[14].u_delay  (.in(step_2[14]), .out(step_2[15]));
  delay_cell \g_step[2].g_cell[15].u_delay  (.in(step_2[15]), .out(step_2[16]));
  delay_cell \g_step[2].g_cell[16].u_delay  (.in(step_2[16]), .out(tap[2]));

  delay_cell \g_step[3].g_cell[0].u_delay  (.in(tap[2]), .out(step_3[1]));
  delay_cell \g_step[3].g_cell[1].u_delay  (.in(step_3[1]), .out(step_3[2]));
  delay_cell \g_step[3].g_cell[2].u_delay  (.in(step_3[2]), .out(step_3[3]));
  delay_cell \g_step[3].g_cell[3].u_delay  (.in(step_3[3]), .out(step_3[4]));
  delay_cell \g_step[3].g_cell[4].u_delay  (.in(step_3[4]), .out(step_3[5]));
  delay_cell \g_step[3].g_cell[5].u_delay  (.in(step_3[5]), .out(step_3[6]));
  delay_cell \g_step[3].g_cell[6].u_delay  (.in(step_3[6]), .out(step_3[7]));
  delay_cell \g_step[3].g_cell[7].u_delay  (.in(step_3[7]), .out(step_3[8]));
  delay_cell \g_step[3].g_cell[8].u_delay  (.in(step_3[8]), .out(step_3[9]));
  delay_cell \g_step[3].g_cell[9].u_delay  (.in(step_3[9]), .out(step_3[10]));
  delay_cell \g_step[3].g_cell[10].u_delay  (.in(step_3[10]), .out(step_3[11]));
  delay_cell \g_step[3].g_cell[11].u_delay  (.in(step_3[11]), .out(step_3[12]));
  delay_cell \g_step[3].g_cell[12].u_delay  (.in(step_3[12]), .out(step_3[13]));
  delay_cell \g_step[3].g_cell[13].u_delay  (.in(step_3[13]), .out(step_3[14]));
  delay_cell \g_step[3].g_cell[14].u_delay  (.in(step_3[14]), .out(step_3[15]));
  delay_cell \g_step[3].g_cell[15].u_delay  (.in(step_3[15]), .out(step_3[16]));
  delay_cell \g_step[3].g_cell[16].u_delay  (.in(step_3[16]), .out(tap[3]));

  delay_cell \g_step[4].g_cell[0].u_delay  (.in(tap[3]), .out(step_4[1]));
  delay_cell \g_step[4].g_cell[1].u_delay  (.in(step_4[1]), .out(step_4[2]));
  delay_cell \g_step[4].g_cell[2].u_delay  (.in(step_4[2]), .out(step_4[3]));
  delay_cell \g_step[4].g_cell[3].u_delay  (.in(step_4[3]), .out(step_4[4]));
  delay_cell \g_step[4].g_cell[4].u_delay  (.in(step_4[4]), .out(step_4[5]));
  delay_cell \g_step[4].g_cell[5].u_delay  (.in(step_4[5]), .out(step_4[6]));
  delay_cell \g_step[4].g_cell[6].u_delay  (.in(step_4[6]), .out(step_4[7]));
  delay_cell \g_step[4].g_cell[7].u_delay  (.in(step_4[7]), .out(step_4[8]));
  delay_cell \g_step[4].g_cell[8].u_delay  (.in(step_4[8]), .out(step_4[9]));
  delay_cell \g_step[4].g_cell[9].u_delay  (.in(step_4[9]), .out(step_4[10]));
  delay_cell \g_step[4].g_cell[10].u_delay  (.in(step_4[10]), .out(step_4[11]));
  delay_cell \g_step[4].g_cell[11].u_delay  (.in(step_4[11]), .out(step_4[12]));
  delay_cell \g_step[4].g_cell[12].u_delay  (.in(step_4[12]), .out(step_4[13]));
  delay_cell \g_step[4].g_cell[13].u_delay  (.in(step_4[13]), .out(step_4[14]));
  delay_cell \g_step[4].g_cell[14].u_delay  (.in(step_4[14]), .out(step_4[15]));
  delay_cell \g_step[4].g_cell[15].u_delay  (.in(step_4[15]), .out(step_4[16]));
  delay_cell \g_step[4].g_cell[16].u_delay  (.in(step_4[16]), .out(tap[4]));

  clock_mux \g_part[0].u_test_mux  (.clk_a(clk_test), .clk_b(tap[1]), .select(scan_en), .clk_out(partition_test_clk[0]));
  clock_mux \g_part[0].u_mode_mux  (.clk_a(clk_core), .clk_b(partition_test_clk[0]), .select(test_mode), .clk_out(partition_clk[0]));

  clock_mux \g_part[1].u_test_mux  (.clk_a(clk_test), .clk_b(tap[2]), .select(scan_en), .clk_out(partition_test_clk[1]));
  clock_mux \g_part[1].u_mode_mux  (.clk_a(clk_core), .clk_b(partition_test_clk[1]), .select(test_mode), .clk_out(partition_clk[1]));

  clock_mux \g_part[2].u_test_mux  (.clk_a(clk_test), .clk_b(tap[3]), .select(scan_en), .clk_out(partition_test_clk[2]));
  clock_mux \g_part[2].u_mode_mux  (.clk_a(clk_core), .clk_b(partition_test_clk[2]), .select(test_mode), .clk_out(partition_clk[2]));

  clock_mux \g_part[3].u_test_mux  (.clk_a(clk_test), .clk_b(tap[4]), .select(scan_en), .clk_out(partition_test_clk[3]));
  clock_mux \g_part[3].u_mode_mux  (.clk_a(clk_core), .clk_b(partition_test_clk[3]), .select(test_mode), .clk_out(partition_clk[3]));
endmodule

module ldpc_engine (clk_core, clk_fabric, clk_test, test_mode, scan_en);
  input clk_core;
  input clk_fabric;
  input clk_test;
  input test_mode;
  input scan_en;
  wire core_clk;
  wire fabric_clk;
  wire [3:0] partition_clk;

  test_clock_unit u_test_clock_unit (.clk_core(clk_core), .clk_fabric(clk_fabric), .clk_test(clk_test),
    .test_mode(test_mode), .scan_en(scan_en), .core_clk(core_clk), .fabric_clk(fabric_clk),
    .partition_clk(partition_clk));
endmodule
