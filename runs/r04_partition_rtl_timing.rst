Partition RTL changes for placed timing
=======================================

Runs p02 and p05 showed that the partition's worst paths are in the RTL:
the ``ctl_`` strobes entered the posterior read address and the sequencer
without a register, sequencer control fanned out to all 64 lanes in the
cycle it was used, and the link answers left from registers in the middle
of the partition. The RTL of commit f4125e8 changes, with every port cycle of the
specification kept (its commit message describes the changes wrongly; this
list is the correct one):

- ``ctl_shift`` no longer drives the posterior read address: column 0 is
  read in shift cycle 0 from a counter that rests at 0, and the strobes
  reach only the phase-control flops.
- Pipeline state is reset from a registered copy of ``rst_n``, and message
  valids are qualified with the decode phase.
- The column owner's coupled subtract and add moved from the lanes into
  ``link_west``, beside the west pins, with the posterior copied there a
  cycle early and a dedicated answer register driving the pins.
- c2v_new is selected a cycle ahead into a lane register, and the issue
  column, shift and state, the record-write controls, the west link's wide
  selects and each memory's BIST select are registered.
- The RTL assertions judge only after a reset of several cycles.

The partition gained 1,855 flops (11,488 to 13,343) and about 6% of cell
area; most of the flops are the west link's posterior copy, coupled sum and
answer register.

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

TNS fell 32 times. Every register-to-register and input path passes; the
tightest internal path has 20.9 ps. What is left is the output side of the
links and two scan-chain ends: the registers drive only their pins, but
they are placed 40 to 100 um from them,
so each crosses about 60 to 80 um to its pin inside the 28% share of the
cycle that the port budget gives the sender. Placing the link registers at
their edge (a fence or placement guide for the link units), or a larger
sender share in the port budget, is the next step; repair_timing is not yet
run at placement.
