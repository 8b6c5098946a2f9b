#!/bin/bash
# Scan shift test of a stitched netlist: tests/scan/run.sh ofe_tile|ofe_top
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:?usage: run.sh ofe_tile|ofe_top}
tile_dir=${TILE_DIR:-$root/build/ofe_tile}
top_dir=${TOP_DIR:-$root/build/ofe_top}
build=${BUILD:-$root/build/scan_sim/$design}
kit=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL: $*"
  echo "scan: 0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
case $design in
  ofe_tile) dir=$tile_dir; defines="" ;;
  ofe_top) dir=$top_dir; defines="-DOFE_TOP" ;;
  *) fail "unknown design $design" ;;
esac
netlist=${NETLIST:-$dir/scan.v}
report=${CHAIN_REPORT:-$dir/scan.chains.rpt}
order=${CHAIN_ORDER:-$dir/scan.order}
tile_netlist=${TILE_NETLIST:-$tile_dir/scan.v}
for file in "$netlist" "$report" "$order"; do
  test -s "$file" || fail "$file is missing"
done
if [ "$design" = ofe_top ]; then
  for file in "$tile_netlist" "$tile_dir/scan.chains.rpt" "$tile_dir/scan.order"; do
    test -s "$file" || fail "$file is missing"
  done
fi
mkdir -p "$build/cells" "$build/traced"

# chains as stitched in the netlists
# The bench checks each flop against the scan stage's order, so that order must belong to the
# netlist: a stage run after the routed one leaves a different order behind. CHAINS=netlist
# takes the order traced from the netlist instead, which still tests shifting.
case ${CHAINS:-stage} in
  stage)
    python3 "$root/tests/scan/trace_chains.py" "$netlist" "$build/traced/scan.order" "$build/traced/scan.chains.rpt" \
      --compare "$order" || fail "chain order of $netlist"
    ;;
  netlist)
    python3 "$root/tests/scan/trace_chains.py" "$netlist" "$build/traced/scan.order" "$build/traced/scan.chains.rpt" \
      || fail "chain trace of $netlist"
    order=$build/traced/scan.order
    report=$build/traced/scan.chains.rpt
    ;;
  *) fail "CHAINS is stage or netlist" ;;
esac
if [ "$design" = ofe_top ]; then
  python3 "$root/tests/scan/trace_chains.py" "$tile_netlist" "$build/traced/tile.order" "$build/traced/tile.chains.rpt" \
    --compare "$tile_dir/scan.order" || fail "chain order of $tile_netlist"
fi

# cell models
# MODELS=liberty (the default) writes them from the kit's TT Liberty files, with registers
# that update by nonblocking assignment. MODELS=kit uses the kit's own Verilog in place, about
# four times slower. It has modules for the RVT cells only, and the LVT and SLVT cells behave
# alike, so their modules are the RVT ones renamed, written into the build folder.
models=()
case ${MODELS:-liberty} in
  liberty)
    libs=()
    for group in AO INVBUF OA SIMPLE SEQ; do
      for vt in LVT RVT SLVT; do
        libs+=($(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*))
      done
    done
    [ ${#libs[@]} -eq 15 ] || fail "found ${#libs[@]} of the 15 Liberty files"
    python3 "$root/tests/scan/liberty_models.py" "$build/cells/liberty.v" "${libs[@]}" || fail "models from Liberty"
    models+=("$build/cells/liberty.v")
    ;;
  kit)
    for group in AO INVBUF OA SIMPLE SEQ; do
      source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
      models+=("$source_file")
      for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source_file" > "$build/cells/${group}_$vt.v"
        models+=("$build/cells/${group}_$vt.v")
      done
    done
    ;;
  *) fail "MODELS is liberty or kit" ;;
esac
printf 'module TAPCELL_ASAP7_75t_%s;\nendmodule\n' L R SL > "$build/cells/taps.v"
models+=("$build/cells/taps.v")

# chain lengths, and those of the blocks' chains from the tile's own report
plusargs=()
while read -r chain clock flops wire row through; do
  [[ $chain =~ ^[0-9]+$ ]] || continue
  if [ "$flops" = - ]; then
    local_chain=${through#* }
    flops=$(awk -v c="$local_chain" '$1 == c { print $3 }' "$tile_dir/scan.chains.rpt")
    [ -n "$flops" ] || fail "no length for tile chain $local_chain"
  fi
  plusargs+=("+length$chain=$flops")
done < "$report"

# one check a flop, in the stage's order
{
  awk '{ count[$1]++; printf "    check_flop(%d, %d, dut.\\%s .QN, \"%s\");\n", $1, count[$1], $2, $2 }' "$order"
  if [ "$design" = ofe_top ]; then
    awk '$6 != "" && $3 == "-" { print $1, $6, $7 }' "$report" | while read -r chain block local_chain; do
      awk -v c="$local_chain" -v top="$chain" -v block="$block" \
        '$1 == c { count++; printf "    check_flop(%d, %d, dut.%s.\\%s .QN, \"%s/%s\");\n", top, count, block, $2, block, $2 }' \
        "$tile_dir/scan.order"
    done
  fi
} > "$build/order_checks.svh"

# the cells that shift depends on
netlists=("$netlist")
[ "$design" = ofe_top ] && netlists+=("$tile_netlist")
python3 "$root/tests/scan/shift_cone.py" "$build/shift.v" "${netlists[@]}" -- "${models[@]}" || fail "netlist cut"

sources=("$build/shift.v" "$root"/tb/models/*.sv "$root/tests/scan/tb_scan.sv")
timeout 1200 iverilog -g2012 $defines -I "$build" -s tb_scan -o "$build/sim" "${sources[@]}" "${models[@]}" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "build of the bench"; }
timeout 3600 vvp -n "$build/sim" "${plusargs[@]}" > "$build/run.log" 2>&1 || true
grep -E "^(PASS|FAIL|chain)" "$build/run.log" | head -60 || true
last=$(tail -n 1 "$build/run.log")
[[ $last =~ ^scan:\ [0-9]+\ passed,\ [0-9]+\ failed$ ]] || fail "shift run ended early (log $build/run.log)"
echo "$last"
[[ $last =~ \ 0\ failed$ ]]
