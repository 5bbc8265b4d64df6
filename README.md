# Cinnamony-LDPC

Cinnamony-LDPC is the window decoder engine of a 100G coherent DSP. The
engine, `ldpc_engine`, decodes a spatially coupled, multi-edge protograph
LDPC code (lifting 64, 22.2% overhead, 6-bit LLRs) over a window of four
positions, one in each of four copies of the hardened partition `ldpc_part`.
It runs layered offset min-sum at 1.125 GHz in ASAP7 and takes one 1,408-bit
position every 116 cycles, about 13.7 Gb/s of coded data.

![ldpc_part after global placement](runs/ldpc_part_place_p08.png)

`ldpc_part` after global placement (run p08): register files in columns at
the west and east edges, check memories in the south corners, the 64 check
lanes (green), the rotator (yellow), the west and east links (orange, cyan,
with their output registers along the edges) and the check memories' record
logic (pink). The engine after global placement (run e14) is in
`runs/ldpc_engine_place_e14.png`.

**The design is not signed off.** Both levels have reached global
placement. The partition's clock tree and global route have run once as a
trial (runs p09 and p10), and global routing still overflows, so no level
is routed. The figures below come from commit `c2f56f0` (runs p08 and e14)
unless a row names another source.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps), setup at SS with 5% OCV and 27 ps | partition WNS +7.8 ps, TNS 0; engine WNS -20.7 ps, TNS -49.8 ps, at global placement with ideal clocks (goal at this stage: -44 ps) | runs p08, e14 |
| Throughput | one position per 120 cycles | 116 cycles | bench workload run |
| Bench | every decision equal to the model | 11 runs pass | `signoff --only bench`, both levels |
| Coverage | 90% of lines and branches | engine 100% lines, 99.4% branches; partition 100%, 99.6% | `signoff --only coverage`, commit 7b9a1c4 |
| Mutants | 26 of 30 and 14 of 20 caught | engine 28 of 30 and 18 of 20, partition 28 of 30 and 20 of 20 | `signoff --only mutants`, commit 7b9a1c4 |
| Partition utilization | 53% | 52.6% before placement repair, 53.5% after | run p08 |
| Partition shape | about 1.3:1, links west and east | core 163.1 x 214.9 um (1.32) | run p08 |
| SLVT share | at most 32% of cells | 18.5% (partition), 16.7% (engine), synthesis | first synthesis |
| Scan chains | at most 1,000 flops, within 5% | 64 chains of 208 to 209 flops a partition segment, 886 a whole chain | run p08 |
| Engine channels | at most 12 um, 33 um for the keep-out | 11.664, 32.832, 11.664 um | engine floorplan |
| Shift phases | 1.0 ns a step at TT | 0.977 to 0.998 ns at TT, 1.46 to 1.49 ns at SS, 0.71 to 0.73 ns at FF, synthesized netlist (estimate) | `make phase-spacing` |
| Size | about 128,000 cells, 68 macros | 4 x 92,828 + 42,117 cells, 68 macros | runs p08, e14 |
| Partition clock tree | memories about 50 ps ahead of their registers | 38 to 61 ps ahead at SS, 21 to 37 ps at FF; register skew 73 ps at SS (estimated wires) | trial run p10, `scripts/clock_report.tcl` |
| Partition routing | no overflow | 17,228 overflows at global route, WNS -145.2 ps, hold -17.4 ps at FF | trial run p10 |
| Hold, IR, shift IR, DRC, LVS | see the specification | not measured | not routed |

## Status

Closed: the specification, interface and design review table; the model,
the RTL of both levels and the self-checking bench with coverage over 90%;
constraints in func, shift and capture at both levels (`signoff --early`
passes sdc, constrained and exceptions); both levels' flows through global
placement within the stage's timing goal, with the partition's floorplan
check; the four-state reset check; the test clock's delay line and its
spacing check; mutants above both bars.

Open, each listed in `signoff/pending`:

- The partition's global route overflows over its memory columns, where
  the FIFO columns' pin edges face the posterior columns across a 1.8 um
  gap, and in a band across the lanes (run record r07). No level is routed,
  so hold, IR, DRC and LVS are not measured and no full sign-off run exists.
  The engine is placed with the partition's views from its placed database.
- The 1 ns phase spacing holds only at TT: a fixed delay line gives 0.54 ns
  between the closest edges at SS and 0.71 ns at FF.
- Both levels are about three times the plan's cell count.

The scan shift simulation and the BIST run on the netlists run outside CI
(`make scan-sim-part`, `scan-sim-engine`, `bist-netlist`, run record r08):
every chain shifts and captures without a mismatch and BIST passes on both
levels' netlists, but the scan runs fail until the scan stage stops leaving
duplicate `scan_out` nets and instance names equal to net names. Not built
yet: flat timing and shift IR.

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

`make engine-place` takes the engine through global placement with the
partition's views.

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
