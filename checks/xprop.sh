#!/bin/bash
set -euo pipefail

build=build/checks/xprop
mkdir -p $build

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -gno-assertions -o $build/xprop.vvp -s xprop_tb \
  $files tb/cells/ICGx2_ASAP7_75t_L.v checks/xprop_tb.sv
vvp -n $build/xprop.vvp > $build/xprop.log
cat $build/xprop.log

if ! grep -q '^XPROP PASS$' $build/xprop.log; then
  echo "FAIL xprop: see $build/xprop.log"
  exit 1
fi
