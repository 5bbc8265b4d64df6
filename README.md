# Cinnamony-LDPC

Cinnamony-LDPC is the window decoder engine of a 100G coherent DSP. The
engine, `ldpc_engine`, decodes a spatially coupled, multi-edge protograph
LDPC code (lifting 64, 22.2% overhead, 6-bit LLRs) over a window of four
positions, one in each of four copies of the hardened partition `ldpc_part`.
It runs layered offset min-sum at 1.125 GHz in ASAP7 and takes one 1,408-bit
position every 116 cycles, about 13.7 Gb/s of coded data.

![ldpc_part after global placement](runs/ldpc_part_place_p06.png)

`ldpc_part` after global placement (run p06): register files in columns at
the west and east edges, check memories in the south corners, the 64 check
lanes (green), the rotator (yellow), the west and east links (orange, cyan)
and the check memories' record logic (pink).

**The design is not signed off.** It has reached global placement at the
partition only; the engine has no placed database yet, and no level has been
routed. The figures below come from commit `f4125e8` and its clean-clone CI run
unless a row names another source.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps), setup at SS with 5% OCV and 27 ps | partition WNS -102.3 ps, TNS -2.5 ns at global placement (worst paths: link output registers to their pins) | run p06 |
| Throughput | one position per 120 cycles | 116 cycles | bench workload run |
| Bench | every decision equal to the model | 11 runs pass | `signoff --only bench`, both levels |
| Mutants | 26 of 30 and 14 of 20 caught | engine 28 of 30 and 18 of 20, partition 28 of 30 and 20 of 20 | clean-clone CI run of f4125e8 |
| Partition utilization | 53% | 52.6% before placement repair, 53.5% after | run p06 |
| Partition shape | about 1.3:1, links west and east | core 163.1 x 214.9 um (1.32) | run p06 |
| SLVT share | at most 32% of cells | 18.5% (partition), 16.7% (engine), synthesis | first synthesis |
| Scan chains | at most 1,000 flops, within 5% | 64 chains of 208 to 209 flops a partition segment, about 890 a whole chain | run p06 |
| Engine channels | at most 12 um, 33 um for the keep-out | 11.664, 32.832, 11.664 um | engine floorplan |
| Size | about 128,000 cells, 68 macros | 4 x 89,366 + 26,261 cells, 68 macros | scan stage (p06), engine synthesis |
| Hold, IR, shift IR, DRC, LVS | see the specification | not measured | not routed |

## Status

Closed: the specification, interface and design review table; the model,
the RTL of both levels and the self-checking bench; constraints in func,
shift and capture at both levels (`signoff --early` passes sdc, constrained
and exceptions); the partition's flow through global placement with its
floorplan check; the four-state reset check; mutants above both bars.

Open, each listed in `signoff/pending`:

- Partition timing at placement misses the -44 ps target (-102.3 ps in
  p06, from -291.5 ps before the RTL's timing changes). The worst paths are
  the link output registers, placed near the lanes instead of at their edge.
- The engine's detailed placement fails in the west column (DPL-0017), so
  the engine has no placed database.
- The shift delay line has no trim, so the 1 ns phase spacing holds only at
  the typical corner.
- Both levels are about three times the plan's cell count.

Not built yet: the clock trees, routing, hand-off views, the full sign-off
run, flat timing, the scan shift simulation, shift IR and the phase-spacing
check.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks the code tables and the generated files, runs the model's
self-test and the four-state reset check, shows each own check failing on
its bad input, runs `signoff run --only lock,design,bench,mutants` at both
levels, takes the partition from a clean build through global placement
with the floorplan check, and runs `signoff run --early` on the placed
partition and on the engine's synthesized netlist. It takes about an hour
on 8 threads.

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
