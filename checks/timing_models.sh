#!/bin/bash
set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 HANDOFF_FOLDER LEVEL OUT_FOLDER" >&2
  exit 2
fi
handoff=$(readlink -f "$1")
level=$2
mkdir -p "$3" || exit 1
out=$(readlink -f "$3")
cd "$(dirname "$0")/.."

modes="func shift"
corners="slow typical fast"
parallel=4

fail() {
  echo "$1" >&2
  echo "FAIL timing_models $level: $1" | tee "$out/timing_models.txt"
  exit 1
}

# INPUTS
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f flow/$level/config.tcl ] || fail "flow/$level/config.tcl is missing"
required="$handoff/$level.v"
for mode in $modes; do
  required="$required constraints/$level/$mode.sdc"
  for corner in $corners; do
    required="$required $handoff/${level}_${mode}_${corner}_late.lib $handoff/${level}_${mode}_${corner}_early.lib"
  done
done
for corner in $corners; do
  required="$required $handoff/${level}_$corner.spef"
done

# A level with hardened blocks reads their views from MACRO_VIEWS, as the hand-off make
# exports them, and a level without them reads none.
macro_views=""
if grep -q '^MACROS *:\?=' flow/$level/config.mk; then
  macro_views=${MACRO_VIEWS:-}
  [ -n "$macro_views" ] || fail "MACRO_VIEWS is empty, and $level instantiates hardened blocks"
  lefs=0
  for view in $macro_views; do
    required="$required $view"
    case $view in *.lef) lefs=$((lefs + 1)) ;; esac
  done
  [ $lefs -gt 0 ] || fail "MACRO_VIEWS holds no LEF"
  for corner in $corners; do
    echo " $macro_views " | grep -q "_$corner\.lib " || fail "MACRO_VIEWS holds no _$corner.lib"
  done
fi
for file in $required; do
  [ -s "$file" ] || fail "$file is missing"
done

python3 checks/timing_models.py groups $level > "$out/port_groups.tcl" || fail "no port groups for $level"
rm -f "$out"/timing_models.txt "$out"/timing_models.csv

# SESSIONS
# Each mode and corner times the netlist, then the shell of its model with the
# netlist's reference arrivals, one thread each.
session() {
  local mode=$1 corner=$2
  local folder=$out/${mode}_$corner
  local start=$SECONDS
  rm -rf "$folder"
  mkdir -p "$folder"
  export TIMING_LEVEL=$level TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_SESSION=$folder
  export HANDOFF_DIR=$handoff MACRO_VIEWS=$macro_views QT_QPA_PLATFORM=offscreen
  if ! python3 checks/timing_models.py shell "$handoff/${level}_${mode}_${corner}_late.lib" $level "$folder/shell.v" \
      > "$folder/shell_netlist.log" 2>&1; then
    echo "$mode $corner: the shell netlist could not be written (see $folder/shell_netlist.log)"
    return 1
  fi
  if ! TIMING_SIDE=netlist openroad -no_init -no_splash -exit -threads 1 checks/timing_models.tcl \
      > "$folder/netlist.log" 2>&1; then
    echo "$mode $corner: netlist session failed after $((SECONDS - start)) s (see $folder/netlist.log)"
    return 1
  fi
  local middle=$SECONDS
  if ! TIMING_SIDE=shell sta -no_init -exit -threads 1 checks/timing_models.tcl \
      > "$folder/shell.log" 2>&1; then
    echo "$mode $corner: shell session failed (see $folder/shell.log)"
    return 1
  fi
  echo "$mode $corner: netlist $((middle - start)) s, shell $((SECONDS - middle)) s"
}

start=$SECONDS
running=0
for mode in $modes; do
  for corner in $corners; do
    if [ $running -ge $parallel ]; then
      wait -n
      running=$((running - 1))
    fi
    session $mode $corner &
    running=$((running + 1))
  done
done
wait
echo "sessions: $((SECONDS - start)) s"

# COMPARISON
python3 checks/timing_models.py table $level "$out"
