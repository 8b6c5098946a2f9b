#!/usr/bin/env bash
# Build the warp unit testbench with Verilator and run it on the warp cases, then on the
# flow-gradient cases that check the row cache's no-stall condition and on random-flow
# cases with long fin_gnt-low runs.
# Usage: tests/warp/run.sh [case directory ...]; default is every case in tests/cases/warp.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${WARP_BUILD:-$root/build/warp}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

timeout 900 verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_warp --Mdir "$build/obj" -o tb_warp \
  "$root/rtl/ofe_pkg.sv" "$root/rtl/ofe_clock_gate.sv" \
  "$root/rtl/ofe_sram_256x128.sv" "$root/rtl/ofe_sram_256x32.sv" \
  "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram7_256x32.sv" \
  "$root"/rtl/ofe_warp*.sv "$root/tests/warp/tb_warp.sv" "$cell_models" \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; echo "FAIL build"; exit 1; }

status=0
runs=0

run() {
  local label=$1
  shift
  local log
  log="$build/run_$runs.log"
  runs=$((runs + 1))
  timeout 300 "$build/obj/tb_warp" "$@" > "$log" 2>&1 || true
  local result
  result=$(grep -E "^(PASS|FAIL)" "$log" || echo "FAIL no result")
  echo "$label: $(grep '^CASE' "$log" | cut -d' ' -f3- | tr '\n' ' ')$result"
  case $result in
    PASS*) ;;
    *) grep ERROR "$log" | head -5 || true; status=1 ;;
  esac
}

if [ $# -eq 0 ]; then
  set -- "$root"/tests/cases/warp/*/
fi
if [ ! -f "${1%/}/coef.hex" ]; then
  echo "FAIL no warp case in $1"
  exit 1
fi

# every case with an ideal flow-in buffer, with fin_gnt low 30% of cycles, and with the
# flow-in arriving while the unit runs
for case_dir in "$@"; do
  case_dir=${case_dir%/}
  name=$(basename "$case_dir")
  run "$name ideal" +cases="$case_dir"
  run "$name gnt30" +cases="$case_dir" +gnt_low=30 +seed=3
  run "$name arriving" +cases="$case_dir" +gnt_low=20 +preload=2 +write_rate=40 +seed=7
done

# blocks back to back
run "back to back" +cases="${1%/},${2:-$1},${3:-$1}" +gnt_low=10 +seed=11

# row cache: stall count against the no-stall condition
python3 "$root/tests/warp/make_gradient_cases.py" "$build/cases" > /dev/null
for case_dir in "$build"/cases/*_smooth "$build"/cases/*_stall; do
  name=$(basename "$case_dir")
  case $name in
    *_smooth) expect=0 ;;
    *) expect=1 ;;
  esac
  run "$name" +cases="$case_dir" +expect_stall=$expect
done

# row cache with the consumer held by an empty flow-in FIFO
# fin_gnt is held low for 30 cycles at a time so that the four-word FIFO runs empty and
# the consumer waits while the fetch logic still chooses victims. A random +gnt_low seldom
# gives a run that long.
python3 "$root/tests/warp/make_random_flow_cases.py" "$build/cases" > /dev/null
random_flow=$(printf '%s,' "$build"/cases/random_flow_*)
for seed in 1 2 3 4; do
  run "random flow, gnt bursts, seed $seed" +cases="${random_flow%,}" +gnt_burst=30 +gnt_gap=12 \
    +seed=$seed
done

# four-state run of every case with Icarus, which also checks that no unknown value
# leaves the unit after reset
iverilog -g2012 -o "$build/tb_warp.vvp" -s tb_warp \
  "$root/rtl/ofe_pkg.sv" "$root/rtl/ofe_clock_gate.sv" \
  "$root/rtl/ofe_sram_256x128.sv" "$root/rtl/ofe_sram_256x32.sv" \
  "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram7_256x32.sv" \
  "$root"/rtl/ofe_warp*.sv "$root/tests/warp/tb_warp.sv" "$cell_models" \
  > "$build/iverilog.log" 2>&1 || { tail -20 "$build/iverilog.log"; echo "FAIL iverilog build"; exit 1; }
for case_dir in "$@"; do
  case_dir=${case_dir%/}
  log="$build/run_$runs.log"
  runs=$((runs + 1))
  timeout 300 vvp -n "$build/tb_warp.vvp" +cases="$case_dir" +gnt_low=20 +seed=5 > "$log" 2>&1 || true
  result=$(grep -E "^(PASS|FAIL)" "$log" || echo "FAIL no result")
  echo "$(basename "$case_dir") four-state: $result"
  case $result in
    PASS*) ;;
    *) grep ERROR "$log" | head -5 || true; status=1 ;;
  esac
done

echo "runs $runs, $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
