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
lockup latches in the south strip. The partition after its closure ECO (run p23c), cells
coloured by unit, is in `runs/ldpc_part_route_p23.png` (run p22's in
`runs/ldpc_part_route_p22.png`, p20's and p19's beside them): `u_west`
(orange) runs down the west edge in the strip beside the check memory,
where its link inputs' nets reach their logic.

**The design is not signed off.** The partition of run p22 (run records
r16, r17) routes with no violation, and its whole sign-off run (p22s)
passes 24 checks, DRC, LVS, routing, equivalence, RTL match, crossings,
gate-level simulation (22 of 22), IR (0.474% against 0.6%) and the
constraint checks among them; it fails only on timing: setup -63.8 ps at
SS on 63 endpoints from the west link inputs, hold -3.3 ps at FF on 5,
32 pins over the transition limit, clock slew at 2 pins and the clock
spread at 2 of 4,636 port registers. The closure ECO on its routed
database now repairs on the global routes' wires and routes clean (run
p23c, run record r18): -25.2 ps on extracted wires against -57.4 ps
before it, with the link inputs' transition misses gone. Its sign-off
run (p23s) passes 25 checks, the clocks now among them, and fails
only slack (setup -25.2 ps at SS on 32 endpoints into the west check
memory's write data, an estimate from its typical-only view; hold
-0.5 ps at FF on one endpoint) and electrical (11 pins over the
transition limit at SS, worst 329 ps; 340 ps at FF on the scan enable
tree). The trim stage that follows the ECO (run record r19) has not yet
given a usable database: its first run (p24a) lost 270 nets' wires, and
the mended stage has not been run. The engine has not been routed since run e27
(sign-off run s05 failed on setup, hold, transition, clock spread, IR,
routing, DRC and LVS; run record r15). Since then its input memories
stand apart, its scan ends sit beside the partitions' pins (run record
r17), and each branch behind its clock multiplexers is delayed to the
latest one's mean, which took its global route on p22's views from
-254.9 ps to -64.5 ps (runs e38c, x45). On p23's views it reaches global route with no
overflow at -50.8 ps, with hold misses of 52.4 ps at FF on the `llr`
inputs (e39a, e39b); it was not routed in detail. The partition's
figures below come from commit `589246b` (runs p22a to p22e, sign-off
run p22s) unless a row names p23 (commit `d55f3dd`, runs p23c, p23d,
p23s), p20 (commit `380eb71`) or p19 (commit `4d85705`); the engine's
from the runs a row names (e23 to e27 and s05 at commit `efcaa7f`; e33
to e36 at `4d84daf` and `628f6ec`; e37b at `ace2bbf`; e38 at `5cea5c3`;
x44 and x45 at `99fdb70`).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps), setup at SS with 5% OCV and 27 ps | partition p23 after the closure ECO (run p23s): -25.2 ps in func at SS on 32 endpoints, from `u_sequencer/record_write_word[1]` into the west check memory's write data (an estimate, typical-only memory view); p22 (run p22s): -63.8 ps in func at SS on 63 endpoints, from `west_in_data[65]`; p20s: -126.3 ps in func at SS on extracted wires (859 of 28,341 endpoints, TNS -16.6 ns), worst from `west_in_data[79]` into `u_west/coupled_sum[109]`, and one output, `west_out_data[29]`, -32.0 ps (paths through memories are estimates, from typical-only views); engine -595.9 ps in func at SS from `u_part3/scan_out[47]` into the falling-edge return flop (805 of 10,602 endpoints), -234.6 ps at FF from a lockup latch into `u_part0` | sign-off runs p23s, p22s, p20s, s05 |
| Hold | not negative at SS and FF with 8 ps | partition p23 (run p23s): -0.5 ps at FF on 1 endpoint in `u_west`, every mode; p22 (run p22s): -3.3 ps at FF on 5 register endpoints in `u_west`, every mode; p20s: -20.7 ps at SS, -28.1 ps at TT and -32.0 ps at FF on 1, 2 and 9 endpoints (`bist_en` into `u_mbist/test_read`), in every mode; engine -37.7 ps at SS and -51.3 ps at FF in func (`scan_in[62]`, `llr_last`), -278.8 ps in shift at SS (a reset synchronizer's first stage into the next scan flop), output hold -60.3 ps in shift on `ahb_hrdata[5]`; engine global route e39b on p23's views -52.4 ps at FF on `llr_valid` and `llr_last` (flow's reading) | sign-off runs p23s, p22s, p20s, s05; run e39b |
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
| Partition clock tree | memories about 50 ps ahead of their registers; port registers within 5% of the period (44.4 ps) of their mean | p23 (run p23s): sign-off's clocks pass at every corner (port-register spread and clock slew; p22s: 2 of 4,636 port registers 49.1 ps from their mean and 2 clock pins at 113.8 ps); p19: memories 30.0 to 85.8 ps ahead at SS (mean 55.0 ps), register skew 116.1 ps at SS and 81.9 ps at FF on extracted wires, 5,760 hold buffers, port registers 71.0 ps from their mean in sign-off; p20a: memories 28.8 to 67.1 ps ahead (mean 46.6 ps), port registers -22.5 to +24.1 ps about their mean at SS and -17.2 to +21.2 ps at FF on placement parasitics, 5,349 hold buffers; on the finished layout sign-off's port-register spread passes at every corner, and its clock slew fails at one pin (83.7 ps against 60 ps at TT) | runs p19, p20a, sign-off run p20s, `make part-clock-report` (run p19) |
| Partition routing | M1 to M6, no violation | p19: 197 overflows at global route, above the check memories' corners, no violation after 12 detailed-route passes (74 minutes, 36 GB), sign-off LVS passes; p20b: 293 overflows at global route (170 over the west check memory's north edge), 0 violations after 10 detailed-route passes (48,993, 11,731, 10,268, 1,058, 297, 106, 29, 8, 8, 0; 127 minutes on 12 threads, 35.4 GB peak) | runs p19, p20b, p20c |
| Engine clock tree | balanced against the partitions' insertion delay from their views | on p20's views (insertion 413.5 ps at SS, 277.3 ps at FF): partitions -4.5 to +11.2 ps about the engine's mean at SS, +34.7 to +56.2 ps at FF (e24); with the input memories apart, -3.4 to +8.3 ps at SS before the tree stage's repair and +21.9 to +33.6 ps after it (e34); memories 47.8 to 56.8 ps ahead of their registers (e34; e24 50.5 to 87.5 ps, and 190 ps for the decision memories in e27's final timing, whose branch buffers stood 173 um away); sign-off: port registers up to 459.8 ps from their mean (115 of 345 over 44.4 ps), clock slew 89.3 ps at TT | runs e24, e34, sign-off run s05 |
| Engine routing | M1 to M7, no violation | e25: no overflow at global route; detailed route ten passes: 18,791, 7,592, 7,383, 4,703, 4,311, 4,111, 4,055, 3,798, 3,702, 3,532 violations (3 h 22 min on 14 threads, 20.4 GB), 3,300 of them in 6 by 20 um beside the input memories' pin edges (run record r15); a 10.8 um band: 8,352 global-route overflows (e30); input memories apart: no overflow at global route (WNS -37.6 ps after repair), and a detailed route (e36, 12 threads) at 13,205, 3,326 and 2,324 violations after its first three passes (e26: 18,791, 7,592, 7,383), still running when this record was written | runs e25, e26, e30, e35, e36 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL on p23d (25 checks pass; slack and electrical fail; 64 min at -j 11); p22e: 24 pass, slack, electrical and clocks fail | sign-off runs p23s, p22s |
| Engine sign-off | SIGNOFF PASS | SIGNOFF FAIL on e27 (21 checks pass; slack, electrical, clocks, IR, routing, DRC, LVS and levels fail; 3 h 17 min at -j 8) | sign-off run s05 |
| Shift IR | 0.75% in the partition, 2.25% in the engine | partition 0.153% (VDD) and 0.189% (VSS) on p20c fed at e27's M7 straps (34.5 mW in shift); engine 0.86% on a placed database (estimates, typical-only memory models); the engine's run on its finished layout was not made | `scripts/shift_ir.sh`, runs i01 and e16 |
| Flat timing | no negative slack in func, shift and capture at SS and FF | engine e27 with p20c: func setup -595.5 ps at SS (into the return flops), -260.5 ps at FF, hold -2.2 ps at SS and -49.3 ps at FF; shift setup -3.4 ns and hold -3.6 ns at SS from `scan_en`; capture setup passes, hold -278.8 ps at SS | `make flat-timing`, run f02 |
| Memory BIST | a March run on the final netlists over all 68 macros, failing on a stuck bit | passes on e27's netlist with four copies of p20c's; a stuck bit in every macro of each kind sets every macro's fail bit | `scripts/bist_netlist_sim.sh`, run b01 |
| Functional IR | 0.6% in the partition, 1.8% in the engine | partition 0.474% (p23s, p22s; p20s 0.47% VDD, 0.39% VSS); engine 1.90% (VDD, at a decision memory) and 1.97% (VSS, between the stacked input memories) on e27 (estimates, typical-only memory models) | sign-off runs p20s, s05 |
| Transition | 320 ps | partition p23 (run p23s): 11 pins over at SS, 4 at TT, 6 at FF (worst 328.9 ps at SS in `u_rotator`, 340.2 ps at FF on the scan enable tree); p22 (run p22s): 32 pins over at SS, 14 at TT, 15 at FF (worst 399 ps, `u_west` link input nets); p20s: 84 pins over at SS (worst 626 ps at `u_west/g_quarter[2].units[79]`), 30 at TT and 27 at FF, and one output 0.5 fF over its capacitance; engine 41 pins over at SS (worst 2.237 ns at a lockup latch's D), `clk_test` without a port buffer | sign-off runs p23s, p22s, p20s, s05 |
| DRC, LVS | the kit's deck clean; every pin on its net | partition DRC and LVS pass (p23s, p22s, p20s); engine DRC fails on the router's violations beside the input memories and on 4,894 M4.W.3 markers at the partition's VIA45 enclosures over its check memories (not reported by the partition's own run), LVS on 56 shorts in the same spot | sign-off runs p20s, s05 |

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

- The partition: its whole sign-off run on p22 (p22s) fails only slack,
  electrical and clocks (setup -63.8 ps at SS on the west link inputs,
  hold -3.3 ps at FF on 5 endpoints in `u_west`, 32 pins over the
  transition limit on `u_west`'s link input nets, clock slew 113.8 ps at
  TT on 2 pins, 2 of 4,636 port registers 49.1 ps from their mean). The
  closure ECO (`flow/eco.tcl`) is now in the chain: it repairs on the
  global routes' wires, since a repair on extracted wires sees no wire on
  the nets it makes (p23a read -211.1 ps once they were routed), and its
  incremental detailed route ends clean (p23c: -25.2 ps on extracted
  wires, worst into the west check memory, an estimate on its typical-only
  view; hold -0.5 ps at FF on `ctl_decode` into `u_sequencer`, which the
  hold repair leaves since its setup is short; 17 pins over the transition
  limit in the flow's reading, on the scan enable tree and in
  `u_rotator`). Its sign-off run (p23s) fails only slack (setup
  -25.2 ps, hold -0.5 ps) and electrical (11, 4 and 6 pins over 320 ps at
  SS, TT and FF, worst 340.2 ps); clocks now pass. A trim stage
  (`flow/trim.tcl`, run record r19) follows the ECO: nets slowed by their
  wire get a buffer halfway, and the rest is mended by swaps between a
  cell's L, R and SL flavours chosen on extracted wires. Its first run
  (p24a) read setup +10.0 ps, hold +4.0 ps at FF and no pin over 300 ps,
  but its swaps had taken the wires off 270 nets (the finished p24b read
  hold -26.2 ps), so p24a and p24b are not usable and the build folder's
  final files and views come from p24b. The swaps are now applied in a
  session without a router (`flow/trim_apply.tcl`, commit `6f15b44`);
  the stage has not been run again, and the partition is not signed off.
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
  to their entry latch, which the chain order sets. Placed again on
  p22's final views (e38a), its tree clocked the core reset synchronizer
  540 ps before the other registers, behind the clock multiplexer's own
  branch (e38b, e38c: -254.9 ps at global route); the branches behind the
  multiplexers are now delayed to the latest one's mean (x44, x45:
  -64.5 ps at global route, with the return flops into `scan_out` worst
  and input hold misses of up to 39.1 ps at FF on the `llr` inputs).
  Through make on p23's views (placement e38a held) its global route
  has no overflow, -50.8 ps setup and -52.4 ps hold at FF on
  `llr_valid` and `llr_last` (e39b); its detailed route waits for those.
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
the closure ECO stage runs alone with `make $PWD/build/ldpc_part/5_3_eco.odb`
and the trim after it with `make $PWD/build/ldpc_part/5_4_trim.odb`, and `make part-views` writes its LEF and one Liberty view a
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
