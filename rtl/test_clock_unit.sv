// Clock selection and scan phases

module test_clock_unit
  import ldpc_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              clk_fabric,
  input  logic                              clk_test,
  input  logic                              test_mode,
  input  logic                              scan_en,
  output logic                              core_clk,
  output logic                              fabric_clk,
  output logic [3:0]                        partition_clk,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out,
  output logic [3:0][SCAN_CHAINS-1:0]       partition_scan_in,
  input  logic [3:0][SCAN_CHAINS-1:0]       partition_scan_out
);

  // HB4xp67 rises in about 55 ps a cell in the line at TT, so a step of 18
  // cells gives 1.0 ns. The first step has one cell less, because the clock
  // gate and the test mux add about one cell's delay to it. Falls are slower
  // than rises, so each later phase stays high longer.
  localparam int STEP_CELLS = 18;
  localparam int FIRST_STEP_CELLS = 17;

  logic                    shift_mode;
  logic                    line_clk;
  logic [4:0]              tap;
  logic [3:0]              partition_test_clk;
  logic [3:0][SCAN_CHAINS-1:0] lockup_out;

  // select the top's clocks
  clock_mux u_core_mux (
    .clk_a  (clk_core),
    .clk_b  (clk_test),
    .select (test_mode),
    .clk_out(core_clk)
  );

  clock_mux u_fabric_mux (
    .clk_a  (clk_fabric),
    .clk_b  (clk_test),
    .select (test_mode),
    .clk_out(fabric_clk)
  );

  // admit the test clock to the delay line only in shift
  assign shift_mode = test_mode && scan_en;

  clock_gate u_line_gate (
    .clk        (clk_test),
    .enable     (shift_mode),
    .test_enable(1'b0),
    .gated_clk  (line_clk)
  );

  // build the delay line with one tap a step
  assign tap[0] = line_clk;

  for (genvar step = 1; step <= 4; step++) begin : g_step
    localparam int CELLS = (step == 1) ? FIRST_STEP_CELLS : STEP_CELLS;

    logic [CELLS:0] node;

    assign node[0] = tap[step-1];

    for (genvar index = 0; index < CELLS; index++) begin : g_cell
      delay_cell u_delay (
        .in (node[index]),
        .out(node[index+1])
      );
    end

    assign tap[step] = node[CELLS];
  end

  // select each partition's clock
  for (genvar part = 0; part < 4; part++) begin : g_part
    clock_mux u_test_mux (
      .clk_a  (clk_test),
      .clk_b  (tap[part+1]),
      .select (scan_en),
      .clk_out(partition_test_clk[part])
    );

    clock_mux u_mode_mux (
      .clk_a  (clk_core),
      .clk_b  (partition_test_clk[part]),
      .select (test_mode),
      .clk_out(partition_clk[part])
    );
  end

  // hold each chain's bit across a phase crossing
  for (genvar part = 0; part < 4; part++) begin : g_lockup
    for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_chain
      if (part == 0) begin : g_entry
        lockup_latch u_latch (
          .clk(core_clk),
          .d  (scan_in[chain]),
          .q  (lockup_out[part][chain])
        );
      end else begin : g_between
        lockup_latch u_latch (
          .clk(partition_clk[part-1]),
          .d  (partition_scan_out[part-1][chain]),
          .q  (lockup_out[part][chain])
        );
      end
    end
  end

  assign partition_scan_in = lockup_out;

  // Capture the chains' return on the falling edge of phase 0, which lies
  // inside the arrival window of phase 4 at both corners.
  always_ff @(negedge core_clk) begin
    scan_out <= partition_scan_out[3];
  end

endmodule
