Partition RTL changes for placed timing
=======================================

Runs p02 and p05 showed that the partition's worst paths are in the RTL:
the ``ctl_`` strobes entered the posterior read address and the sequencer
without a register, sequencer control fanned out to all 64 lanes in the
cycle it was used, and the link answers left from registers in the middle
of the partition. The RTL of commit f4125e8 changes, with every port cycle
of the specification kept:

- ``ctl_decode``, ``ctl_shift`` and ``rst_n`` are registered at the boundary,
  and the outgoing first column is read from the registered strobe.
- Sequencer control for the lanes (add position and row, token valid) is
  decoded a cycle earlier and registered in copies for groups of lanes.
- The v2c answers and the c2v messages leave from edge registers that
  drive only their port.
- The RTL assertions judge only after the logic has been reset.

Trial placements of the intermediate RTL, each with the flow of commit
37b8206 at SS with 5% OCV and 27 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS
     - TNS
     - Cells
   * - p05
     - 37b8206 (before)
     - -291.5 ps
     - -80.9 ns
     - 89,025
   * - trial 4
     - first changes
     - -139.5 ps
     - -18.6 ns
     - 93,072
   * - trial 5
     - lane-group copies
     - -99.1 ps
     - -11.3 ns
     - 92,870
   * - trial 6
     - edge registers
     - -98.9 ps
     - -4.8 ns
     - 91,139

The engine bench passes every run at 116 cycles per position on f4125e8,
and the clean-clone CI run of that commit placed it as p06:

.. code-block:: text

   FIGURE place wns_ps -102.3 tns_ps -2499.3
   FIGURE place cells 92496 cell_area_um2 12347 macro_area_um2 6389 core_um 163.080 x 214.920 utilization_pct 53.5
   u_east/east_out_data[126] -> east_out_data[126]     -102.3 ps
   u_west/west_out_data[201] -> west_out_data[201]      -85.0 ps
   g_lane[34].u_lane/v2c_state[5] -> west_out_data      -76.5 ps

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Cells
   * - p05, before
     - -291.5 ps
     - -80.9 ns
     - 89,025
   * - p06, after
     - -102.3 ps
     - -2.5 ns
     - 92,496

TNS fell 32 times. What is left is the output side of the links: the edge
registers are placed near the lanes rather than at the east and west edges,
so each crosses about 60 to 80 um to its pin inside the 28% share of the
cycle that the port budget gives the sender. Placing the link registers at
their edge (a fence or placement guide for the link units), or a larger
sender share in the port budget, is the next step; repair_timing is not yet
run at placement.
