#!/bin/bash
# Each own check on a copy of its input with one thing wrong. Every check must fail.
# Usage: checks/bad_inputs.sh [case ...], with the routed levels in build/ofe_tile and build/ofe_top
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=$root/flow
export TILE_VIEWS=${TILE_VIEWS:-$root/build/ofe_tile}
bad=build/own_bad
mkdir -p "$bad"
openroad="openroad -exit -no_init -threads 2"
sta="sta -no_init -exit -threads 2"
cases=(mix clock clock_slew flat scan_order scan_shift floorplan_tile floorplan_top supply_strap supply_split xcheck views_stale views_edited)
[ $# -gt 0 ] && cases=("$@")
passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command must exit with STATUS and print PATTERN
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  "$@" > "$bad/$name.log" 2>&1
  local got=$?
  if [ $got -eq "$status" ] && grep -qE "$pattern" "$bad/$name.log"; then
    echo "PASS $name: exit $got, $(grep -m1 -E "$pattern" "$bad/$name.log" | cut -c1-200)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $got, expected $status and '$pattern' (log $bad/$name.log)"
    failed=$((failed + 1))
  fi
}

# a copy of a database with one edit: odb_copy IN OUT TCL
odb_copy() {
  [ -s "$2" ] && return
  cat > "$bad/edit.tcl" <<TCL
read_db $1
set block [ord::get_db_block]
$3
write_db $2
TCL
  $openroad "$bad/edit.tcl" > "$bad/edit.log" 2>&1 || { echo "could not write $2 (log $bad/edit.log)"; exit 2; }
}

# the tile's SPEF without the clock net clknet_leaf_1_clk_regs
missing_net_spef() {
  local spef=$bad/tile_missing_net.spef
  if [ ! -s "$spef" ]; then
    local id
    id=$(awk '$2 == "clknet_leaf_1_clk_regs" { print $1; exit }' build/ofe_tile/final.spef)
    awk -v id="$id" '$1 == "*D_NET" && $2 == id { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
      build/ofe_tile/final.spef > "$spef"
  fi
  echo "$spef"
}

# a fresh copy of the tile build's views: views_copy NAME
views_copy() {
  rm -rf "$bad/$1" && mkdir -p "$bad/$1"
  (cd build/ofe_tile && cp ofe_tile.lef ofe_tile_SS.lib ofe_tile_TT.lib ofe_tile_FF.lib views.done "$root/$bad/$1/")
}

for case in "${cases[@]}"; do
  case $case in
    mix)
      # an AND2x2 named as a hold buffer
      odb_copy build/ofe_tile/final.odb $bad/tile_hold_name.odb \
        'foreach inst [$block getInsts] { if {[string match AND2x2* [[$inst getMaster] getName]]} { $inst rename hold99999; break } }'
      expect mix 1 "^FAIL ofe_tile hold_cells_are_buffers" \
        env DESIGN=ofe_tile ODB=$bad/tile_hold_name.odb $openroad checks/cell_mix.tcl
      ;;
    clock)
      expect clock 2 "^FAIL clock_tree could not run: .*drivers without parasitics" \
        env DESIGN=ofe_tile SPEF="$(missing_net_spef)" $openroad checks/clock_tree.tcl
      ;;
    clock_slew)
      # a limit that the tree's own pins cannot meet
      expect clock_slew 1 "^FAIL ofe_tile func/SS clock_slew" \
        env DESIGN=ofe_tile CLOCK_SLEW_LIMIT=40 $openroad checks/clock_tree.tcl
      ;;
    flat)
      expect flat 2 "^FAIL flat_timing could not run: .*drivers without parasitics" \
        env TILE_SPEF="$(missing_net_spef)" $sta checks/flat_timing.tcl
      ;;
    scan_order)
      # two neighbours of chain 0 swapped: flop 10 takes flop 11's SI and the other way round
      netlist=$bad/tile_swapped.v
      if [ ! -s "$netlist" ]; then
        read -r first second < <(awk '$1 == 0 { count++ } $1 == 0 && count >= 10 && count <= 11 { printf "%s ", $2 } count == 11 { exit }' build/ofe_tile/scan.order)
        python3 - build/ofe_tile/final.v "$netlist" "$first" "$second" <<'PY'
import re, sys
source, target, first, second = sys.argv[1:]
text = open(source).read()
def si_of(name):
    match = re.search(re.escape("\\" + name) + r" \s*\((.*?)\);", text, re.S)
    return match, re.search(r"\.SI\(([^()]*)\)", match.group(1)).group(1)
(first_match, first_si), (second_match, second_si) = si_of(first), si_of(second)
for match, old, new in sorted([(first_match, first_si, second_si), (second_match, second_si, first_si)],
                              key=lambda item: -item[0].start()):
    body = match.group(0).replace(f".SI({old})", f".SI({new})")
    text = text[:match.start()] + body + text[match.end():]
open(target, "w").write(text)
PY
      fi
      expect scan_order 1 "^FAIL: chain order" \
        env NETLIST="$netlist" BUILD=$bad/scan_order bash tests/scan/run.sh ofe_tile
      ;;
    scan_shift)
      # flop 10 of chain 0 with its scan enable tied low, so it takes D (undriven in the cut)
      netlist=$bad/tile_held.v
      if [ ! -s "$netlist" ]; then
        flop=$(awk '$1 == 0 { count++ } count == 10 { print $2; exit }' build/ofe_tile/scan.order)
        python3 - build/ofe_tile/final.v "$netlist" "$flop" <<'PY'
import re, sys
source, target, flop = sys.argv[1:]
text = open(source).read()
match = re.search(re.escape("\\" + flop) + r" \s*\((.*?)\);", text, re.S)
body = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", match.group(0))
open(target, "w").write(text[:match.start()] + body + text[match.end():])
PY
      fi
      expect scan_shift 1 "^FAIL chain 0" \
        env NETLIST="$netlist" BUILD=$bad/scan_shift bash tests/scan/run.sh ofe_tile
      ;;
    floorplan_tile)
      # the first SRAM turned round
      odb_copy build/ofe_tile/final.odb $bad/tile_turned.odb \
        'foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED; $inst setOrient R180; break } }'
      expect floorplan_tile 1 "^FAIL macros" \
        env DESIGN=ofe_tile OUT_DIR=$bad CHECKPOINT=$bad/tile_turned.odb $openroad flow/scripts/check_floorplan.tcl
      ;;
    floorplan_top)
      # the lower left tile 6 um further south, which widens its channel to about 15.6 um
      odb_copy build/ofe_top/final.odb $bad/top_channel.odb \
        'set inst [$block findInst u_tile2]; lassign [$inst getLocation] x y; $inst setPlacementStatus PLACED; $inst setLocation $x [expr {$y - 6 * [[ord::get_db_tech] getDbUnitsPerMicron]}]'
      expect floorplan_top 1 "^FAIL channels" \
        env DESIGN=ofe_top OUT_DIR=$bad CHECKPOINT=$bad/top_channel.odb $openroad flow/scripts/check_floorplan.tcl
      ;;
    supply_strap)
      # the first VDD feed point 3 um off its strap
      awk '!done && /^  \["M9"/ { sub(/55\.740/, "58.740"); done = 1 } { print }' signoff/ofe_top.bumps.toml > $bad/bumps_off_strap.toml
      expect supply_strap 1 "^FAIL VDD feed_points_on_straps" \
        env BUMPS=$bad/bumps_off_strap.toml $openroad checks/supply_split.tcl
      ;;
    supply_split)
      # a tile share of 0.7%, which breaks the 3% budget with the top's 2.4%
      sed 's/^ir_drop_pct = 0.5$/ir_drop_pct = 0.7/' signoff/ofe_tile.limits.toml > $bad/tile_limits.toml
      expect supply_split 1 "^FAIL ir_split" \
        env TILE_LIMITS=$bad/tile_limits.toml $openroad checks/supply_split.tcl
      ;;
    xcheck)
      # the interrupt register never loads, so it stays X after both resets
      [ -s build/bench/xcheck/ofe_top_net.v ] || bash tests/xcheck/run.sh > /dev/null 2>&1
      sed 's/^\( *\\u_regs\.irq  <= \)_[0-9]*_;/\1\\u_regs.irq ;/' build/bench/xcheck/ofe_top_net.v > $bad/xcheck_irq_held.v
      expect xcheck 1 "^XCHECK FAIL" bash tests/xcheck/run.sh $bad/xcheck_irq_held.v
      ;;
    views_stale)
      # released views whose list names other hashes than the tile's build gives
      views_copy views_stale
      sed -i '1s/^./0/' $bad/views_stale/views.done
      expect views_stale 2 "^check-views: FAIL, the tile's build gives other views" \
        make --no-print-directory check-views TILE_VIEWS=$bad/views_stale
      ;;
    views_edited)
      # released views with one Liberty line changed under their own list
      views_copy views_edited
      sed -i 's/^\(  *area *: *\)[0-9.]*/\10/' $bad/views_edited/ofe_tile_FF.lib
      expect views_edited 2 "^check-views: FAIL, .* does not hold the views" \
        make --no-print-directory check-views TILE_VIEWS=$bad/views_edited
      ;;
    *)
      echo "FAIL $case: no such case"
      failed=$((failed + 1))
      ;;
  esac
done

echo "bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
