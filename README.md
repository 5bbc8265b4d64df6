# Cinnamony-LDPC

Cinnamony-LDPC is the window decoder engine of a 100G coherent DSP. The
engine, `ldpc_engine`, decodes a spatially coupled, multi-edge protograph
LDPC code (lifting 64, 22.2% overhead, 6-bit LLRs) over a window of four
positions, one in each of four copies of the hardened partition `ldpc_part`.
It runs layered offset min-sum at 1.125 GHz in ASAP7 and takes one 1,408-bit
position every 116 cycles, about 13.7 Gb/s of coded data.

![ldpc_engine routed on the partition's p20 views](runs/ldpc_engine_route_e26.png)

`ldpc_engine` finished on the partition's p20 views (runs e26, e27; the first pass, run e21, in `runs/ldpc_engine_route_e21.png`): the four partitions,
the input memories and `llr_ingress` in the west column, `decision_egress`
(red) in the east column, and the test clock unit, window control and
lockup latches in the south strip. The finished partition of run p20, cells
coloured by unit, is in `runs/ldpc_part_route_p20.png` (run p19's in
`runs/ldpc_part_route_p19.png`): `u_west` (orange) runs down the west
edge in the strip beside the check memory, where its link inputs'
nets reach their logic.

**The design is not signed off.** The partition was rebuilt from its
synthesis on a new machine (run p20, run record r13), with a
clock tree that balances the port registers, and routed to its GDS: its
detailed route ends with no violation after 10 passes. Its sign-off run
(p20s) passes DRC, LVS, equivalence, RTL match, crossings, gate-level
simulation (all 22 runs, now that the bench holds the design's
assertions off until reset), grid, macros, power, placement, corners,
parasitics, routing, IR (0.47% VDD, 0.39% VSS against 0.6%), sdc,
constrained and exceptions, and the port-register spread that failed in
p19: 24 items pass. It fails setup by 126 ps at SS (859 endpoints,
462 from link inputs over the whole height of both edges and 397 from
registers; run record r14), one output by 32 ps, hold by up to
32 ps on `bist_en` into `u_mbist`, the transition limit on 84 pins at SS
and one capacitance, and the clock slew limit at one port register's
clock pin (83.7 ps against 60 ps at TT). Its figures are recorded in
`runs/signoff.csv`. The partition's views of p20 are written (run v02),
and the engine was rebuilt on them with its new floorplan (wider west
column, routability-driven placement, scan segments that end on
core-clock flops; runs e23 to e26, run record r14): its global route
leaves no overflow, and its detailed route ends after ten passes with 3,532 violations (18,791 after the first; run e26, 3 h 22 min on 14 threads, 20.4 GB). On its netlist
sign-off's equivalence, RTL match, crossings, size, structure and
gate-level simulation (22 of 22 runs) pass, with the entry lockup
latches' D held in the functional comparison. The engine's whole
sign-off run has not been made on this database. A closure ECO of the
partition on extracted wires (trial x30) brought its own setup reading
from -133 ps to -30.5 ps before routing, and its incremental route was
stopped in its second pass to free memory for the engine. The
partition's figures below come from commit `380eb71` (runs p20a to
p20c and sign-off run p20s) unless a row names run p19 (commit
`4d85705`); the engine's from the runs a row names (runs e23 to e26 and x33 to x36
with the flow and configuration as at commit `131b3d5`).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps), setup at SS with 5% OCV and 27 ps | partition -126.3 ps in func at SS on extracted wires (859 of 28,341 endpoints, TNS -16.6 ns), worst from `west_in_data[79]` into `u_west/coupled_sum[109]`, and one output, `west_out_data[29]`, -32.0 ps (paths through memories are estimates, from typical-only views); engine -196.9 ps at SS on the flow's extraction of the rebuilt engine (TNS -9.05 ns; the first pass -170.2 ps, TNS -24.3 ns) | sign-off run p20s, run e27 |
| Hold | not negative at SS and FF with 8 ps | partition -20.7 ps at SS, -28.1 ps at TT and -32.0 ps at FF on 1, 2 and 9 endpoints (`bist_en` into `u_mbist/test_read`), in every mode; engine -25.6 ps at SS and -35.1 ps at FF (flow, rebuilt engine) | sign-off run p20s, run e27 |
| Gate-level simulation | every bench run passes on the netlists from a random power-up state | partition: all 22 runs pass on the synthesized and the final netlist, from three random starts and all ones, once the bench holds the design's assertions off until reset (they had judged registers at 0 ns, before reset, and failed every run from the second seed in p19); engine: all 22 runs pass on the synthesized netlist and on the netlist of its global route e25, which the detailed route leaves unchanged | sign-off run p20s, runs g01, x35 |
| Throughput | one position per 120 cycles | 116 cycles | bench workload run |
| Bench | every decision equal to the model | 11 runs pass at both levels | `signoff --only bench`, commit 43a1edc |
| Coverage | 90% of lines and branches | engine 100% lines, 99.4% branches; partition 100%, 99.6% | `signoff --only coverage`, commit 7b9a1c4 |
| Mutants | 26 of 30 and 14 of 20 caught | engine 28 of 30 and 18 of 20, partition 28 of 30 and 20 of 20 | `signoff --only mutants`, commit 7b9a1c4 |
| Partition utilization | 53% | 53.3% after placement, 56.5% after the tree and routing | run p20 |
| Partition shape | about 1.3:1, links west and east | core 163.1 x 214.9 um (1.32) | run p17 |
| SLVT share | at most 32% of cells | 18.5% (partition), 16.7% (engine), synthesis | first synthesis |
| Scan chains | at most 1,000 flops, within 5% | 64 chains of 208 to 209 flops a partition segment, 886 a whole chain | run p17 |
| Engine channels | at most 12 um, 33 um for the keep-out | 11.664, 32.832, 11.664 um | engine floorplan |
| Shift phases | 1.0 ns a step at TT | 0.977 to 0.998 ns at TT, 1.46 to 1.49 ns at SS, 0.71 to 0.73 ns at FF, synthesized netlist (estimate) | `make phase-spacing` |
| Size | about 128,000 cells, 68 macros | 4 x 93,321 + 43,168 cells placed, 68 macros; 4 x 101,712 + 45,316 routed | runs p20, e23, e25 |
| Partition clock tree | memories about 50 ps ahead of their registers; port registers within 5% of the period (44.4 ps) of their mean | p19: memories 30.0 to 85.8 ps ahead at SS (mean 55.0 ps), register skew 116.1 ps at SS and 81.9 ps at FF on extracted wires, 5,760 hold buffers, port registers 71.0 ps from their mean in sign-off; p20a: memories 28.8 to 67.1 ps ahead (mean 46.6 ps), port registers -22.5 to +24.1 ps about their mean at SS and -17.2 to +21.2 ps at FF on placement parasitics, 5,349 hold buffers; on the finished layout sign-off's port-register spread passes at every corner, and its clock slew fails at one pin (83.7 ps against 60 ps at TT) | runs p19, p20a, sign-off run p20s, `make part-clock-report` (run p19) |
| Partition routing | M1 to M6, no violation | p19: 197 overflows at global route, above the check memories' corners, no violation after 12 detailed-route passes (74 minutes, 36 GB), sign-off LVS passes; p20b: 293 overflows at global route (170 over the west check memory's north edge), 0 violations after 10 detailed-route passes (48,993, 11,731, 10,268, 1,058, 297, 106, 29, 8, 8, 0; 127 minutes on 12 threads, 35.4 GB peak) | runs p19, p20b, p20c |
| Engine clock tree | balanced against the partitions' insertion delay from their views | on p20's views (insertion 413.5 ps at SS, 277.3 ps at FF): partitions -4.5 to +11.2 ps about the engine's mean at SS, +34.7 to +56.2 ps at FF; engine mean latency 1028 ps at SS; memories 50.5 to 87.5 ps ahead of their registers | run e24 |
| Engine routing | M1 to M7, no violation | no overflow at global route (WNS -108.6 ps, hold -68.4 ps at FF); detailed route ten passes: 18,791, 7,592, 7,383, 4,703, 4,311, 4,111, 4,055, 3,798, 3,702, 3,532 violations (3 h 22 min on 14 threads, 20.4 GB peak); the first pass's floorplan had left 23,289 after four | runs e25, e26 |
| Engine sign-off | SIGNOFF PASS | not run in full; on the rebuilt engine's netlist (e25) equivalence, RTL match, crossings, size, structure and gate-level simulation pass, and placement, grid and macros pass on its placement (power and IR need the routed database); the first pass's database had failed setup by 0.898 ns at SS, hold, transition, clocks, equivalence and crossings (runs s01, s02) | runs x33 to x36 |
| Shift IR | 0.75% in the partition, 2.25% in the engine | partition 0.162% (VDD) and 0.172% (VSS) on its finished database fed at the routed engine's straps; engine 0.86% on a placed database (estimates, typical-only memory models) | `scripts/shift_ir.sh`, runs p19i and e16 |
| Flat timing | no negative slack in func, shift and capture at SS and FF | on the finished layouts: func SS setup -871.3 ps (scan_in into AHB scan inputs under the bound between the clocks), -307.9 ps on `llr_ingress` into `u_part0`'s link, hold -131.0 ps; shift setup -2.6 ns at SS from `scan_en`, hold -2.6 ns; capture setup passes, hold -474 ps at SS | `scripts/flat_timing.sh`, run f01 (engine e22, partition p17f) |
| Functional IR | 0.6% in the partition, 1.8% in the engine | partition 0.47% (VDD), 0.39% (VSS) (sign-off run p20s; 0.474% and 0.393% in p19); engine 1.62% (VDD), 1.48% (VSS) fed at its bumps (estimates, typical-only memory models) | sign-off runs p20s, s02 |
| Transition | 320 ps | partition 84 pins over at SS (worst 626 ps at `u_west/g_quarter[2].units[79]`), 30 at TT and 27 at FF, and one output 0.5 fF over its capacitance | sign-off run p20s |
| DRC, LVS | the kit's deck clean; every pin on its net | partition DRC and LVS pass | sign-off run p20s |

## Status

Closed: the specification, interface and design review table; the model,
the RTL of both levels, frozen at `c2f56f0`, and the self-checking bench
with coverage over 90%; the partition's outline derived from the frozen
RTL's areas; constraints in func, shift and capture at both levels
(`signoff --early` passes sdc, constrained and exceptions); both levels'
flows through global placement within the stage's timing goal, with the
partition's floorplan check; the partition's clock tree, routing, GDS,
hand-off files and views of run p19, with sign-off's placement, grid, macros, power,
IR, routing, DRC, LVS, equivalence, RTL match, crossings, structure, sdc,
constrained and exceptions passing; the
four-state reset check; the test clock's delay line and its spacing
check; mutants above both bars; clean written netlists (no port-named
internal nets and no instance named after a net).

Open, each listed in `signoff/pending`:

- The partition (sign-off run p20s) misses setup by 126 ps at SS on
  link inputs at every height of both edges and on register paths from
  high-fanout selects, one output by 32 ps, hold by up to 32 ps on
  `bist_en` into `u_mbist`, the transition limit on 84 pins at SS, one
  capacitance, and the clock slew limit at one port register's clock pin
  (83.7 ps against 60 ps at TT). The port registers' spread now passes.
  The global route's repair reads these paths about 55 ps better than the
  extracted wires do (run record r14), which the closure ECO is to take
  back.
- The partition's closure ECO (`flow/eco.tcl`: clock buffers among the
  slow port registers, transition, setup and hold repair on extracted
  wires, incremental route) has not yet routed to the end (runs x06 to
  x08, x13 and x30), so the finishing stage takes the detailed route. On
  p20 its repair read -30.5 ps against -133.0 ps before, with the new
  nets not yet annotated, and its incremental route's first pass took 69
  minutes on 3 threads (35 GB) with 31,231 violations; it needs the
  machine to itself.
- The engine is rebuilt on p20's views (runs e23 to e26): its detailed
  route ends after ten passes with 3,532 violations (18,791 after the first; run e26, 3 h 22 min on 14 threads, 20.4 GB). Its whole sign-off run, flat timing, BIST, shift IR
  and the scan simulation on the new layout are not done (a scan
  simulation of its netlist stopped on its build's time limit, run x37).
- make reruns the partition's detailed route once, since
  `flow/detail_route.tcl` changed after p20c (its routing commands did
  not); the engine's detailed route of this pass was run by hand with
  make's settings, so make also reruns it.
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
self-test, the four-state reset check and the check memories' access
window check, shows each own check failing on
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
detailed route (at most ten passes) and finishing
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
| `runs/` | table of runs, records of the runs that decided something, layout pictures, and each level's sign-off figures (`signoff.csv`, written by `signoff run --record`) |
