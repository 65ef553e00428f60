#!/bin/bash
# Top GDS: the final DEF streamed by KLayout and merged with the cell and partition GDS
set -euo pipefail

build=$1
part_gds=$2
part_lef=$3
platform=$FLOW_HOME/platforms/asap7
work=$build/gds
mkdir -p "$work"

# KLayout reads LEF paths relative to the DEF's folder, so the DEF and the
# technology file sit side by side, or the signal vias are lost with a warning
cp "$build/final.def" "$work/bpa_top.def"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/klayout_tech.lef"
lefs=("$work/klayout_tech.lef")
for flavour in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeram_256x64.lef" "$(realpath "$part_lef")")
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$work/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$work"

# fakeram ships no layout
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
cells="$cells $platform/gds/asap7sc7p5t_28_SL_220121a.gds $(realpath "$part_gds")"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bpa_top -rd in_def="$work/bpa_top.def" \
  -rd in_files="$cells" -rd seal_file="" -rd out_file="$work/final.gds" \
  -rd tech_file="$work/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"

# The dates that KLayout writes into the file are set to zero, so that the
# file depends on the layout alone
python3 -B flow/common/gds_dates.py "$work/final.gds"
mv "$work/final.gds" "$build/final.gds"
