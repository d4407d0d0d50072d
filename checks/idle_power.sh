#!/bin/bash
set -euo pipefail

build=build/checks/idle_power
mkdir -p $build

# NETLISTS
# The final netlists with parasitics where both levels have been signed off, else the
# synthesized ones, which have no clock tree and no wires.
signoff=${SIGNOFF_ROOT:-build/signoff}
flow_build=${BUILD_ROOT:-build}
if [ -f $signoff/tr_tile/layout/final.v ] && [ -f $signoff/tr_tile/parasitics/TT.spef ] &&
   [ -f $signoff/oncilla_tr/layout/final.v ] && [ -f $signoff/oncilla_tr/parasitics/TT.spef ]; then
  export TILE_NETLIST=$signoff/tr_tile/layout/final.v TOP_NETLIST=$signoff/oncilla_tr/layout/final.v
  export TILE_SPEF=$signoff/tr_tile/parasitics/TT.spef TOP_SPEF=$signoff/oncilla_tr/parasitics/TT.spef
  note="final netlists of both levels with their typical parasitics"
elif [ -f $flow_build/tr_tile/synth.v ] && [ -f $flow_build/oncilla_tr/synth.v ]; then
  export TILE_NETLIST=$flow_build/tr_tile/synth.v TOP_NETLIST=$flow_build/oncilla_tr/synth.v TILE_SPEF= TOP_SPEF=
  note="synthesized netlists of both levels, without clock trees or parasitics"
else
  echo "FAIL idle_power: no final or synthesized netlists of both levels"
  exit 1
fi
echo "NOTE idle_power: $note"

# SIMULATION
# The workload run on the netlists, once whole for its windows, then once for each window.
# Synthesis names most cells and nets with a leading underscore, which Verilator leaves
# out of the dump unless told. The model is built unoptimized to shorten its build, and
# each run still takes seconds.
checks/cell_models.sh $build/cells.v
verilator --binary --timing --trace --trace-underscore -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-initial unique \
  --timescale 1ns/1ps --top-module idle_power_tb -Mdir $build/obj checks/idle_power.vlt \
  $build/cells.v tb/cells/ICGx2_ASAP7_75t_L.v $TILE_NETLIST $TOP_NETLIST \
  tb/oncilla_tr_tb_pkg.sv tb/oncilla_tr_tb.sv checks/idle_power_tb.sv > $build/verilator.log 2>&1

$build/obj/Vidle_power_tb +test=workload > $build/workload.log
if ! grep -q '^BENCH PASS$' $build/workload.log; then
  echo "FAIL idle_power: the workload run fails on these netlists, see $build/workload.log"
  exit 1
fi
figure() {
  awk -v name=$1 '$1 == "FIGURE" && $2 == name { print $3 }' $build/workload.log | grep . ||
    { echo "FAIL idle_power: the workload run printed no $1" >&2; exit 1; }
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
$build/obj/Vidle_power_tb +test=workload +activity=$build/load.vcd +from_ns=$load_start +to_ns=$load_end > $build/load.log
$build/obj/Vidle_power_tb +test=workload +activity=$build/idle.vcd +from_ns=$idle_start +to_ns=$idle_end > $build/idle.log

# POWER
ACTIVITY_DIR=$build sta -no_init -exit -threads ${THREADS:-4} checks/idle_power.tcl > $build/power.log 2>&1 || true
grep -E 'power [0-9.]+ mW|^(PASS|FAIL) idle_power' $build/power.log || true
if ! grep -q '^PASS idle_power' $build/power.log; then
  echo "FAIL idle_power: see $build/power.log"
  exit 1
fi

# BREAKDOWN
# Both windows' power by level, class and Vt, which must add up to the design's total.
ACTIVITY_DIR=$build sta -no_init -exit -threads ${THREADS:-4} checks/power_breakdown.tcl > $build/breakdown.log 2>&1 || true
if ! grep -q '^idle: ' $build/breakdown.log || grep -q '^FAIL' $build/breakdown.log; then
  echo "FAIL idle_power: no power breakdown, see $build/breakdown.log"
  exit 1
fi
sed -n '/^power at the typical corner/,$p' $build/breakdown.log
