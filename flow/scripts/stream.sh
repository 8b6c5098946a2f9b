#!/usr/bin/env bash
# GDS of a routed level: the DEF merged with the kit's cell layouts, and the tiles' own LEF and GDS at the top
set -euo pipefail
design=$1
out=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# hardened blocks, each as its abstract LEF and its GDS
block_lefs=()
block_gds=()
for file in "$@"; do
  [[ -f $file ]] || { echo "stream.sh: missing $file" >&2; exit 1; }
  case $file in
    *.lef) block_lefs+=("$file") ;;
    *.gds) block_gds+=("$file") ;;
    *) echo "stream.sh: $file is neither LEF nor GDS" >&2; exit 1 ;;
  esac
done

# The layer file finds its LEFs relative to the DEF's folder, or the vias are lost.
lefs=($platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef
      $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef)
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out/stream.lyt --lef-files "${lefs[@]}" "${block_lefs[@]}" --reference-dir $out

# fakeram macros have no layout in the kit
export GDS_ALLOW_EMPTY='fakeram.*'
klayout -zz -rd design_name=$design -rd in_def=$out/final.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds ${block_gds[*]}" \
  -rd seal_file="" -rd out_file=$out/final.tmp.gds -rd tech_file=$out/stream.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py 2>&1 | tee $out/def2stream.log

# A macro missing from the LEFs is read as an empty outline, which puts every flipped copy one
# width away from its DEF place. Stop here rather than write such a GDS.
if grep -q 'creating dummy macro' $out/def2stream.log; then
  grep 'creating dummy macro' $out/def2stream.log >&2
  rm -f $out/final.tmp.gds
  exit 1
fi
mv $out/final.tmp.gds $out/final.gds
