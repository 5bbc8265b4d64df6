Link output registers at their pins
===================================

Run p06 placed the partition at -102.3 ps. Its worst paths all left a link
output register or a chain end: the placer put each register beside its
fan-in, 40 to 100 um from its pin, and the output budget leaves about 250 ps
from the clock to the pin.

The placement stage now puts the register behind every ``west_out_`` and
``east_out_`` port, with the inverter between them, in the row nearest its
pin before global placement, and holds it there (FIRM) until the legalizer
runs. The chains are stitched again from the placed flops, so that every
chain ends beside the scan pins, and ``repair_timing`` runs after
``repair_design``.

.. code-block:: text

   FIGURE port_registers ports 783 cells 1566
   FIGURE restitch flops 13343 chains 64 shortest 208 longest 209
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   FIGURE place wns_ps -0.7 tns_ps -0.7
   FIGURE place cells 92164 cell_area_um2 12278 macro_area_um2 6389 core_um 163.080 x 214.920 utilization_pct 53.3

The worst path is now ``u_east/east_out_tag[3]`` to its pin (-0.7 ps). The
register's QN also feeds the link's own logic (10.2 fF, 135 ps slew). The
legalizer moved no cell further than 12.9 um.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Cells
     - Utilization
   * - p06
     - -102.3 ps
     - -2.5 ns
     - 92,496
     - 53.5%
   * - p07
     - -0.7 ps
     - -0.7 ps
     - 92,164
     - 53.3%

Both runs are at SS with 5% OCV and 27 ps of setup uncertainty and ideal
clocks. Hold is not judged before the clock tree.
