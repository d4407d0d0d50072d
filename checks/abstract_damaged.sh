#!/bin/bash
set -euo pipefail

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "usage: $0 LEF NETLIST LEVEL FOLDER [PIN]" >&2
  exit 2
fi
lef=$1
netlist=$2
level=$3
folder=$4
wanted=${5:-}
tech_lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
damaged=$folder/${level}_buried_pin.lef
log=$folder/${level}_buried_pin.log
mkdir -p "$folder"

# BURIED PIN
# The pin's own first shape is added to the obstruction on its layer. Without a PIN
# argument the first signal pin in the file is taken.
read -r pin layer rect < <(awk -v wanted="$wanted" '
  $1 == "PIN" { name = $2; use = "SIGNAL"; layer = "" }
  $1 == "USE" { use = $2 }
  $1 == "LAYER" && name != "" { layer = $2 }
  $1 == "END" && $2 == name { name = "" }
  $1 == "RECT" && name != "" && use != "POWER" && use != "GROUND" && (wanted == "" || wanted == name) {
    first = ($2 == "MASK") ? 4 : 2
    print name, layer, $(first), $(first + 1), $(first + 2), $(first + 3)
    exit
  }' "$lef") || true
if [ -z "${pin:-}" ]; then
  echo "FAIL abstract_damaged $level: no signal pin ${wanted:+named $wanted }in $lef" >&2
  exit 1
fi
awk -v layer="$layer" -v rect="$rect" '
  { print }
  $1 == "OBS" && NF == 1 { print "    LAYER " layer " ;"; print "     RECT  " rect " ;" }' "$lef" > "$damaged"
if cmp -s "$lef" "$damaged"; then
  echo "FAIL abstract_damaged $level: $lef has no OBS section to add to" >&2
  exit 1
fi
echo "buried $pin on $layer under RECT $rect in $damaged"

# CHECK
status=0
"${PYTHON_EXE:-python3}" checks/abstract.py --lef "$damaged" --netlist "$netlist" --tech-lef "$tech_lef" \
  --level "$level" > "$log" 2>&1 || status=$?
cat "$log"
if [ "$status" -eq 1 ] && tail -1 "$log" | grep -qF "FAIL abstract $level: " && grep -qF "buried: $pin on $layer" "$log"; then
  echo "PASS abstract_damaged $level: the check failed on $pin"
  exit 0
fi
echo "FAIL abstract_damaged $level: the check did not fail on $pin buried under an obstruction (exit $status)"
exit 1
