#!/usr/bin/env bash
# GDS of a routed level: the DEF merged with the kit's cell layouts, and the tiles' own GDS at the top
set -euo pipefail
design=$1
out=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# The layer file finds its LEFs relative to the DEF's folder, or the vias are lost.
lefs=($platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef
      $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef)
extra_lefs=()
for gds in "$@"; do extra_lefs+=("${gds%.gds}.lef"); done
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out/stream.lyt --lef-files "${lefs[@]}" "${extra_lefs[@]}" --reference-dir $out


# fakeram macros have no layout in the kit
export GDS_ALLOW_EMPTY='fakeram.*'
klayout -zz -rd design_name=$design -rd in_def=$out/final.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $*" \
  -rd seal_file="" -rd out_file=$out/final.tmp.gds -rd tech_file=$out/stream.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
mv $out/final.tmp.gds $out/final.gds
