#!/usr/bin/env bash
# Four-state reset check of ofe_top in Icarus Verilog. The RTL is first flattened to plain
# Verilog with yosys, since Icarus reads little SystemVerilog. Prints XCHECK PASS or FAIL.
# Usage: tests/xcheck/run.sh [netlist.v]   (a given netlist skips the conversion)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/bench/xcheck
icg=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

netlist=${1:-$out/ofe_top_net.v}
if [ $# -eq 0 ]; then
  rtl=(rtl/ofe_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/ofe_pkg.sv ] || rtl+=("$file")
  done
  cat > "$out/convert.ys" <<YOSYS
read_slang --allow-use-before-declare tests/xcheck/blackboxes.sv ${rtl[*]} --top ofe_top
hierarchy -top ofe_top
proc
write_verilog -noattr $netlist
YOSYS
  if ! timeout 600 yosys -q -l "$out/yosys.log" -s "$out/convert.ys" > /dev/null 2>&1; then
    grep -i error "$out/yosys.log" | head -20
    echo "XCHECK FAIL: netlist conversion failed"
    exit 1
  fi
fi

if ! timeout 600 iverilog -g2012 -o "$out/xcheck.vvp" -s ofe_xcheck_tb \
       tests/xcheck/ofe_xcheck_tb.v "$netlist" tb/models/*.sv "$icg" > "$out/iverilog.log" 2>&1; then
  grep -v '^.*sorry: ifnone' "$out/iverilog.log" | head -20
  echo "XCHECK FAIL: Icarus build failed"
  exit 1
fi

timeout 300 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
cat "$out/xcheck.log"
# assertions inside the design print ERROR lines in Icarus
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log" || grep -q '^ERROR' "$out/xcheck.log"; then
  echo "XCHECK FAIL (exit $status)"
  exit 1
fi
