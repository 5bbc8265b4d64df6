# Cinnamony-LDPC

Cinnamony-LDPC is the window decoder engine of a 100G coherent DSP. The
engine, `ldpc_engine`, decodes a spatially coupled, multi-edge protograph
LDPC code (lifting 64, 22.2% overhead, 6-bit LLRs) over a window of four
positions, one in each of four copies of the hardened partition `ldpc_part`.
It runs layered offset min-sum at 1.125 GHz in ASAP7 and takes one 1,408-bit
position every 116 cycles, about 13.7 Gb/s of coded data.

![ldpc_engine after its first routed pass](runs/ldpc_engine_route_e21.png)

`ldpc_engine` after its first routed pass (run e21): the four partitions,
the input memories and `llr_ingress` in the west column, `decision_egress`
(red) in the east column, and the test clock unit, window control and
lockup latches in the south strip. The partition after global placement
(run p17) is in `runs/ldpc_part_place_p17.png`.

**The design is not signed off.** Both levels now have a routed database
and a GDS. The partition is routed with no violation left by the router
(runs p17 to p17f, run record r10); its sign-off run fails setup by
112 ps, hold by 30 ps at FF, the transition limit on 207 pins, the clock
slew limit on 32 link port registers and the IR limit (1.70% against
0.6%). Its closure ECO stage (`flow/eco.tcl`) has not yet routed to the
end (runs x06 to x08, x13). The engine has its clock tree balanced against
the partitions' insertion delay, a global route round the partitions and a
first detailed route capped at four passes that leaves 23,289 violations,
mostly beside the input memories' pins in the west column (runs e19 to
e22, run record r11); its sign-off run on that layout is recorded below.
The figures below come from commit `43a1edc` (partition, runs p17 to
p17f) and from the runs a row names.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps), setup at SS with 5% OCV and 27 ps | partition -112.2 ps in func at SS on extracted wires (922 of 28,341 endpoints, TNS -15.0 ns), output setup -16.8 ps (paths through memories are estimates, from typical-only views); engine -170.2 ps at SS on the flow's extraction of its first routed pass (TNS -24.3 ns), worst at the `llr_valid` and `llr_last` inputs | sign-off run p17f, run e22 |
| Hold | not negative at SS and FF with 8 ps | partition -3.3 ps at SS, -17.6 ps at TT, -29.7 ps at FF on up to 7 endpoints; engine -56.8 ps at FF (flow) | sign-off run p17f, run e22 |
| Throughput | one position per 120 cycles | 116 cycles | bench workload run |
| Bench | every decision equal to the model | 11 runs pass at both levels | `signoff --only bench`, commit 43a1edc |
| Coverage | 90% of lines and branches | engine 100% lines, 99.4% branches; partition 100%, 99.6% | `signoff --only coverage`, commit 7b9a1c4 |
| Mutants | 26 of 30 and 14 of 20 caught | engine 28 of 30 and 18 of 20, partition 28 of 30 and 20 of 20 | `signoff --only mutants`, commit 7b9a1c4 |
| Partition utilization | 53% | 53.3% after placement, 56.4% after the tree and routing | runs p17, p17r |
| Partition shape | about 1.3:1, links west and east | core 163.1 x 214.9 um (1.32) | run p17 |
| SLVT share | at most 32% of cells | 18.5% (partition), 16.7% (engine), synthesis | first synthesis |
| Scan chains | at most 1,000 flops, within 5% | 64 chains of 208 to 209 flops a partition segment, 886 a whole chain | run p17 |
| Engine channels | at most 12 um, 33 um for the keep-out | 11.664, 32.832, 11.664 um | engine floorplan |
| Shift phases | 1.0 ns a step at TT | 0.977 to 0.998 ns at TT, 1.46 to 1.49 ns at SS, 0.71 to 0.73 ns at FF, synthesized netlist (estimate) | `make phase-spacing` |
| Size | about 128,000 cells, 68 macros | 4 x 93,321 + 42,176 cells placed, 68 macros; 4 x 101,476 + 43,979 routed | runs p17, p17r, e18, e21 |
| Partition clock tree | memories about 50 ps ahead of their registers | 11.8 to 86.7 ps ahead at SS (mean 51.4 ps); register skew 97.4 ps at SS and 88.0 ps at FF on extracted wires; 5,772 hold buffers | run p17f, `make part-clock-report` |
| Partition routing | M1 to M6, no violation | 90 overflows at global route; no violation and no antenna violation after detailed route; sign-off routing and LVS pass | runs p17g, p17r, p17f |
| Engine clock tree | balanced against the partitions' insertion delay from their views | partitions' registers -9 to +22 ps from the engine's mean at SS, +44 to +80 ps at FF; engine mean latency 898 ps at SS; memories 43 to 51 ps ahead of their registers | run e19 |
| Engine routing | M1 to M7, no violation | 66 overflows at global route; 23,289 violations after a detailed route capped at four passes | runs e20, e21 |
| Engine sign-off | SIGNOFF PASS | fails: func setup -0.898 ns at SS (939 of 10,602 endpoints), func hold -0.107 ns, shift hold -0.474 ns at SS, transition (173 pins) and one capacitance, clocks (port-register skew 156 ps, lockup-latch clock slew 178 ps), equivalence and RTL match (64 lockup latches), crossings (scan segments ending on `clk_fabric` flops); passes placement, power, grid, IR, macros, parasitics, corners, constrained, size, structure; routing, sdc and exceptions did not report; DRC and LVS not run | sign-off runs s01, s02 |
| Shift IR | 0.75% in the partition, 2.25% in the engine | partition 0.385% on the routed database fed at the routed engine's straps; engine 0.86% on a placed database (estimates, typical-only memory models) | `scripts/shift_ir.sh`, runs p17i and e16 |
| Flat timing | no negative slack in func, shift and capture at SS and FF | on the finished layouts: func SS setup -871.3 ps (scan_in into AHB scan inputs under the bound between the clocks), -307.9 ps on `llr_ingress` into `u_part0`'s link, hold -131.0 ps; shift setup -2.6 ns at SS from `scan_en`, hold -2.6 ns; capture setup passes, hold -474 ps at SS | `scripts/flat_timing.sh`, run f01 (engine e22, partition p17f) |
| Functional IR | 0.6% in the partition, 1.8% in the engine | partition 1.70% (VDD), 1.58% (VSS) at a FIFO memory against the north edge; engine 1.62% (VDD), 1.48% (VSS) fed at its bumps (estimate) | sign-off runs p17f, s02 |
| Transition | 320 ps | 207 pins over at SS in the partition (worst 447 ps) | sign-off run p17f |
| DRC, LVS | the kit's deck clean; every pin on its net | partition DRC passes (75 of 374 windows; 36,379 markers in the 15 rules that stock blocks also break, not judged) and LVS passes (metal traced to the cells' pins) | sign-off run p17f |

## Status

Closed: the specification, interface and design review table; the model,
the RTL of both levels and the self-checking bench with coverage over 90%;
constraints in func, shift and capture at both levels (`signoff --early`
passes sdc, constrained and exceptions); both levels' flows through global
placement within the stage's timing goal, with the partition's floorplan
check; the partition's clock tree, routing, GDS, hand-off files and views,
with sign-off's placement, grid, macros, power, routing, DRC, LVS,
equivalence, RTL match, crossings, structure, sdc, constrained and
exceptions passing; the four-state reset check; the test clock's delay line and its spacing
check; mutants above both bars; clean written netlists (no port-named
internal nets and no instance named after a net).

Open, each listed in `signoff/pending`:

- The routed partition misses setup by 112 ps, mostly on the link paths
  from a `west_in_data` pin through logic east of the posterior column
  back to a `west_out_data` register beside its pin, whose clock arrives
  late over a long leaf wire (102 ps of clock slew against 60 ps on 32 of
  them). It misses hold by up to
  30 ps at FF on 7 endpoints, the transition limit on 207 pins, and the
  functional IR limit at the FIFO memories against the north edge. The
  global route still starts the detailed route with 90 overflows at the
  check memories' corners.
- The partition's closure ECO (`flow/eco.tcl`: clock buffers among the
  slow port registers, transition, setup and hold repair on extracted
  wires, incremental route) has not yet routed to the end (runs x06 to
  x08 and x13). The IR miss needs a denser M5 grid and vias to M6, so the
  partition's next pass starts again from its power grid.
- The engine's first routed pass leaves 23,289 detailed-route violations
  after four passes, most beside the input memories' pins in the west
  column and in `decision_egress` in the east column; its tree reaches
  898 ps at SS with about 300 ps of spread among its own registers, and
  the inputs `llr_valid` and `llr_last` miss setup by up to 170 ps in the
  flow. Its equivalence check fails on the 64 lockup latches that follow
  the top's scan segments, whose input the layout's stitch chooses.
- The engine's stages after placement were run one at a time this pass
  (run record r11); the partition's routed database predates the scripts'
  latest changes, so `make` rebuilds both from their clock trees.
- The 1 ns phase spacing holds only at TT: a fixed delay line gives 0.54 ns
  between the closest edges at SS and 0.71 ns at FF.
- Both levels are about three times the plan's cell count.

The own checks on layouts run outside CI: the scan shift simulation and
the BIST run on the netlists (`make scan-sim-part`, `scan-sim-engine`,
`bist-netlist`, run record r08), shift IR (`make shift-ir`) and flat timing
(`make flat-timing`), each refusing a bad input (`scan-sim-part-fail`,
`bist-netlist-fail`, `shift-ir-fail`, `flat-timing-fail`). On the routed
partition the scan simulation passes with 0 mismatches over 117,363 bits,
the load, capture and unload run with SS and with FF cell delays passes
with 0 mismatches over 27,233 bits each (runs p17s, p17t), and BIST
passes. `make -k signoff` runs both levels' whole sign-off and these
checks on finished layouts.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks the code tables and the generated files, runs the model's
self-test and the four-state reset check, shows each own check failing on
its bad input, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, takes the partition from a clean build through global
placement with the floorplan check, runs `signoff run --early` on the
placed partition and on the engine's synthesized netlist, and checks the
test clock's phase spacing. It takes about an hour on 8 threads.

`make part-final` takes the partition through its clock tree, routing,
closure ECO and finishing stages to its hand-off files (GDS, DEF, netlist,
SPEF, SDC), and `make part-views` writes its LEF and one Liberty view a
corner from them, each corner in a session of its own. `make engine-place`
takes the engine through global placement with those views, and `make
engine-final` through its clock tree, global route round the partitions,
detailed route (capped at four passes in this first pass) and finishing
stage to its hand-off files, the GDS with the partition's streamed in.
Each stage reruns when the content of its inputs changes. A full pass
needs about 36 GB of memory for the partition's detailed route: run one
detailed route at a time.

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and GNU make. `.ci/run` installs the Debian packages that are missing.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, constraints, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the memory macros |
| `model/` | code tables, bit-accurate reference model, case generator |
| `tb/` | engine testbench, memory fault package, four-state reset check |
| `tests/cases/` | bench inputs and expected outputs, bad inputs of the checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and OpenROAD stages |
| `scripts/` | schedule generator, own checks, layout picture |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs and records of the runs that decided something |
