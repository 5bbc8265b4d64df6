// Reset synchronizers

module reset_sync (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       rst_core_n,
  input  logic       rst_fabric_n,
  input  logic       test_mode,
  input  logic       partition_flush,
  output logic       core_reset,
  output logic       fabric_reset_core,
  output logic       fabric_reset,
  output logic       core_reset_fabric,
  output logic       partition_rst_n
);

  logic core_in_core_n;
  logic fabric_in_core_n;
  logic fabric_in_fabric_n;
  logic core_in_fabric_n;

  // synchronize both resets into the core domain
  sync_cell u_core_core (
    .clk(core_clk),
    .d  (rst_core_n),
    .q  (core_in_core_n)
  );

  sync_cell u_fabric_core (
    .clk(core_clk),
    .d  (rst_fabric_n),
    .q  (fabric_in_core_n)
  );

  // synchronize both resets into the fabric domain
  sync_cell u_fabric_fabric (
    .clk(fabric_clk),
    .d  (rst_fabric_n),
    .q  (fabric_in_fabric_n)
  );

  sync_cell u_core_fabric (
    .clk(fabric_clk),
    .d  (rst_core_n),
    .q  (core_in_fabric_n)
  );

  // Bypass the synchronizers in test mode, so that the pins control every
  // reset during capture.
  assign core_reset = test_mode ? !rst_core_n : !core_in_core_n;
  assign fabric_reset_core = test_mode ? !rst_fabric_n : !fabric_in_core_n;
  assign fabric_reset = test_mode ? !rst_fabric_n : !fabric_in_fabric_n;
  assign core_reset_fabric = test_mode ? !rst_core_n : !core_in_fabric_n;

  // register the partitions' reset
  always_ff @(posedge core_clk) begin
    partition_rst_n <= !(core_reset || partition_flush);
  end

endmodule
