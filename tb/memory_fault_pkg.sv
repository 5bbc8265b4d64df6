// Memory fault settings

`ifndef MEMORY_FAULT_PKG_SV
`define MEMORY_FAULT_PKG_SV

package memory_fault_pkg;

  // Bits forced on the read data of every macro of one kind. The macro
  // models read these, and only the BIST run sets them.
  logic [63:0] regfile_stuck_one = '0;
  logic [63:0] regfile_stuck_zero = '0;
  logic [255:0] ram256_stuck_one = '0;
  logic [255:0] ram256_stuck_zero = '0;
  logic [27:0] ram28_stuck_one = '0;
  logic [27:0] ram28_stuck_zero = '0;

endpackage

`endif
