#!/bin/bash
set -euo pipefail

design=${1:?usage: checks/scan_shift.sh tr_tile|oncilla_tr [stage]}
stage=${2:-final}
build=build/checks/scan_shift/$design
mkdir -p $build

# NETLISTS
# The top's chains 0 to 63 run through the tiles, so the tile's netlist comes too.
netlists=()
for level in $(if [ $design = oncilla_tr ]; then echo tr_tile; fi) $design; do
  odb=${BUILD_ROOT:-build}/$level/$stage.odb
  if [ ! -f $odb ]; then
    echo "FAIL scan_shift: $odb is missing"
    exit 1
  fi
  ODB=$odb NETLIST=$build/$level.v openroad -exit -no_init -threads 1 checks/write_netlist.tcl > $build/$level.log 2>&1
  netlists+=($build/$level.v)
done

# Every flop counts, so a flop left off the chains fails the sum of lengths. No chain
# can be longer than the flops of its level and one tile.
flops=$(grep -Ec '^ *(DFF|SDF)' $build/$design.v || true)
cycles=$((flops + 256))
chains=4
if [ $design = oncilla_tr ]; then
  tile_flops=$(grep -Ec '^ *(DFF|SDF)' $build/tr_tile.v || true)
  cycles=$((cycles + tile_flops))
  flops=$((flops + 16 * tile_flops))
  chains=68
fi

checks/cell_models.sh $build/cells.v

# SHIFT
verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module scan_shift_tb -Mdir $build/obj \
  -GDESIGN=\"$design\" -GCHAINS=$chains -GFLOPS=$flops -GCYCLES=$cycles \
  $build/cells.v tb/cells/ICGx2_ASAP7_75t_L.v "${netlists[@]}" checks/scan_shift_tb.sv > $build/verilator.log 2>&1
$build/obj/Vscan_shift_tb > $build/scan_shift.log
cat $build/scan_shift.log

if ! grep -q '^SCAN PASS$' $build/scan_shift.log; then
  echo "FAIL scan_shift $design: see $build/scan_shift.log"
  exit 1
fi
