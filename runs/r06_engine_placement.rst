Engine placement
================

The engine had not passed detailed placement (runs e02 and e03). This
record covers the runs that took it through global placement, each started
from the floorplan with the partition views of run p07.

Legalization
------------

The west column was widened from 45 to 70 um, so that the ingress logic has
room in front of its memories' pins. The next run (e04) legalized every cell
but failed the row check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (47).
    TAP_TAPCELL_ROW_608_3_13084
   [ERROR DPL-0033] detailed placement checks failed.

The rows ran through the monitor's keep-out, so the tap command put 47 taps
inside its placement blockage. The macro stage now cuts the rows across the
keep-out before the taps go in. Run e05 then stopped with DPL-0036 on 242
repair buffers (``wire*``, ``load_slew*``, ``scan_en_tree_*``): the
legalizer keeps every cell without a group out of every fence, and the
engine's fences cover its whole rim, so buffers on the long nets across the
partitions found no row within reach. Both runs took about 25 minutes in the
legalizer. The fences now guide global placement only and are released
before repair. On e05's database the legalizer then placed all 28,522 cells
in 16 s, none further than 76.7 um.

Constraints found by the first placement
----------------------------------------

- The reset pins had no arrival, so four synchronizer first stages were
  unconstrained (e06). They now take an input delay of 0 against
  ``clk_core``, under the existing bound of one core cycle.
- The engine had no supply terminals, so ``check_power_grid`` stopped
  (PSM-0025, e07). The M9 straps are now the engine's power pins, where the
  bumps land.
- With ``test_mode`` free in the flow, the reset bypass of test mode was
  timed from the reset pins to every register (-464 ps, e08). The flow now
  holds ``test_mode`` at 0 as sign-off's func does. ``scan_en`` and
  ``scan_in`` stay free for hold repair, bounded to one test cycle as in
  shift.
- The partitions' views carry no transition limit, so the partition reset
  reached ``u_part3`` with a 1.9 ns slew and no repeater. The engine now sets
  the cells' 320 ps limit on the whole design.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Worst path
   * - e08
     - first placed engine
     - -937.9 ps
     - -590.0 ns
     - ``scan_en`` to ``u_part0`` (flow only), ``u_window_ctrl/flush`` to the egress (-797.4 ps)
   * - e09
     - timing-driven placement and ``repair_timing``
     - -4,767.7 ps
     - -6,438.6 ns
     - egress paths running the length of its 25 um column, 13,500 buffers added
   * - e10
     - east column 60 um, wirelength-driven, ``test_mode`` held
     - -558.7 ps
     - -182.0 ns
     - ``u_window_ctrl/flush`` across the engine to the egress's synchronous resets
   * - e12
     - egress copies the flush register and registers the core reset
     - -445.1 ps
     - -40.8 ns
     - the window's reset term into the flush copy, the partition reset to ``u_part3`` (-287.8 ps)
   * - e13
     - flush copy without reset term, ``repair_timing``
     - -473.3 ps
     - -1.1 ns
     - ``scan_in[42]`` to the bus corner (flow only), the partition reset to ``u_part3`` (-127.1 ps)
   * - e14
     - transition limit on the partitions' pins, ``scan_in`` bounded in the flow
     - -20.7 ps
     - -49.8 ps
     - ``u_window_ctrl/mode_q[1]`` to the egress's flush copy

The egress lies at the far end of the engine from ``window_ctrl`` and
``reset_sync``. The flush now reaches it as the next value of window_ctrl's
register, and a copy of that register sits in the egress, so the flush is
exact. The core reset is registered once more in the egress, which enters
and leaves reset one cycle after the other units; the specification says so
and every bench run passes.

Run e14 places 42,117 cells at 66.5% of the core (842.2 x 266.8 um), with
1,492 repair buffers in 655 nets. Its five worst endpoints:

.. code-block:: text

   -20.7  u_window_ctrl/mode_q[1]              -> u_decision_egress/flush_q
   -15.3  u_test_clock_unit/g_lockup[0]...     -> u_part0 (scan path, latch)
    -6.5  u_decision_egress/position_left      -> u_window_ctrl/g_counter[1].u_gate
    -2.6  u_window_ctrl/ctl_shift              -> u_part3
    -1.7  u_decision_egress/cycle_q[5]         -> u_decision_egress/answer_data[36]

All figures are at SS with 5% OCV, 27 ps of setup uncertainty and ideal
clocks, with the partitions' views written from their placed database (run
p07), so the paths into and out of the partitions are estimates. Hold is not
judged before the clock tree. Run e14 left 25 nets held constant by case
analysis (``test_mode`` and the reset bypass) with slews up to 2.5 ns, since
repair leaves constant nets alone. The placement stage now lifts the mode
pin's case analysis while it repairs slew and load. The rerun (e15) has the
same timing and four slew misses left, at the inputs of repeaters on long
wires (330 to 379 ps against 320 ps).
