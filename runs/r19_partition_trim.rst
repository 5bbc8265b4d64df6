The partition's trim after the closure ECO, and the engine's port paths (p24a, p24b, x46)
=========================================================================================

The build folder of the last pass survived with partition p23 finished and
signed off (run p23s: slack and electrical fail only).

Partition: the trim stage
-------------------------

A scratch session on p23c's routed database with its extracted wires
found that 35 swaps between a cell's L, R and SL flavours
(``repair_timing -setup -sequence vt_swap``) take setup at SS from -25.2
to +10.0 ps without any new net. The u_rotator pins over 320 ps went to
about 305 ps with their drivers on SL; the scan enable tree's net11525
did not: its BUFx24 driver leaves at 17 ps and the pins about 100 um away
see 314 ps at SS and 340 ps at FF, so its wire is the cause.

``flow/trim.tcl`` (stage 5_4_trim, between the ECO and the finishing
stage) splits such nets with a buffer halfway between the driver and the
far pins and routes them again, then swaps flavours for setup, for the
transition goal of 300 ps and, slower, for hold with a 4 ps margin. Its
first run (p24a, commit 275191d) read on extracted wires setup +10.0 ps,
hold +8.4 ps at SS and +4.0 ps at FF, and no pin over 300 ps.

The finished layout (p24b) read hold -26.2 ps at FF. Its extraction held
96,876 nets where p23's held 97,144: the swaps had left 270 nets without a
wire. In a session with the global routes loaded (which the swaps need:
without them the router's callback crashes on the first swap), the global
router reroutes the nets of each cell whose master changes and takes
their detailed wires off. A clock net so lost 40 fF, and the launch of a
scan path moved 37 ps early. The stage's figures did not show it, since
the extraction that it reads was made before the swaps. The setup repair
had also swapped a hold cell (HB4xp67) for a BUFx4 of the same footprint,
whose pins differ.

The stage now chooses the swaps in its timing session and applies them to
the routed database in a session without a router or a timer
(``flow/trim_apply.tcl``), which refuses a swap that changes the footprint
or the pin shapes, and any net without a wire before or after. It was seen
to refuse both faults: p24a's swap list with the hold cell, and p24a's own
database with its 270 unwired nets. The repair's swaps into another cell
family are undone and the cells left alone. The stage has not been run
again; p24a and p24b are not usable, and the build folder's final files
and views come from p24b.

Engine: port paths (x46)
------------------------

On e39b's global route, the registers on the llr, dec and scan_out port
paths are within 44.4 ps of the mean clock arrival at SS. The input
``llr_valid`` into ``u_llr_ingress/beat_q[2]`` misses setup by 40.0 ps at
SS, and ``llr_last`` into the same register misses hold by 52.4 ps at FF.
The input delay counts from a reference register in ``u_decision_egress``
whose clock path leaves the capture register's at the core clock
multiplexer. With 5% OCV early and late on about 1.1 ns of insertion
delay and no reconvergence credit between two registers' clock paths, the
reference is 118 ps late against the capture at SS. A path with logic
between the port and its register then has no window between the setup
budget and the hold need. Either the engine's insertion delay comes down
or these inputs are registered before their logic; neither was done.
