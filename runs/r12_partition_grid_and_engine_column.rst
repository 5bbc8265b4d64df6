Partition power grid, engine west column
========================================

The partition's functional IR (1.70% against 0.6%, sign-off run p17f) and
the engine's detailed-route violations beside the input memories' pins
(run e21) set the work of this pass. The partition was taken again from
its power grid (runs p18 and p19), and the engine was tried from its
floorplan with the views of run p17f (trial x20, in a build folder of its
own).

Partition IR (probe x19)
------------------------

Sign-off's IR item on p17f put the worst drop at the FIFO register files
(11.9 mV against 4.2 mV), with every memory over 7.9 mV. The memories draw
4.9 mW (64x256) and 7.3 mW (64x64) at the workload's activity. Over a
register file the core grid had two 0.12 um M5 straps with single V5 cuts,
about 1.1 ohm from the M6 pins to the memory's M4 pins. The standard
cells stayed under 3 mV except 106 instances at the ends of four rows cut
by the FIFO memories' halos, next to the memories' clock branch buffers
(up to 6.4 mV).

A probe rebuilt the grid on the p17f database in variants and solved it at
sign-off's instance powers, with the M6 straps as sources:

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst memory (mV)
     - Worst cell (mV)
   * - as built (core M5 0.12 um at 5.4 um)
     - 11.9
     - 6.4
   * - core M5 at 2.7 um
     - 5.3
     - 2.5
   * - core M5 at 2.7 um, memory M5 0.312 um at 2.7 um
     - 3.3
     - 2.5
   * - core as built, memory M5 0.312 um at 2.7 um
     - 3.3
     - 6.4
   * - the same without the branch buffers' current
     - 3.3
     - 2.9
   * - core as built, memory M5 0.312 um at 4.05 um or 5.4 um
     - 4.9, 5.7
     -

Run p18 took the third variant. Its global route left 712 overflows
against 90 on p17g (M3 196, M5 207): every M5 strap stands on a V2 to V4
stack at each rail, so doubling the straps took M3 and M4 tracks as well.
Hold at FF fell to -92.8 ps behind leaf-feeding clock wires that the
congested route lengthened (a level-2 net of 98 fF left 350 ps of slew at
one leaf buffer's input). The pass was stopped there. Run p19 keeps the
core grid as built, gives each memory its own M5 straps, and stands each
memory's clock branch buffer on the first VDD strap beyond the memory's
edge.

Partition pass (p19)
--------------------

Placement is that of p17, cell for cell. The tree stage put five leaf
buffers among the registers whose clock pin saw over 50 ps at SS.

.. code-block:: text

   p17g  FIGURE grt overflow 90   wns_ps -77.8 hold_SS_ps -28.4 hold_FF_ps -30.3
   p18   FIGURE grt overflow 712  wns_ps -79.5 hold_SS_ps -95.1 hold_FF_ps -92.8
   p19   FIGURE grt overflow 197  wns_ps -82.7 hold_SS_ps -31.0 hold_FF_ps -27.3
   p19   detailed route: 47,919 violations after the first pass, 0 after the twelfth (74 minutes, 36 GB)

The memories' straps cost some M5 above the check memories, where the
global route's last overflows stand (one to three a cell), and the
detailed route cleared them as it had cleared p17's 90. The detailed
route's allowance went from 100 to 200 overflows for this.

Sign-off on the finished partition (``make signoff-part``): 23 items
pass, and gatesim, slack, clocks, electrical and record fail. Record
fails because ``runs/signoff.csv`` has no row for the partition yet.

.. list-table::
   :header-rows: 1

   * - Item
     - p17f
     - p19
   * - IR, VDD and VSS
     - 1.70%, 1.58%
     - 0.474%, 0.393%
   * - setup, func at SS
     - -112.2 ps, 922 endpoints
     - -127.6 ps, 633 endpoints, TNS -9.2 ns
   * - hold at FF
     - -29.7 ps, 7 endpoints
     - -7.9 ps, 13 endpoints
   * - pins over 320 ps at SS
     - 207
     - 82
   * - port-register skew at SS, clock slew at TT
     - not recorded, 102 ps on 32 pins
     - 71.0 ps on 42 registers, 62.2 ps on one pin
   * - register skew at SS, FF (own clock report)
     - 97.4 ps, 88.0 ps
     - 116.1 ps, 81.9 ps

The worst setup path still runs from a ``west_in_data`` pin into a
``west_out_data`` port register. The gate-level simulation item fails all
22 runs from their second random power-up seed, on the synthesized
netlist as on the final one, in assertions of the window controller and
the egress. The synthesized netlist is the frozen RTL's, so the fault is
in the RTL's reset, not in the layout; it was not read further in this
pass. The closure ECO did not run: the finishing stage now takes the
detailed route.

Shift IR on the finished partition, fed at the routed engine's straps
(run p19i): 0.162% (VDD) and 0.172% (VSS) against 0.75%, with 0 mismatches
in the shift simulation that records the toggles.

Engine west column (trial x20)
------------------------------

Run e21 left 17,243 of its 26,295 markers in the 25 um beside the input
memories' pin edges, where ``llr_ingress`` had a strip of about 35 um. The
trial widens the west column from 70 to 84 um and cuts the rows in a
3.24 um band along every engine memory's pin edge. It also ends every top
scan segment on a ``clk_core`` flop outside a synchronizer and merges the
tree builder's copies of the clock multiplexers back.

.. code-block:: text

   e20  FIGURE grt overflow 66     wns_ps -130.0
   x20  FIGURE grt overflow 11     wns_ps -110.4 hold_FF_ps -51.6
   e21  detailed route passes 1, 2: 42120, 30316 violations
   x20  detailed route passes 1, 2: 42848, 30967 violations

The global route improved, the detailed route did not: after the second
pass 14,535 of 26,537 markers still stood at x 25 to 50 um (17,243 in
e21), now east of the band, in M2 and M3 spacing, end-of-line and short
markers between ``llr_ingress`` nets. The logic there was packed to 85 to
96% of the area (5 x 10 um bins) beside the memories' pin edges, while the
column's eastern half and its north stayed nearly empty. The memory
bands moved the crowd, the wider column did not spread it.

Trial x23 placed the engine routability-driven. The crowd spreads to at
most 63% across the column, and the global route keeps 11 overflows, but
the placement's ideal-clock WNS falls from -89 to -179 ps and the global
route's from -110 to -167 ps. Its detailed route, capped at two passes,
leaves 16,491 then 6,140 violations (42,848 and 30,967 in x20), 3,548 of
them still at x 25 to 50 um, y 50 to 100 um.

.. code-block:: text

   x23  FIGURE place wns_ps -179.2 tns_ps -12211.4
   x23  FIGURE cts wns_ps -72.1 hold_FF_ps -27.8, engine mean 994 ps at SS
   x23  FIGURE grt overflow 11     wns_ps -167.0 hold_FF_ps -6.0
   x23  detailed route passes 1, 2: 16491, 6140 violations

The merged copies of the clock multiplexers lengthen the engine's tree:
its registers' mean clock arrival at SS is 994 to 1,031 ps against 898 ps
in e19, since the far groups of registers now hang from the one
multiplexer in the south strip, through the buffers that
``repair_clock_nets`` put on those wires.

Scan segment ends (check x25)
-----------------------------

The floorplan check now traces each chain to its last flop. On e18's
placement it fails with the three segment ends that sign-off's crossings
item had found; on x20's it passes:

.. code-block:: text

   segment ends   FAIL  3 on a synchronizer or off the core clock: u_reset_sync/u_core_fabric/q$_DFF_P_ (u_test_clock_unit/u_fabric_mux/u_mux), ...
   segment ends   pass  0 on a synchronizer or off the core clock

The same check finds the stacked engine memories closer than their halos
(0.72 and 0.48 um against 2.16 um), since the placement step rounded their
rows down. The macro placement now rounds up.
