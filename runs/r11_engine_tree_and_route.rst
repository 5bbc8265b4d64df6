Engine clock tree and routing, partition closure ECO
====================================================

The engine was placed again with the views of the routed partition (run
e18), given a clock tree balanced against the partitions' insertion delay
(run e19) and globally routed round the partitions (run e20). The
partition's closure ECO on its routed database was tried three times
(runs x06 to x08). The stages were run one at a time from the flow's
scripts (``flow/engine_cts.tcl``, ``flow/engine_global_route.tcl``,
``flow/eco.tcl``), with the same settings that ``make`` passes.

Engine placement (e18)
----------------------

.. code-block:: text

   FIGURE place wns_ps -76.6 tns_ps -551.7
   FIGURE place cells 42176 cell_area_um2 4370 macro_area_um2 145122 core_um 842.184 x 266.760 utilization_pct 66.5

With ideal clocks the worst paths run from the lockup latches into the
partitions' ``scan_in`` pins, which the partition's view times against
its clock pin less its insertion delay (``macro clock tree delay``,
254 ps early and 409 ps late at SS in the slow view).

Engine clock tree (e19)
-----------------------

The partition's views give its insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` on its clock pin: 409 ps at SS and 272 ps at
FF (late, rising). A partition's registers therefore see the clock that
much after its pin, and the pin must be fed that much before the engine's
registers.

The tree builder balanced each clock multiplexer's branch against the
others with chains of delay buffers, without the partitions' insertion
delay: 13 delay buffers stood in front of ``u_part0``'s mode multiplexer,
the partition pins were fed about 680 ps after the clock port at SS, and
the partitions' registers ran 380 to 430 ps after the engine's (first
line below). The stage now

- takes the trunk's delay buffers out: from the clock port through the
  tree's buffers to the multiplexers and right behind them (70 buffers);
- puts a chain of clock buffers ahead of the core multiplexer's clock
  input and ahead of the copy the tree builder made of it
  (``clone_1_u_test_clock_unit/u_core_mux/u_mux``), one stage at a time
  until the latest partition is within 8 ps of the engine's mean (18
  stages); the chain is in the functional clock only;
- delays each earlier partition's pin by stages of about 17 ps (0, 10, 7
  and 2 stages);
- taps the engine's four memories as the partition's are tapped
  (``flow/macro_clock.tcl``), 50 ps ahead of their registers.

.. code-block:: text

   FIGURE cts_tree balance engine_SS_ps 707.3 u_part0_SS_ps 383.2 u_part1_SS_ps 434.8 u_part2_SS_ps 429.5 u_part3_SS_ps 422.9 ...
   FIGURE cts_trunk balance engine_SS_ps 600.6 u_part0_SS_ps 289.1 u_part1_SS_ps 123.8 u_part2_SS_ps 171.1 u_part3_SS_ps 266.1 ...
   FIGURE cts balance engine_SS_ps 898.3 u_part0_SS_ps -5.8 u_part1_SS_ps -3.1 u_part2_SS_ps -8.8 u_part3_SS_ps 22.3 engine_FF_ps 478.5 u_part0_FF_ps 43.7 u_part1_FF_ps 48.8 u_part2_FF_ps 46.0 u_part3_FF_ps 80.3
   FIGURE cts macro_offset_ps min -51.1 mean -46.8 max -42.9
   FIGURE cts wns_ps -216.1 tns_ps -6481.9 hold_SS_ps 10.7 hold_FF_ps -34.9 hold_tns_ps -2188.8
   FIGURE cts hold_buffers 731

Each figure is a partition's registers' arrival (its pin's plus its
insertion delay) less the mean at the engine's registers. At FF the
partitions end 44 to 80 ps late, since the insertion delay shrinks less
from SS to FF (409 to 272 ps) than the chain does. The engine's own tree
reaches 898 ps at SS: it spans the 842 um die, from the west column to
the east column, through the AO22 clock multiplexer, and its registers
spread over about 300 ps. Two trials that were not kept (x09, x10) put the
chain behind the core multiplexer, where the tree builder's copy of it
left half the registers without it, and matched the trunk's delay
buffers by a name prefix that missed those inside ``u_test_clock_unit``.

The worst setup paths after the tree ran from ``rst_fabric_n`` (-216 ps):
the reset pins' input delay was counted from a register's clock arrival
(898 ps), and their ``set_max_delay -ignore_clock_latency 888.9`` then
left 29 ps. The engine's functional SDC now gives the resets their
arrival at the clock edge.

Engine global route (x11, x12, e20)
-----------------------------------

Over a partition the engine has only M7, which runs north-south. The
stock stage (run x11) drew 67 nets straight over partitions (6,538
overflows, ``capacity:0`` in every gcell), since the router's detours stay
near a net's box; they were chains of repair buffers left at mid-height in
the side columns and channels, and ``clk_test``, which reaches the tree
builder's copies of the clock multiplexers in the side columns. Repair
buffers placed over the partitions then failed legalization (DPL-0036).

``flow/engine_route.tcl`` takes such connections round the partitions:
a repair buffer on a connection whose ends both lie within the partitions'
height with a partition between them moves into the band 2 um south or
4 um north of the partitions, whichever is nearer; a sink still cut off
gets a buffer of its own in that band; for a port's net only the sink's
height counts. The engine's global route stage
(``flow/engine_global_route.tcl``) does this before the first route and
after each repair, and legalizes with the engine's reach (100 and 120 um).

.. code-block:: text

   FIGURE grt_start around moved 40 added 3
   FIGURE grt overflow 66
   FIGURE grt wns_ps -130.2 tns_ps -5725.9 hold_SS_ps -8.5 hold_FF_ps -81.8 hold_tns_ps -6990.7
   FIGURE grt hold_buffers 874

The 66 overflows that remain are local, in the west column's memory write
data (``u_llr_ingress/g_buffer[0].macro_wdata``). The worst setup paths
enter at ``llr_valid`` and ``llr_last`` (-130 ps), which fan out across
``llr_ingress``; the worst hold paths enter at ``llr_data`` (-82 ps at FF),
whose registers are clocked later than the engine's mean.

Partition closure ECO (x06 to x08)
----------------------------------

``flow/eco.tcl`` reads the routed partition with extracted wires, gives
the registers whose clock pin sees more than 50 ps at SS a clock buffer
among them (8 buffers, for runs of at most 12 pins along a leaf net), runs
``repair_design``, ``repair_timing -setup`` with a 25 ps margin (sign-off
read the worst link path 25 ps slower than the flow does on the same
wires) and hold repair with a 12 ps margin, legalizes the new and resized
cells with the rest locked, takes the wires off every net whose pins
changed or whose cells moved or changed master (3,005 of 3,721 nets), and
routes incrementally.

.. code-block:: text

   FIGURE eco_before wns_ps -87.5 tns_ps -10088.1 hold_SS_ps -13.7 hold_FF_ps -29.7 hold_tns_ps -230.8
   FIGURE eco clock_buffers 8
   FIGURE eco touched_nets 3721 rewired 3005

- x06 and x07: the stage extracted the wires in its own session. Extraction
  drops the router's patches from the database it works on, and the
  detailed router then counted 2.25 million violations a third of the way
  through its first pass, at 45 GB (x07 was killed by the kernel). The
  extraction now runs in a session of its own (``flow/extract.tcl``).
- x08: with only the changed nets' guides kept, the first pass reached 90%
  with 27,826 violations and 35 GB, and stopped on a resized scan flop's
  ``SE`` pin without an access point (DRT-1231). The stage now keeps every
  net's guides and, when the router stops, takes the wires off the nets
  whose pins lack an access point and routes once more.
- x13: with every net's guides kept, the first pass reached 60% with
  15,512 violations and was killed by the kernel at 38 GB, beside the
  engine's sign-off run. The partition's sign-off figures are still those
  of run p17f.

Engine detailed route (x14, e21) and finish (e22)
-------------------------------------------------

Without a pass limit (run x14, 10 threads) the router left 42,120,
41,296 and then 32,558 violations after its first three passes, about 10
to 25 minutes each, and was stopped. The stage now takes a pass limit
from the level's settings (``FLOW_DRT_END_ITER``, 3 for the engine, that
is four passes) so that the first pass ends in time with its violations
counted (run e21, 14 threads, 64 minutes, 21 GB at its peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42120.
   [INFO DRT-0199]   Number of violations = 30316.
   [INFO DRT-0199]   Number of violations = 32558.
   [INFO DRT-0199]   Number of violations = 23289.

After the second pass, 17,243 of the 26,295 markers lay in the west
column between x 25 and 50 um and y 50 and 100 um, beside the pins of the
input memories (``MY``, pins on their east edge at x 35.4 um), where
``llr_ingress`` packs its 512 write and 512 read data bits; most of the
rest lay in the east column's ``decision_egress`` logic (x 775 to 825 um).
The global route had seen only 66 overflows there: the memories' pin
edge needs room that the column's 35 um beside them does not give.

The finishing stage filled the rows, wrote the hand-off files and
streamed the GDS with the partition's GDS of run p17f (454 MB). The
flow's figures on its own extraction:

.. code-block:: text

   FIGURE final wns_ps -170.2 tns_ps -24319.0 hold_SS_ps 6.7 hold_FF_ps -56.8 hold_tns_ps -2959.6
   FIGURE final hold_buffers 874

Own checks on the finished layouts
----------------------------------

Flat timing (``scripts/flat_timing.sh`` on the engine's final netlist
and SPEF of run e22 with four copies of the partition's of run p17f, in
``sta``, every loaded driver annotated; the tree builder's dummy loads,
whose outputs are on no net, are counted as unloaded):

.. code-block:: text

   FIGURE flat_timing func SS setup_wns_ps -871.3 setup_tns_ps -95138.5 hold_wns_ps -131.0 hold_tns_ps -2244.3
   FIGURE flat_timing func FF setup_wns_ps -364.9 setup_tns_ps -697.5 hold_wns_ps -129.8 hold_tns_ps -5985.7
   FIGURE flat_timing shift SS setup_wns_ps -2642.2 setup_tns_ps -131005931.1 hold_wns_ps -2606.7 hold_tns_ps -191417.8
   FIGURE flat_timing shift FF setup_wns_ps -388.5 setup_tns_ps -7435413.0 hold_wns_ps -1582.9 hold_tns_ps -111850.1

In func the worst paths run from ``scan_in`` pins to AHB registers' scan
inputs under the one-cycle bound between the clocks (-871 ps): the port's
delay is counted from a register's clock arrival (870 ps), which the
bound's ``-ignore_clock_latency`` does not take back, as with the resets
before. The worst functional paths run from ``llr_ingress`` into
``u_part0``'s west link and on to its ``west_out_data`` registers
(-308 ps), the link paths that miss in the partition alone by 112 ps;
hold misses by 131 ps from the partitions' BIST failure flags into
``mbist_ctrl``. In shift the worst paths start at ``scan_en`` (-2.6 ns at
SS); these were not read further in this pass.

Shift IR (``scripts/shift_ir.sh`` at the shift simulation's activity) on
the partition of run p17f, fed where the engine's final M7 straps cross
its M6 straps: 0.385% (VDD) and 0.362% (VSS) against 0.75%, the same as on
the placed engine's grid.

The load, capture and unload simulation of the partition's final netlist
passes at SS and FF (runs p17s, p17t): 0 mismatches over 27,233 compared
bits each, and the capture cycle leaves no unknown among its 13,343 bits.

In capture, setup passes (+1,242 ps at SS, +1,078 ps at FF) and hold
misses by 474 ps at SS and 360 ps at FF:

.. code-block:: text

   FIGURE flat_timing capture SS setup_wns_ps 1242.5 setup_tns_ps 0.0 hold_wns_ps -474.0 hold_tns_ps -4785.7
   FIGURE flat_timing capture FF setup_wns_ps 1077.7 setup_tns_ps 0.0 hold_wns_ps -360.2 hold_tns_ps -7229.8

Engine sign-off (runs s01, s02)
-------------------------------

``signoff run signoff/ldpc_engine.toml --only logic`` (run s01, in
``build/signoff/ldpc_engine_logic``): size passes; structure failed on
the eight AHB inputs the register port does not read, and passes once they
are listed (a rerun of structure alone); equivalence and the RTL match fail
on the 64 lockup latches behind the top's scan segments (``g_lockup[0]``),
whose input the layout's stitch chooses; crossings fails on two top
segments that end on ``clk_fabric`` flops (``u_ahb_regs.arrived_in_reset_q``
and the reset synchronizer's ``u_reset_sync.u_core_fabric.q``) ahead of a
lockup latch clocked by ``clk_core``, and on one that ends on
``u_ahb_regs.index_q``. Holding the lockups' clock pins in the equivalence
check (by cell name; the instance patterns matched nothing) made 129
latches differ, and was not kept.

``signoff run signoff/ldpc_engine.toml --only layout,timing`` (run s02, in
``build/signoff/ldpc_engine_lt``): placement, power, grid and IR pass,
the IR at 1.62% (VDD) and 1.48% (VSS) against 1.8%, fed over the 105 M9
pin shapes of each rail at the bumps (an estimate: the memories and the
partitions count with the power their views and the limits state). Its
timing folders give the worst slack by mode and corner through the
partition's views of run p17f:

.. code-block:: text

   func SS: setup -0.898 ns (scan_in[42] to u_ahb_regs/ahb_hrdata[2] SI), hold -0.107 ns (u_part0/bist_fail[9] to u_mbist_ctrl/fail_map[9])
   func TT: setup -0.575 ns, hold -0.111 ns (same endpoints)
   func FF: setup -0.389 ns, hold -0.117 ns (same endpoints)
   shift SS: setup +0.566 ns, hold -0.474 ns (u_reset_sync/u_core_fabric/q to a g_lockup[0] latch)
   shift TT: setup +1.253 ns, hold -0.405 ns
   shift FF: setup +1.620 ns, hold -0.360 ns

Of the items that had reported when this record was written: placement,
power, grid, IR, macros, parasitics and corners pass; electrical fails
(173 pins over the 320 ps transition limit at SS, worst 2.385 ns at the
select input of the tree builder's copy of the fabric clock multiplexer
in the west column, and ``clk_test`` at 192.8 fF against 184.3 fF);
slack fails as above, with 939 of 10,602 endpoints missing func setup at
SS (TNS -41.5 ns), 26 missing func hold at SS and 46 missing shift hold at
SS. Constrained passes. Clocks fails: port registers spread 156 ps from
the mean at SS against 44 ps (195 of 343, worst ``u_llr_ingress``'s input
registers), the lockup latches' clock slew reaches 178 ps at TT against
60 ps (27 pins), and in shift the reset synchronizer's first stage is
clocked 778 ps before the mean. Routing, sdc and exceptions had not
reported when the run was stopped at the end of the session.
