#!/bin/bash
set -euo pipefail

# Simulation models of the LVT and SLVT cells, with functions from the Liberty files.
# The kit's Verilog has RVT cells only, and Yosys skips the clock gate's state table,
# so tb/cells/ICGx2_ASAP7_75t_L.v stands in for that cell.
models=${1:?usage: checks/cell_models.sh OUTPUT.v}
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    echo "read_liberty -ignore_miss_func $(ls $libraries/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)"
  done
done > $models.ys
echo "write_verilog -noattr $models" >> $models.ys
yosys -q -s $models.ys > $models.log 2>&1
