Timing constraints
==================

Each level has one SDC file for each mode in ``constraints/``. The mode files
create the clocks, set the case analysis, drivers and loads, and then source
the pieces that the modes share. All files are read from the project's root,
in ps and fF.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ldpc_part.func.sdc``, ``ldpc_part.shift.sdc``, ``ldpc_part.capture.sdc``
     - the partition's clock on ``clk``, mode pins, drivers and loads
   * - ``ldpc_part.margins.sdc``
     - uncertainty and derates of the partition
   * - ``ldpc_part.ports.sdc``
     - the partition's port budgets, as shares of its clock's period
   * - ``ldpc_engine.func.sdc``
     - core and fabric clocks, stream, AHB, scan and reset ports, crossings
   * - ``ldpc_engine.shift.sdc``, ``ldpc_engine.capture.sdc``
     - the test clock and its phases, and the exceptions of shift
   * - ``ldpc_engine.margins.sdc``
     - uncertainty and derates of the engine
   * - ``ldpc_engine.test_ports.sdc``
     - every engine port against the test clock

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_core`` 888.9 ps, ``clk_fabric`` 2,500 ps, asynchronous
   * - shift
     - 1
     - 1
     - ``clk_test`` 5,000 ps, 50% duty cycle, phases 0 to 4
   * - capture
     - 1
     - 0
     - ``clk_test`` 5,000 ps, one edge for every level

The partition's only clock pin, ``clk``, carries ``clk_core`` in func and its
own phase of ``clk_test`` in shift and capture. Every mode sets 27 ps of setup
and 8 ps of hold uncertainty and derates cells and nets by 5%, early and
late. The register files and SRAMs have only a typical view, so their cell
delays are derated by 10% on their library cells.

The flow reads the func file of each level. In the func files the mode pins
are held by case analysis only when the variable ``SIGNOFF_MODE`` is set, as
it is in sign-off. In the flow they stay free, so that the scan paths are timed and
repaired for hold along with the functional paths, and they get an input
delay of their own (30% of the cycle at the partition, none at the
engine). The flow must source the func file again after the clock tree is
built, with ``clock_tree_built`` set to 1, so that every port delay counts
from the registers' mean clock arrival. Keep ``set_driving_cell`` on a line
of its own in each mode file, because the partition's timing views are
written from a copy of the func file without those lines.

Partition port budgets
----------------------

Every partition port except the coupled message pins is registered at the
boundary. The message pins cross inside a pipeline stage. The sending
stage's register drives ``east_out_data`` or ``west_out_data`` with no logic
after it, and the receiving stage's subtract, check-node update or add takes
``west_in_data`` or ``east_in_data`` with no register before it. One cycle is
split between the two partitions and the channel as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Share
     - At 888.9 ps
   * - sender, from its clock to the pin (stage register, route to the edge and port buffer)
     - 28%
     - 248.9 ps
   * - channel (up to 33 um of M4 and the receiver's pin buffer)
     - 6%
     - 53.3 ps
   * - receiver, from the pin to its capture (route to the lanes and one stage of logic)
     - 66%
     - 586.7 ps

The sending partition therefore sees an output delay of 72% (640.0 ps) and
the receiving one an input delay of 34% (302.2 ps). Each block run also
charges the 27 ps setup uncertainty, so the sender must reach its pin within
221.9 ps of the mean clock arrival and the receiver must capture within
559.7 ps of the pin. Flat timing across two partitions must close the whole
path in one cycle. It has the 27 ps that the second block run charged in
hand.

The registered ports leave most of the cycle to the engine, whose south
strip must reach all four partitions from ``window_ctrl``, ``mbist_ctrl`` and
``reset_sync``. ``scan_out`` of ``u_part3`` is captured on the falling edge of
the core clock in func, so the partition must drive it within a quarter
cycle. The same shares hold in every mode, against that mode's period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - At 888.9 ps
     - At 5,000 ps
   * - ``west_*``, ``east_*``
     - 34%
     - 72%
     - 302.2 / 640.0 ps
     - 1,700 / 3,600 ps
   * - ``rst_n``, ``ctl_*``, ``bist_*``, ``scan_in``
     - 63%
     - 63%
     - 560.0 ps
     - 3,150 ps
   * - ``scan_out``
     -
     - 75%
     - 666.7 ps
     - 3,750 ps
   * - ``test_mode``, ``scan_en`` (flow only)
     - 30%
     -
     - 266.7 ps
     - 1,500 ps

Minimum delays are 0 everywhere, so each partition meets hold at its pins
with nothing from outside. Inputs are driven by ``BUFx4_ASAP7_75t_R``, and
every output carries 7 fF, the capacitance of 33 um of M4 (6.3 fF) and the
receiver's pin buffer. The budgets stand as ``[[timing.port]]`` entries in
the partition's sign-off configuration.

Engine port budgets
-------------------

The stream and AHB budgets are the specification's limits. Ports are driven
by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``llr_*``, ``dec_*``
     - ``clk_core``
     - 355 ps
     - 445 ps
   * - ``ahb_*``
     - ``clk_fabric``
     - 1,250 ps
     - 1,250 ps
   * - ``scan_in``
     - ``clk_core``
     - 355 ps
     -
   * - ``scan_out``
     - ``clk_core``
     -
     - 222 ps
   * - ``test_mode``, ``scan_en`` (flow only)
     - ``clk_core``
     - 0 ps
     -
   * - ``rst_core_n``, ``rst_fabric_n``
     - none
     - bounded to 888.9 ps
     -
   * - every port in shift and capture
     - ``clk_test``
     - 1,250 ps
     - 1,250 ps

The LLR inputs go to registers in ``llr_ingress`` with no logic ahead of
them. The reference register that sign-off picks by mean arrival shares only
the trunk ahead of ``u_core_mux`` with them, so 5% OCV applies to their whole
insertion delay. At the 1.1 ns of run x46 that cost about 118 ps between
setup at SS and hold at FF, and with the framing logic between the pins and
its registers no amount of hold delay met both. With the pins registered
and the insertion delay at about 800 ps, the inputs read +26.7 ps setup and
+2.6 ps hold at global route (run e40c).

``scan_out`` leaves from registers on the falling edge, so in func it keeps a
quarter of the core cycle outside instead of the streams' half. In the test
modes the tester's own timing is not specified. A quarter of the test cycle
is left outside, which still gives ``scan_out`` a quarter cycle from its
falling edge to the pin.

Test clock phases
-----------------

Phase 0 is ``clk_test`` itself, through ``u_core_mux`` and ``u_fabric_mux`` of
``test_clock_unit``, and clocks the engine's registers and the entry lockup
latches. Phases 1 to 4 come from a delay line behind the clock gate
``u_line_gate``, which is open only in shift. The first step is 17
``HB4xp67`` cells and the others 18, and tap p reaches ``u_part(p-1)``
through ``u_test_mux`` and ``u_mode_mux``. The SDC creates no generated
clocks for the phases. The multiplexers' selects come straight from the mode
pins, so only one clock passes each multiplexer and no enable register adds
to a latency. The timer propagates ``clk_test`` through the line, so every
phase is a latency of the same clock and follows the real delay at each
corner.

In shift, case analysis holds ``test_mode`` and the test multiplexers'
select pins, not ``scan_en``. An ASAP7 ICG whose enable is constant keeps
only its falling arc from CLK to GCLK in the timer, so with ``scan_en`` held
no rising edge would reach phases 1 to 4 or any gated register.
``scan_en`` is bound to one test cycle by ``set_max_delay`` without a hold
check, because the tester changes it only while ``clk_test`` is held low
(see the specification's Test section).

The table gives the steps measured by ``scripts/check_phase_spacing.tcl``
(``make phase-spacing``) on the synthesized engine, without wires or clock
trees. They are estimates until the layout is extracted.

.. list-table::
   :header-rows: 1

   * - Corner
     - Step 1
     - Steps 2 to 4
   * - SS
     - 1.461 ns
     - 1.479 to 1.492 ns
   * - TT
     - 0.977 ns
     - 0.989 to 0.998 ns
   * - FF
     - 0.712 ns
     - 0.722 to 0.728 ns

Falling edges take longer than rising ones, so each later phase stays high
longer, which only widens the lockup windows.

A lockup latch is clocked by its launching phase and is transparent while
that phase is low. It holds the old bit while the next level samples at the
next phase's rising edge, and passes the new bit on its own falling edge.
The hold margin of each chain crossing is therefore half a test cycle less
one step, about 1.1 ns at SS and 1.8 ns at FF. These paths are timed, never
cut.

The chain's return from ``u_part3`` is captured by registers on the falling
edge of phase 0. Phase 4 rises after the falling edge at 2.5 ns at every
corner, so the capturing edge is the one at 7.5 ns. At FF phase 4 rises
2.89 ns after phase 0, and the return's hold against the 2.5 ns edge keeps
49 ps after derate and uncertainty (``make phase-spacing``). The tree of
``u_part3`` adds to that margin, and that of the engine's falling-edge
registers takes from it, so the figure is checked again by the shift timing
after the trees are built.

In capture ``scan_en`` is low, ``u_test_mux`` selects ``clk_test`` and every
level shares one edge.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraint
     - Reason
     - Covered by
   * - func
     - case analysis ``test_mode`` = 0 and ``scan_en`` = 0, in sign-off only
     - functional mode with scan disabled
     - the flow times both values
   * - func
     - case analysis ``clk_test`` = 0
     - The test clock pin is held low outside the test modes, and the clock multiplexers switch only while it is low.
     -
   * - func
     - case analysis 0 on ``u_line_gate`` pin ``ENA``
     - The delay line's gate opens only in shift. With the test clock held, its enable has no clock to be timed against.
     - shift timing, where the gate is open
   * - func
     - ``set_max_delay -ignore_clock_latency`` 888.9 ps and ``set_false_path -hold`` from ``rst_core_n`` and ``rst_fabric_n``
     - asynchronous resets, each taken by a two-flop synchronizer in both domains
     - crossing scheme ``reset`` and the bench runs that reset each domain alone
   * - func
     - ``set_max_delay -ignore_clock_latency`` 888.9 ps and ``set_false_path -hold`` between ``clk_core`` and ``clk_fabric``, both ways
     - The register handshake crosses through two-flop synchronizers, and its address, data and read data are held while the synchronized request or acknowledge is seen. The bound keeps a held word settled before its control arrives. It is written between the clocks, so that it also covers scan paths that join the two domains in one chain, which func never uses.
     - crossing schemes ``synchroniser`` and ``qualified``, and the bench runs with a reset during an AHB wait state
   * - shift
     - case analysis ``test_mode`` = 1, and at the engine the test multiplexers' selects = 1 in place of ``scan_en`` (the partition holds ``scan_en`` = 1)
     - scan shift. A constant ``scan_en`` would leave every ASAP7 ICG without its rising arc in the timer.
     -
   * - shift
     - ``set_max_delay -ignore_clock_latency`` 5,000 ps and ``set_false_path -hold`` from ``scan_en`` at the engine
     - The tester changes ``scan_en`` only after two test cycles with ``clk_test`` held low, and holds the clock low for one more cycle after the change.
     - scan shift simulation, load, capture and unload
   * - shift
     - ``set_multicycle_path -setup 2`` through ``u_part3/scan_out``
     - The return is captured on the falling edge at 7.5 ns. The hold check then lies at 2.5 ns, where phase 4 must not yet have risen.
     - scan shift simulation through every chain, and shift timing at SS and FF
   * - shift
     - ``set_false_path`` through the partitions' functional pins (``rst_n``, ``west_*``, ``east_*``, ``ctl_*``, ``bist_*``)
     - In shift every flop samples its scan input, so values crossing between phases on these pins are never captured. The ASAP7 scan flop keeps a data-pin check that case analysis cannot turn off, and it would ask for a full phase step of hold buffers on these pins.
     - scan shift simulation through every chain
   * - capture
     - case analysis ``test_mode`` = 1 and ``scan_en`` = 0
     - scan capture
     -

The partition's own files hold only the case analysis of the mode pins.
The ASAP7 clock gate passes no rising edge in OpenSTA while its test enable
is held high, so in shift the flow would leave every gated register
untimed. Sign-off corrects the cell's view and times them.

Crossings and latches
---------------------

The engine's sign-off configuration names every crossing of func under
``[[crossing]]``. The two reset pins have the scheme ``reset``, the request
and acknowledge of the register handshake ``synchroniser``, and the held
address, direction, write data and read data ``qualified``. In the test
modes the reset pins bypass their synchronizers and are listed as ``other``.
The lockup latches of ``test_clock_unit`` are listed under ``[[allow]]``.
