#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every entry of runs.txt.
# Usage: tests/bench/run.sh [run-name ...]   (from anywhere; runs execute at the repository root)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
jobs=${BENCH_JOBS:-2}
period=${BENCH_PERIOD_NS:-0.962}
icg=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out/logs"

rtl=(rtl/ofe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/ofe_pkg.sv ] || rtl+=("$file")
done
bench=(tb/ofe_tb_*.sv tb/ofe_tb.sv)

if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-SPECIFYIGN --top-module ofe_tb \
       -j "$jobs" --build-jobs "$jobs" -Mdir "$out/obj" -o ofe_tb \
       "${rtl[@]}" tb/models/*.sv "$icg" "${bench[@]}" > "$out/logs/build.log" 2>&1; then
  tail -30 "$out/logs/build.log"
  echo "bench build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ $# -gt 0 ]; then
  selected=("$@")
else
  mapfile -t selected < <(grep -v '^\s*#' tests/bench/runs.txt | awk 'NF {print $1}')
fi

# one run: its entry from runs.txt, then the clock period last
run_one() {
  local name=$1 entry log status
  entry=$(awk -v n="$name" '$1 == n {$1 = ""; print; exit}' tests/bench/runs.txt)
  log=$out/logs/$name.log
  local start=$SECONDS
  timeout 60 "$out/obj/ofe_tb" $entry "+period_ns=$period" > "$log" 2>&1
  status=$?
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "PASS $name ($((SECONDS - start)) s) $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $name ($((SECONDS - start)) s, exit $status): $(grep -v '^- ' "$log" | grep -v 'BENCH FAIL' | tail -1)"
  fi
}
export -f run_one
export out period

start=$SECONDS
printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}' | tee "$out/logs/summary.txt"
passed=$(grep -c '^PASS' "$out/logs/summary.txt")
failed=$(grep -c '^FAIL' "$out/logs/summary.txt")
echo "wall time $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
