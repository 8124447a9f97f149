#!/bin/sh
# Rajah-FHA GDS stream
set -eu

platform=$FLOW_HOME/platforms/asap7
out=$BUILD_DIR

# Write the layer technology with LEF paths counted from the DEF's folder
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $out/klayout.lyt --reference-dir $out \
    --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_2048x39.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef

# Merge the cells' layout into the routed DEF
# The memories have abstracts only and stay empty cells in the stream.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rajah_fha -rd in_def=$out/6_final.def \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" -rd out_file=$out/6_final.tmp.gds -rd tech_file=$out/klayout.lyt -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
mv $out/6_final.tmp.gds $out/6_final.gds
