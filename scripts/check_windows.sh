#!/usr/bin/env bash
# Check memory window check
set -euo pipefail
cd "$(dirname "$0")/.."
started=$(date +%s)

usage() {
  echo "usage: $0 [--late-write]" >&2
  exit 2
}

late_write=0
case "${1:-}" in
  "") ;;
  --late-write) late_write=1 ;;
  *) usage ;;
esac
[ $# -le 1 ] || usage

stop() {
  echo "check_windows: FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || stop "no $tool"
done

# bench runs, or the workload alone for the late write
if [ $late_write -eq 1 ]; then
  out=build/window_check_late
  runs=("+test=workload")
else
  out=build/window_check
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('designs/ldpc_engine.json'))['bench']['plusargs']))")
  [ ${#runs[@]} -gt 0 ] || stop "no bench runs in designs/ldpc_engine.json"
fi
rm -rf "$out"
mkdir -p "$out"
echo "check_windows: building into $out"

# delay the decode write strobe on a copy of the RTL
rtl=rtl
if [ $late_write -eq 1 ]; then
  echo "check_windows: copying rtl/ and delaying the record write strobe of part_sequencer by one cycle"
  cp -r rtl "$out/rtl"
  sed -i -e 's/^  logic \[1:0\] write_next;$/&\n  logic [1:0] write_held;/' \
    -e 's/^    record_write <= write_next;$/    write_held <= write_next;\n    record_write <= write_held;/' \
    "$out/rtl/part_sequencer.sv"
  grep -q "record_write <= write_held;" "$out/rtl/part_sequencer.sv" || stop "the write strobe was not found in part_sequencer.sv"
  diff rtl/part_sequencer.sv "$out/rtl/part_sequencer.sv" || true
  rtl=$out/rtl
fi

# The kit cells behind the wrappers get plain models, as in a functional run.
cat > "$out/cells.v" <<'EOF'
// Kit cell models for the functional bench

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg IQ;
  always_latch if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule

module DLLx1_ASAP7_75t_R (input CLK, input D, output reg Q);
  always_latch if (!CLK) Q = D;
endmodule

module HB4xp67_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
EOF

# engine sources from the design file, and the first clock's period
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ldpc_engine.json'))['files']))")
period_ns=$(python3 -c "import json; print(json.load(open('designs/ldpc_engine.json'))['clocks'][0]['period_ns'])")
sources=()
for file in $files; do
  sources+=("$rtl/${file#rtl/}")
done

# Build the bench with the checker bound in. The C++ is compiled without
# optimization, since the build takes longer than the short runs.
echo "check_windows: building the bench with Verilator"
build_started=$(date +%s)
status=0
timeout 600 verilator --binary --timing -j 2 --top-module ldpc_engine_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  -I. --Mdir "$out/obj" -o bench "$out/cells.v" tb/memory_fault_pkg.sv models/*.sv "${sources[@]}" \
  tb/ldpc_engine_tb.sv tb/check_memory_windows.sv > "$out/build.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  grep -m5 "%Error" "$out/build.log" || tail -5 "$out/build.log"
  [ $status -ne 124 ] || stop "the build timed out"
  stop "the bench did not build"
fi
echo "check_windows: built in $(( $(date +%s) - build_started )) s"

# Run one entry's plusargs with the period last, as the sign-off bench does.
# The log is named after the plusargs (test=bist for +test=bist).
run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

run_test() {
  local name
  local status=0
  name=$(run_name "$1")
  timeout 300 "$out/obj/bench" +verilator+seed+1 $1 +period_ns=$period_ns > "$out/$name.log" 2>&1 || status=$?
  echo $status > "$out/$name.status"
}

# Judge a run of the real RTL. Its last two lines must be the bench's pass
# line and the checker's count line, which the checker prints from a final
# block after the bench's $finish.
failures=0
totals=(0 0 0 0 0 0)
judge_run() {
  local name
  local status
  local count
  local numbers
  local index
  name=$(run_name "$1")
  status=$(cat "$out/$name.status")
  if [ "$status" -eq 124 ]; then
    echo "check_windows: $name FAIL: timed out"
    failures=$((failures + 1))
    return
  fi
  if grep -q "%Error\|^BENCH FAIL" "$out/$name.log"; then
    grep -m3 "%Error\|^BENCH FAIL" "$out/$name.log"
    echo "check_windows: $name FAIL: errors in the run (status $status)"
    failures=$((failures + 1))
    return
  fi
  mapfile -t last < <(grep -v "^- \|^$" "$out/$name.log" | tail -2)
  count=${last[1]:-}
  if [ $status -ne 0 ] || [ "${last[0]:-}" != "BENCH PASS" ] || [[ "$count" != "check memory windows: "* ]]; then
    tail -3 "$out/$name.log"
    echo "check_windows: $name FAIL: the run did not end with BENCH PASS and the count line (status $status)"
    failures=$((failures + 1))
    return
  fi

  # macros, reads, writes, four owners, outside, missed, clashes
  numbers=($(echo "$count" | grep -o "[0-9]\+"))
  if [ ${#numbers[@]} -ne 10 ]; then
    echo "check_windows: $name FAIL: count line not read: $count"
    failures=$((failures + 1))
    return
  fi
  echo "check_windows: $name: $count"
  if [ "${numbers[0]}" -ne 8 ] || [ $(( numbers[1] + numbers[2] )) -eq 0 ]; then
    echo "check_windows: $name FAIL: expected 8 checked macros and some accesses"
    failures=$((failures + 1))
    return
  fi
  if [ "${numbers[7]}" -ne 0 ] || [ "${numbers[8]}" -ne 0 ] || [ "${numbers[9]}" -ne 0 ]; then
    echo "check_windows: $name FAIL: accesses outside their windows, missed or clashing"
    failures=$((failures + 1))
    return
  fi
  for index in 0 1 2 3 4 5; do
    totals[index]=$(( totals[index] + numbers[index + 1] ))
  done
}

# run the late write and demand the checker's error
if [ $late_write -eq 1 ]; then
  echo "check_windows: running +test=workload"
  run_test +test=workload
  status=$(cat "$out/test=workload.status")
  [ "$status" -ne 124 ] || stop "the run timed out"
  if ! grep -m1 "%Error.*check memory window:" "$out/test=workload.log"; then
    grep -m3 "%Error\|BENCH" "$out/test=workload.log" || tail -3 "$out/test=workload.log"
    stop "the late write strobe raised no check memory window error (status $status)"
  fi
  echo "check_windows: PASS, the check refused the late write strobe in $(( $(date +%s) - started )) s"
  exit 0
fi

# run two at a time
for (( first = 0; first < ${#runs[@]}; first += 2 )); do
  batch=("${runs[@]:first:2}")
  for run in "${batch[@]}"; do
    echo "check_windows: running $run"
    run_test "$run" &
  done
  wait
  for run in "${batch[@]}"; do
    judge_run "$run"
  done
done

# verdict
if [ $failures -ne 0 ]; then
  stop "$failures of ${#runs[@]} runs failed"
fi
echo "check_windows: ${#runs[@]} runs, ${totals[0]} reads and ${totals[1]} writes checked (decode ${totals[2]}," \
  "shift ${totals[3]}, BIST ${totals[4]}, after a reset ${totals[5]}), all in their windows"
echo "check_windows: PASS in $(( $(date +%s) - started )) s"
