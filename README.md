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
lockup latches in the south strip. The finished partition of run p19, cells
coloured by unit, is in `runs/ldpc_part_route_p19.png`.

**The design is not signed off.** Both levels have a routed database and
a GDS. The partition was taken again from its power grid this pass (run
p19, run record r12): each memory now has M5 straps of its own, and its
functional IR passes (0.47% against 0.6%). Its detailed route ends with no
violation, and its sign-off run fails setup by 128 ps on link paths
through the port registers, hold by 8 ps at FF on 13 endpoints, the
transition limit on 82 pins at SS, one capacitance, the port-register
skew limit, the gate-level simulation from a random power-up state (on
the synthesized netlist too), and its record item, which has no row yet. The
engine's routed database is still that of its first pass (runs e19 to e22,
run record r11), built on the partition's earlier views; a trial of its
next floorplan (wider west column, routability-driven placement, scan
segments that end on core-clock flops) leaves 6,140 violations after two
detailed-route passes against 30,316 (trial x23). The figures below come from
commit `4d85705` (partition, run p19) and from the runs a row names.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps), setup at SS with 5% OCV and 27 ps | partition -127.6 ps in func at SS on extracted wires (633 of 28,341 endpoints, TNS -9.2 ns), worst from `west_in_data[5]` into a `west_out_data` port register (paths through memories are estimates, from typical-only views); engine -170.2 ps at SS on the flow's extraction of its first routed pass (TNS -24.3 ns), worst at the `llr_valid` and `llr_last` inputs | sign-off run p19, run e22 |
| Hold | not negative at SS and FF with 8 ps | partition -2.2 ps at TT on 3 endpoints (`rst_n` into `u_mbist`), -7.9 ps at FF on 13 (scan inputs in `u_west`); engine -56.8 ps at FF (flow) | sign-off run p19, run e22 |
| Gate-level simulation | every bench run passes on the netlists from a random power-up state | partition: all 22 runs fail from their second seed, on the synthesized and the final netlist alike (the window controller's pass counts of the partitions disagree, or a shift beat of `u_part3` is missing) | sign-off run p19 |
| Throughput | one position per 120 cycles | 116 cycles | bench workload run |
| Bench | every decision equal to the model | 11 runs pass at both levels | `signoff --only bench`, commit 43a1edc |
| Coverage | 90% of lines and branches | engine 100% lines, 99.4% branches; partition 100%, 99.6% | `signoff --only coverage`, commit 7b9a1c4 |
| Mutants | 26 of 30 and 14 of 20 caught | engine 28 of 30 and 18 of 20, partition 28 of 30 and 20 of 20 | `signoff --only mutants`, commit 7b9a1c4 |
| Partition utilization | 53% | 53.3% after placement, 56.5% after the tree and routing | run p19 |
| Partition shape | about 1.3:1, links west and east | core 163.1 x 214.9 um (1.32) | run p17 |
| SLVT share | at most 32% of cells | 18.5% (partition), 16.7% (engine), synthesis | first synthesis |
| Scan chains | at most 1,000 flops, within 5% | 64 chains of 208 to 209 flops a partition segment, 886 a whole chain | run p17 |
| Engine channels | at most 12 um, 33 um for the keep-out | 11.664, 32.832, 11.664 um | engine floorplan |
| Shift phases | 1.0 ns a step at TT | 0.977 to 0.998 ns at TT, 1.46 to 1.49 ns at SS, 0.71 to 0.73 ns at FF, synthesized netlist (estimate) | `make phase-spacing` |
| Size | about 128,000 cells, 68 macros | 4 x 93,321 + 42,176 cells placed, 68 macros; 4 x 101,583 + 43,979 routed | runs p19, e18, e21 |
| Partition clock tree | memories about 50 ps ahead of their registers | 30.0 to 85.8 ps ahead at SS (mean 55.0 ps); register skew 116.1 ps at SS and 81.9 ps at FF on extracted wires; 5,760 hold buffers | run p19, `make part-clock-report` |
| Partition routing | M1 to M6, no violation | 197 overflows at global route, above the check memories' corners; no violation after 12 detailed-route passes (74 minutes, 36 GB); sign-off LVS passes | run p19 |
| Engine clock tree | balanced against the partitions' insertion delay from their views | partitions' registers -9 to +22 ps from the engine's mean at SS, +44 to +80 ps at FF; engine mean latency 898 ps at SS; memories 43 to 51 ps ahead of their registers | run e19 |
| Engine routing | M1 to M7, no violation | 66 overflows at global route; 23,289 violations after a detailed route capped at four passes; the next floorplan's trial leaves 11 overflows and 6,140 violations after two passes against 30,316 | runs e20, e21, trial x23 |
| Engine sign-off | SIGNOFF PASS | fails: func setup -0.898 ns at SS (939 of 10,602 endpoints), func hold -0.107 ns, shift hold -0.474 ns at SS, transition (173 pins) and one capacitance, clocks (port-register skew 156 ps, lockup-latch clock slew 178 ps), equivalence and RTL match (64 lockup latches), crossings (scan segments ending on `clk_fabric` flops); passes placement, power, grid, IR, macros, parasitics, corners, constrained, size, structure; routing, sdc and exceptions did not report; DRC and LVS not run | sign-off runs s01, s02 |
| Shift IR | 0.75% in the partition, 2.25% in the engine | partition 0.162% (VDD) and 0.172% (VSS) on its finished database fed at the routed engine's straps; engine 0.86% on a placed database (estimates, typical-only memory models) | `scripts/shift_ir.sh`, runs p19i and e16 |
| Flat timing | no negative slack in func, shift and capture at SS and FF | on the finished layouts: func SS setup -871.3 ps (scan_in into AHB scan inputs under the bound between the clocks), -307.9 ps on `llr_ingress` into `u_part0`'s link, hold -131.0 ps; shift setup -2.6 ns at SS from `scan_en`, hold -2.6 ns; capture setup passes, hold -474 ps at SS | `scripts/flat_timing.sh`, run f01 (engine e22, partition p17f) |
| Functional IR | 0.6% in the partition, 1.8% in the engine | partition 0.474% (VDD), 0.393% (VSS) at a posterior memory; engine 1.62% (VDD), 1.48% (VSS) fed at its bumps (estimates, typical-only memory models) | sign-off runs p19, s02 |
| Transition | 320 ps | partition 82 pins over at SS (worst 478 ps), 23 at TT and 6 at FF, and one output 1 fF over its capacitance | sign-off run p19 |
| DRC, LVS | the kit's deck clean; every pin on its net | partition DRC and LVS pass | sign-off run p19 |

## Status

Closed: the specification, interface and design review table; the model,
the RTL of both levels, frozen at `c2f56f0`, and the self-checking bench
with coverage over 90%; the partition's outline derived from the frozen
RTL's areas; constraints in func, shift and capture at both levels
(`signoff --early` passes sdc, constrained and exceptions); both levels'
flows through global placement within the stage's timing goal, with the
partition's floorplan check; the partition's clock tree, routing, GDS,
hand-off files and views, with sign-off's placement, grid, macros, power,
IR, routing, DRC, LVS, equivalence, RTL match, crossings, structure, sdc,
constrained and exceptions passing; the
four-state reset check; the test clock's delay line and its spacing
check; mutants above both bars; clean written netlists (no port-named
internal nets and no instance named after a net).

Open, each listed in `signoff/pending`:

- The partition (run p19) misses setup by 128 ps on the link paths from a
  `west_in_data` pin into a `west_out_data` port register, hold by up to
  8 ps at FF on 13 scan inputs, the transition limit on 82 pins at SS,
  one capacitance, and the port-register skew limit (71 ps against 44 ps
  at SS on 42 link port registers). Sign-off's record item has no row
  for the partition in `runs/signoff.csv` yet. Its gate-level simulation fails from the second random
  power-up seed on both netlists, which points to a register that starts
  unknown and that the bench's outcome depends on; the RTL is frozen, and
  this failing run is the reason for its next change.
- The partition's closure ECO (`flow/eco.tcl`: clock buffers among the
  slow port registers, transition, setup and hold repair on extracted
  wires, incremental route) has not yet routed to the end (runs x06 to
  x08 and x13), so the finishing stage takes the detailed route.
- The engine's routed database is from its first pass (runs e19 to e22)
  on the partition's views of run p17f. It leaves 23,289 detailed-route
  violations, misses setup by 898 ps at SS in sign-off (scan_in under the
  bound between the clocks) and 170 ps in the flow, and fails
  equivalence on the 64 lockup latches behind the top's scan segments and
  crossings on segments that end on `clk_fabric` flops. The next
  floorplan and placement (84 um west column, 3.24 um bands along the
  memories' pin edges, routability-driven placement, segments ending on
  `clk_core` flops, merged copies of the clock multiplexers) are in the
  flow and tried up to two detailed-route passes (trials x20 and x23, run
  record r12); the engine has not been rebuilt on them.
- The engine's `scan_in` budget counts from a register's clock arrival,
  which the bound between the clocks does not take back; sign-off refuses
  taking scan_in as asynchronous in func.
- The 1 ns phase spacing holds only at TT: a fixed delay line gives 0.54 ns
  between the closest edges at SS and 0.71 ns at FF.
- Both levels are about three times the plan's cell count.

The own checks on layouts run outside CI: the scan shift simulation and
the BIST run on the netlists (`make scan-sim-part`, `scan-sim-engine`,
`bist-netlist`, run record r08), shift IR (`make shift-ir`), flat timing
(`make flat-timing`) and the floorplan and scan check (`make part-check`,
`engine-check`), each refusing a bad input (`scan-sim-part-fail`,
`bist-netlist-fail`, `shift-ir-fail`, `flat-timing-fail`,
`part-check-wrong`; the engine check's segment-end verdict fails on run
e18's placement, run record r12). On the finished partition of run p19
the shift simulation that feeds shift IR passes with 0 mismatches; the
load, capture and unload runs and BIST were last run on run p17f's
netlist (runs p17s, p17t). `make -k signoff` runs both levels' whole
sign-off and these checks on finished layouts.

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

`make part-final` takes the partition through its clock tree, routing
and finishing stages to its hand-off files (GDS, DEF, netlist, SPEF, SDC);
the closure ECO stage runs alone with `make $PWD/build/ldpc_part/5_3_eco.odb`, and `make part-views` writes its LEF and one Liberty view a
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
