#!/bin/bash
# usage: flow/common/gds.sh DESIGN DIR [BLOCK.lef BLOCK.gds]...
# merges the cells' layouts into DIR/final.def and writes DIR/final.gds
set -euo pipefail
design=$1
dir=$2
shift 2

platform=$FLOW_HOME/platforms/asap7
work=$dir/gds
mkdir -p $work

# the layer table's LEF paths count from the DEF's folder
cp $platform/lef/asap7_tech_1x_201209.lef $work/klayout_tech.lef
lefs=$(ls $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
lefs="$lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef"
blocks=""
while [ $# -ge 2 ]; do
  lefs="$lefs $(realpath $1)"
  blocks="$blocks $(realpath $2)"
  shift 2
done
${PYTHON_EXE:-python3} $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $work/klayout.lyt \
  --lef-files $work/klayout_tech.lef $lefs \
  --reference-dir $dir

# the SRAMs have no layout in the kit
cells="$(ls $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)$blocks"
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name=$design \
  -rd in_def=$dir/final.def \
  -rd in_files="$cells" \
  -rd seal_file="" \
  -rd out_file=$dir/final.gds \
  -rd tech_file=$work/klayout.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
