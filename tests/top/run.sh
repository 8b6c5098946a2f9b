#!/bin/sh
# Build the smoke test of ofe_top and run it at read latencies 0, 40 and 300
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/top/sim}
mkdir -p "$build"
verilator --binary --timing --assert --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  -I"$root/rtl" --top-module tb_top -Mdir "$build" \
  "$root/rtl/ofe_pkg.sv" \
  "$root/rtl/ofe_top.sv" "$root/rtl/ofe_regs.sv" "$root/rtl/ofe_regs_core.sv" \
  "$root/rtl/ofe_axi.sv" "$root/rtl/ofe_axi_rx.sv" "$root/rtl/ofe_axi_write.sv" \
  "$root/rtl/ofe_axi_rowaddr.sv" "$root/rtl/ofe_sched.sv" "$root/rtl/ofe_tile_link.sv" \
  "$root/rtl/ofe_reset_sync.sv" "$root/rtl/ofe_sync.sv" "$root/rtl/ofe_clock_gate.sv" \
  "${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/rtl/ofe_sram_256x128.sv" "$root/rtl/ofe_sram_256x32.sv" "$root/rtl/ofe_sram_256x64.sv" \
  "$root"/tb/models/*.sv "$root"/tests/top/stubs/*.sv "$root/tests/top/tb_top.sv" > "$build/build.log"
status=0
for run in "0 0" "40 30" "300 10"; do
  set -- $run
  if ! "$build/Vtb_top" +latency=$1 +gaps=$2 > "$build/run_$1.log" 2>&1; then
    status=1
  fi
  tail -n 2 "$build/run_$1.log"
  grep -q '^PASS' "$build/run_$1.log" || status=1
done
exit $status
