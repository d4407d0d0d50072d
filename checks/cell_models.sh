#!/bin/bash
set -euo pipefail

# Simulation models of the LVT and SLVT cells, with functions from the Liberty files.
# The kit's Verilog has RVT cells only, and Yosys skips the clock gate's state table,
# so tb/cells/ICGx2_ASAP7_75t_L.v stands in for the clock gates.
models=${1:?usage: checks/cell_models.sh OUTPUT.v}
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    echo "read_liberty -ignore_miss_func $(ls $libraries/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)"
  done
done > $models.ys
echo "write_verilog -noattr $models" >> $models.ys
yosys -q -s $models.ys > $models.log 2>&1

# Clock gates of every size and flavour behave as the ICGx2 model.
for cell in $(zcat -f $libraries/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_*.lib* | sed -n 's/.*cell (\(ICG[^)]*\)).*/\1/p' | sort -u); do
  if [ $cell = ICGx2_ASAP7_75t_L ]; then continue; fi
  sed -e '/^\/\//d' -e "s/module ICGx2_ASAP7_75t_L/module $cell/" tb/cells/ICGx2_ASAP7_75t_L.v >> $models
done
