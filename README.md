# Cinnamony-LDPC

Cinnamony-LDPC is the window decoder engine of a 100G coherent DSP. The
engine, `ldpc_engine`, decodes a spatially coupled, multi-edge protograph
LDPC code (lifting 64, 22.2% overhead, 6-bit LLRs) over a window of four
positions, one in each of four copies of the hardened partition `ldpc_part`.
It runs layered offset min-sum at 1.125 GHz in ASAP7 and takes one 1,408-bit
position every 116 cycles, about 13.7 Gb/s of coded data.

LAYOUT_PICTURE

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks the code tables and the generated files, runs the four-state
reset check, runs `signoff run --only lock,design,bench` with mutants at
both levels, takes the partition through global placement with the
floorplan check, and runs `signoff run --early` on both levels.

`make signoff` rebuilds every level from a clean checkout and runs the
whole sign-off and the project's own checks. It takes hours.

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and GNU
make. `.ci/run` installs the Debian packages that are missing.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, constraints, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | code tables, bit-accurate reference model, case generator |
| `tb/` | engine testbench, four-state reset check |
| `tests/cases/` | bench inputs and expected outputs, bad inputs of the checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and OpenROAD stages |
| `scripts/` | schedule generator and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs and records of the runs that decided something |
