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
