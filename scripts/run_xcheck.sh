#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ldpc_engine.json'))['files']))")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# compile the engine with the kit's cell models
echo "xcheck: compiling"
iverilog -g2012 -gno-specify -o "$out/xcheck.vvp" -s xcheck_tb $files models/*.sv tb/xcheck_tb.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" >"$out/compile.log" 2>&1

# run and demand the verdict line
echo "xcheck: simulating $*"
timeout 300 vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -qx "xcheck: PASS" "$out/run.log"
