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
coloured by unit, is in `runs/ldpc_part_route_p20.png` (run p22's in `runs/ldpc_part_route_p22.png`, run p19's in
`runs/ldpc_part_route_p19.png`): `u_west` (orange) runs down the west
edge in the strip beside the check memory, where its link inputs'
nets reach their logic.

**The design is not signed off.** The partition was rebuilt from its
synthesis on a new machine (run p20, run record r13), with a
clock tree that balances the port registers, and routed to its GDS: its
detailed route ends with no violation after 10 passes. Its sign-off run
(p20s) passes DRC, LVS, equivalence, RTL match, crossings, gate-level
simulation, grid, macros, power, placement, corners, parasitics,
routing, IR (0.47% VDD, 0.39% VSS against 0.6%), sdc, constrained and
exceptions: 24 items pass. It fails setup by 126 ps at SS (859
endpoints, 462 from link inputs over the whole height of both edges and
397 from registers; run record r14), one output by 32 ps, hold by up to
32 ps on `bist_en` into `u_mbist`, the transition limit on 84 pins at SS
and one capacitance, and the clock slew limit at one port register's
clock pin (83.7 ps against 60 ps at TT). The engine, rebuilt on the
partition's views (runs e23 to e27), has had its first whole sign-off run
(s05, run record r15): 21 checks pass, among them equivalence, RTL
match, gate-level simulation, crossings, grid, placement, macros, power
and the constraint checks; it fails setup by 596 ps at SS on the return
path from `u_part3`'s scan outputs into the falling-edge return flops,
hold, transition (2.2 ns on a lockup latch's D, whose top scan segment
ends 580 um away), the port registers' clock spread, IR (1.90% and 1.97%
against 1.8%), and routing, DRC and LVS on the 3,532 detailed-route
violations left beside the input memories. Flat timing, BIST on all 68
macros (passes) and the partition's shift IR (0.153% and 0.189% against
0.75%) were run on these finished layouts (runs f02, b01, i01). Two
engine floorplan trials followed: a wider band beside the memories' pin
edges left 8,352 global-route overflows (run e30), and the input
memories set apart, at the foot and the head of the west column, give
placement WNS -145.5 ps, a tree at -71.7 ps and a global route with no overflow at -37.6 ps (runs e33 to e35; placement in `runs/ldpc_engine_place_e33.png`).
The flow's stages from the clock tree on now estimate wires with layer
values fitted to each level's extraction (the partition's extraction has
21% more capacitance than the platform's values on the same routes), and
placement does too; the partition rebuilt with them (runs p21 and p22,
run records r16 and r17) has not yet been signed off. The partition's figures below
come from commit `380eb71` (runs p20a to p20c and sign-off run p20s)
unless a row names run p19 (commit `4d85705`) or p22 (runs p22a to p22e and the timing group p22t, commit `589246b`); the engine's from the
runs a row names (e23 to e27 and s05 with the flow and configuration as
at commit `efcaa7f`; e28 to e30 at `abefb6e`; e33 and e34 at `4d84daf`; e35 and e36 at `628f6ec`; e37b at `ace2bbf`).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps), setup at SS with 5% OCV and 27 ps | partition p22 (sign-off's timing group only, run p22t): -63.8 ps in func at SS on 63 endpoints, from `west_in_data[65]`; p20s: -126.3 ps in func at SS on extracted wires (859 of 28,341 endpoints, TNS -16.6 ns), worst from `west_in_data[79]` into `u_west/coupled_sum[109]`, and one output, `west_out_data[29]`, -32.0 ps (paths through memories are estimates, from typical-only views); engine -595.9 ps in func at SS from `u_part3/scan_out[47]` into the falling-edge return flop (805 of 10,602 endpoints), -234.6 ps at FF from a lockup latch into `u_part0` | sign-off runs p20s, s05, timing group p22t |
| Hold | not negative at SS and FF with 8 ps | partition p22 (run p22t): -3.3 ps at FF on 5 register endpoints in `u_west`, every mode; p20s: -20.7 ps at SS, -28.1 ps at TT and -32.0 ps at FF on 1, 2 and 9 endpoints (`bist_en` into `u_mbist/test_read`), in every mode; engine -37.7 ps at SS and -51.3 ps at FF in func (`scan_in[62]`, `llr_last`), -278.8 ps in shift at SS (a reset synchronizer's first stage into the next scan flop), output hold -60.3 ps in shift on `ahb_hrdata[5]` | sign-off runs p20s, s05, timing group p22t |
| Gate-level simulation | every bench run passes on the netlists from a random power-up state | partition: all 22 runs pass on the synthesized and the final netlist, from three random starts and all ones, once the bench holds the design's assertions off until reset; engine: all 22 runs pass on the synthesized and the final netlist of e27 | sign-off runs p20s, s05 |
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
| Engine clock tree | balanced against the partitions' insertion delay from their views | on p20's views (insertion 413.5 ps at SS, 277.3 ps at FF): partitions -4.5 to +11.2 ps about the engine's mean at SS, +34.7 to +56.2 ps at FF (e24); with the input memories apart, -3.4 to +8.3 ps at SS before the tree stage's repair and +21.9 to +33.6 ps after it (e34); memories 47.8 to 56.8 ps ahead of their registers (e34; e24 50.5 to 87.5 ps, and 190 ps for the decision memories in e27's final timing, whose branch buffers stood 173 um away); sign-off: port registers up to 459.8 ps from their mean (115 of 345 over 44.4 ps), clock slew 89.3 ps at TT | runs e24, e34, sign-off run s05 |
| Engine routing | M1 to M7, no violation | e25: no overflow at global route; detailed route ten passes: 18,791, 7,592, 7,383, 4,703, 4,311, 4,111, 4,055, 3,798, 3,702, 3,532 violations (3 h 22 min on 14 threads, 20.4 GB), 3,300 of them in 6 by 20 um beside the input memories' pin edges (run record r15); a 10.8 um band: 8,352 global-route overflows (e30); input memories apart: no overflow at global route (WNS -37.6 ps after repair), and a detailed route (e36, 12 threads) at 13,205, 3,326 and 2,324 violations after its first three passes (e26: 18,791, 7,592, 7,383), still running when this record was written | runs e25, e26, e30, e35, e36 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF FAIL on e27 (21 checks pass; slack, electrical, clocks, IR, routing, DRC, LVS and levels fail; 3 h 17 min at -j 8) | sign-off run s05 |
| Shift IR | 0.75% in the partition, 2.25% in the engine | partition 0.153% (VDD) and 0.189% (VSS) on p20c fed at e27's M7 straps (34.5 mW in shift); engine 0.86% on a placed database (estimates, typical-only memory models); the engine's run on its finished layout was not made | `scripts/shift_ir.sh`, runs i01 and e16 |
| Flat timing | no negative slack in func, shift and capture at SS and FF | engine e27 with p20c: func setup -595.5 ps at SS (into the return flops), -260.5 ps at FF, hold -2.2 ps at SS and -49.3 ps at FF; shift setup -3.4 ns and hold -3.6 ns at SS from `scan_en`; capture setup passes, hold -278.8 ps at SS | `make flat-timing`, run f02 |
| Memory BIST | a March run on the final netlists over all 68 macros, failing on a stuck bit | passes on e27's netlist with four copies of p20c's; a stuck bit in every macro of each kind sets every macro's fail bit | `scripts/bist_netlist_sim.sh`, run b01 |
| Functional IR | 0.6% in the partition, 1.8% in the engine | partition 0.47% (VDD), 0.39% (VSS); engine 1.90% (VDD, at a decision memory) and 1.97% (VSS, between the stacked input memories) on e27 (estimates, typical-only memory models) | sign-off runs p20s, s05 |
| Transition | 320 ps | partition p22 (run p22t): 32 pins over at SS, 14 at TT, 15 at FF (worst 399 ps, `u_west` link input nets); p20s: 84 pins over at SS (worst 626 ps at `u_west/g_quarter[2].units[79]`), 30 at TT and 27 at FF, and one output 0.5 fF over its capacitance; engine 41 pins over at SS (worst 2.237 ns at a lockup latch's D), `clk_test` without a port buffer | sign-off runs p20s, s05, timing group p22t |
| DRC, LVS | the kit's deck clean; every pin on its net | partition DRC and LVS pass; engine DRC fails on the router's violations beside the input memories and on 4,894 M4.W.3 markers at the partition's VIA45 enclosures over its check memories (not reported by the partition's own run), LVS on 56 shorts in the same spot | sign-off runs p20s, s05 |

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
  back. Since `8f02b91` placement and every later stage read the fitted
  wire values (`flow/*/layer_rc.tcl`); the partition rebuilt so (runs p21a
  to p21c, a new machine, the build folder gone) places at -0.1 ps and
  routes globally with 190 overflows (p20b 293) at -56.8 ps after repair
  on those values (p20b -72.3 ps on the platform's), with hold left at
  -39.1 ps SS on service inputs (`rst_n`, `bist_en`, `ctl_decode`,
  `ctl_shift`) into their first registers, which the hold repair does not
  mend (run record r16). The global route now puts a delay cell on such a
  register's D pin where its setup allows (commit `589246b`); rebuilt so
  on another new machine (runs p22a to p22c, run record r17), the
  partition routes globally with 183 overflows at -61.1 ps after repair,
  hold +8.0 ps at SS and -9.8 ps at FF (one endpoint, `ctl_decode`, whose
  setup slack of 23.9 ps leaves no room for a delay cell), and 14 pins
  over the transition limit on link input nets. Its detailed route
  ends with no violation after nine passes (run p22d), and sign-off's
  timing group on the finished layout (run p22t, a partial run) reads
  setup -63.8 ps in func at SS on 63 endpoints (p20s: -126.3 ps on 859),
  still from the west link inputs, hold -3.3 ps at FF on 5 register
  endpoints (the service inputs now pass), and 32 pins over the
  transition limit at SS (p20s 84), all on `u_west`'s link input nets.
  In the same group the port registers' clocks pass but for 2 of 4,636
  (49.1 ps against 44.4 ps), the clock slew fails on 2 pins (113.8 ps
  against 60 ps at TT), and sdc, constrained and exceptions pass. The
  whole sign-off run of p22 has not been made.
- The partition's closure ECO (`flow/eco.tcl`: clock buffers among the
  slow port registers, transition, setup and hold repair on extracted
  wires, incremental route) has not yet routed to the end (runs x06 to
  x08, x13 and x30), so the finishing stage takes the detailed route. On
  p20 its repair read -30.5 ps against -133.0 ps before, with the new
  nets not yet annotated, and its incremental route's first pass took 69
  minutes on 3 threads (35 GB) with 31,231 violations; it needs the
  machine to itself.
- The engine (e27) fails its whole sign-off (run s05): the return path
  from `u_part3`'s scan outputs into the falling-edge return flops misses
  setup in func by 596 ps; the top scan segments of some chains end on
  flops in the east column while their entry lockup latches stand beside
  `u_part0`, so those D nets cross the die (2.2 ns of transition); the
  port registers' clocks spread up to 460 ps from their mean; hold misses
  in func and shift; IR is 1.90% and 1.97% against 1.8%; and routing,
  DRC and LVS fail on the detailed route's 3,532 violations beside the
  input memories. Its DRC also reports 4,894 M4.W.3 markers at the
  partition's own grid vias over its check memories, which the
  partition's own run does not. The input memories now stand apart
  (runs e33 to e35); their detailed route (e36) had 2,324 violations
  after three passes and was lost, unfinished, with the build folder on
  a new machine; no finish or sign-off of that floorplan exists.
  The scan chains' ends have since moved (commit `ace2bbf`, run record
  r17): the lockup latches stand beside the partitions' `scan_in` pins,
  the return flops beside `u_part3`'s `scan_out` pins and the `scan_out`
  ports under `u_part3`; on early views of the placed partition the
  engine places at -39.7 ps (e37b), with the return and `scan_out` paths
  met. 43 top segments still return 630 to 830 um from the east column
  to their entry latch, which the chain order sets. The engine has not
  been taken past placement on this change; its tree needs the routed
  partition's views (run x42).
- The engine's scan simulation and shift IR on its finished layout were
  not run (the placement of this pass rewrote its chain file).
- Run p22's pin and placement stages ran on the scripts as they were
  before commit `ace2bbf`, whose changes to `flow/pin_place.tcl` and
  `flow/global_place.tcl` act on the engine only; make reruns the
  partition from its pin stage on the present scripts. The engine's
  detailed route and finish of e26 and e27 were run by hand.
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
e18's placement, run record r12). On the finished partition of run p20c
the load, capture and unload pass with SS and with FF cell delays (runs
t01, t02) and the shift simulation that feeds shift IR passes (run i01);
BIST passes on the engine's final netlist e27 with four copies of p20c's
(run b01). `make -k signoff` runs both levels' whole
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
