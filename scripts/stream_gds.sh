#!/bin/bash
# GDS of the final DEF: the kit's cell layouts merged by the flow's KLayout
# script, with a run-time technology file whose LEF paths count from the DEF's folder
set -euo pipefail
build_dir=$1
design=$2
platform=$FLOW_HOME/platforms/asap7

lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for flavour in L SL R; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done
lefs="$lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef"

python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build_dir/klayout.lyt" --lef-files $lefs --reference-dir "$build_dir"

# The macros are abstracts with no layout
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" \
  -rd in_def="$build_dir/final.def" -rd in_files="$gds" -rd seal_file="" \
  -rd out_file="$build_dir/final.gds" -rd tech_file="$build_dir/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build_dir/final.gds"
