Partition clock tree and global route
=====================================

The partition of run p07 was taken through the new clock-tree and
global-route stages (``flow/cts.tcl``, ``flow/global_route.tcl``) as trials
in a scratch build. Detailed routing did not start, because global routing
left 17,228 overflows.

Clock tree
----------

The memories' clock pins are taken off the clock net before the tree is
built, so the tree balances the registers only. Each memory then gets a
branch of its own, a BUFx4f on a tree net feeding a BUFx12f beside the
memory (each memory clock pin loads 25 fF), with the tap chosen in up to
three rounds from the measured branch delay. Earlier trials (a spine per
side, memories on a pre-buffered net inside the tree builder, long wires
straight onto the tree) spread the memories' lead from -112 to +5 ps or
moved the registers' latency by 100 ps. Hold is repaired with SS and FF
loaded and a 10 ps margin, with the HB delay cells allowed only there.

``scripts/clock_report.tcl`` on the global-route database, with estimated
wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers min / mean / max
     - Memories min / mean / max
     - Memory lead over its registers
   * - SS
     - 338 / 368 / 411 ps
     - 295 / 321 / 330 ps
     - 38.3 to 60.8 ps, mean 49.4 ps
   * - FF
     - 196 / 213 / 246 ps
     - 172 / 187 / 193 ps
     - 20.8 to 36.8 ps, mean 29.8 ps

The report refuses the placed database ("FAIL: no clock tree: the port clk
drives 605 pins"). The memories lead by about 49 ps at SS but only 30 ps at
FF, so part of their 50 ps hold at FF still falls on buffers.

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (SS)
     - TNS
     - Hold SS / FF
     - Hold buffers
     - Cells, utilization
   * - placement (p07)
     - -0.7 ps
     - -0.7 ps
     - not judged
     -
     - 92,164, 53.3%
   * - tree, after repair
     - -24.5 ps
     - -85.5 ps
     - -2.9 / -1.4 ps
     - 5,717
     - 99,973, 56.2%
   * - global route, after repair
     - -145.2 ps
     - -7.9 ns
     - -7.4 / -17.4 ps
     - 6,290
     - 100,988, 56.6%

5,327 of the hold buffers sit on scan inputs. In the flow's func SDC
``scan_en`` reaches the clock gates' SE pins with a 30% budget and missed
by 115 ps; sign-off holds it at 0 in func and bounds it to a test cycle in
shift, so the tree stage drops those setup checks in the flow only.

Global routing first turned off the tree's non-default rules one clock net
at a time (GRT-0273) and was stopped after 16 minutes. With M5 and M6 kept
at an allowance of 0.10, since only they are free over the memories, the
overflow fell from 51,515 to 18,110, and 17,228 after repair (M3 6,833, M5
6,990, M4 2,512, M6 1,719, M2 302 before repair). 12,704 of it lies over
the memory columns (x 0 to 40 and 123 to 163 um, y 48 to 142 um), where the
FIFO columns' pin edges face the backs of the posterior columns across a
1.8 um gap with no rows. Another 4,213 lies in a band at y 60 to 110 um
across the lanes, on the rotator, posterior and check-memory data nets. The
worst setup paths at global route are link inputs that detour through that
band (``west_in_data[261]``, -145 ps).

Next: turn the FIFO columns so that their pin edges face the lanes, or
open the gap between the columns, and place for routability before the
tree is built again.

Not run: detailed routing, the finishing stage on a routed database,
extraction, views from a routed partition and sign-off. The finishing
stage's filler, DEF, netlist and GDS merge were tried on an unrouted copy
only.
