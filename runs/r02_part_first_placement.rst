Partition's first placements
============================

Three runs took ``ldpc_part`` from ORFS synthesis through the project's own
floorplan, macro, pin, grid and scan stages to timing-driven global
placement, at SS with 5% OCV and 27 ps of setup uncertainty. The outline,
derived from the synthesized area at 53%, is 162.4 x 216.0 um (1.33:1),
against the plan's first estimate of 125 x 160 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints
     - WNS
     - TNS
     - Cells
     - Utilization
   * - p01
     - stand-in SDC
     - -117.6 ps
     - -3.5 ns
     - 83,661
     - 55.3%
   * - p02
     - ``ldpc_part.func.sdc``
     - -304.8 ps
     - -49.4 ns
     - 88,156
     - 54.3%
   * - p03
     - same, newer RTL
     - -1,510 ps
     - -5.9 us
     - 90,356
     - 52.7%

Cause
-----

p02's worst paths are in the RTL, and each group was read from the report:

.. code-block:: text

   ctl_shift -> u_east -> u_post read address -> raddr_in     -305 ps  depth 9
   lane register -> west_out_data (about 80 um, no edge register) -147 ps
   west_in/east_in -> lane subtract -> v2c                    -98 ps  depth 13
   token_valid / add_position / add_row -> 64 lanes           -77 to -64 ps  depth 15 to 18
   token_row / token_edge -> east_out_data and tag            -73 ps  depth 18

The strobes enter the sequencer and the memories' address with no register
at the boundary, so the 63% input budget of the registered ports cannot be
met, and sequencer control fans out to all 64 lanes through buffer trees
in the cycle it is used.

p03 is worse for a reason in the flow: ``repair_design`` buffered ``scan_en``,
which reaches 12,284 scan-enable pins and is timed in func because the flow
SDC leaves it free, as a daisy chain of 38 BUFx16 instead of a tree.

Fix
---

The RTL registers the strobes at the boundary, decodes sequencer control a
cycle earlier with copies for groups of lanes, and moves the link answers
into edge registers, keeping every port cycle of the specification. The
scan stage builds a buffer tree for ``scan_en`` by location. Both are
measured in the next placement.

Not checked: routing. The placer's congestion estimate put 28% of the
tiles over capacity in p01, which global routing must confirm.
