#!/bin/bash
set -uo pipefail

handoff=${1:?usage: checks/view_ports_damaged.sh <handoff folder> <level> <scratch folder>}
level=${2:?usage: checks/view_ports_damaged.sh <handoff folder> <level> <scratch folder>}
scratch=${3:?usage: checks/view_ports_damaged.sh <handoff folder> <level> <scratch folder>}
check=$(dirname "$0")/view_ports.py
handoff=$(readlink -f "$handoff")
mkdir -p "$scratch"
scratch=$(readlink -f "$scratch")
if [ "$scratch" = "$handoff" ]; then
  echo "FAIL view_ports_damaged: the scratch folder is the hand-off folder"
  exit 1
fi

# PIN TO DAMAGE
# The last scalar signal pin of the LEF, so that no bus or clock arc is touched.
lef=$handoff/$level.lef
pin=$(awk '$1 == "PIN" { name = ($2 ~ /\[/) ? "" : $2 }
           $1 == "USE" && $2 == "SIGNAL" && name != "" { pick = name }
           END { print pick }' "$lef" 2>/dev/null)
liberty=$(awk -F, '$3 == "Liberty" { print $1; exit }' "$handoff/manifest.csv" 2>/dev/null)
if [ -z "$pin" ] || [ -z "$liberty" ]; then
  echo "FAIL view_ports_damaged: no scalar signal pin in $lef or no Liberty in the manifest"
  exit 1
fi
echo "damaged pin: $pin"

# COPY WITH SYMLINKS
# Every view but the damaged one is a link to the hand-off folder.
make_copy() {
  local copy=$scratch/$1 damaged=$2 file
  rm -rf "$copy"
  mkdir -p "$copy"
  for file in "$handoff"/*; do
    [ "$(basename "$file")" = "$damaged" ] || ln -s "$(readlink -f "$file")" "$copy/"
  done
}

make_copy lef_dropped "$level.lef"
awk -v pin="$pin" '$1 == "PIN" && $2 == pin { skip = 1 }
                   !skip { print }
                   skip && $1 == "END" && $2 == pin { skip = 0 }' "$lef" > "$scratch/lef_dropped/$level.lef"

make_copy liberty_renamed "$liberty"
sed -E "s/^( *pin *\( *\"?)$pin(\"? *\))/\1${pin}_renamed\2/" "$handoff/$liberty" > "$scratch/liberty_renamed/$liberty"

changes=$(( $(grep -c "^ *PIN $pin\$" "$lef") - $(grep -c "^ *PIN $pin\$" "$scratch/lef_dropped/$level.lef") ))
renamed=$(grep -cE "^ *pin *\( *\"?${pin}_renamed\"? *\)" "$scratch/liberty_renamed/$liberty")
if [ "$changes" != 1 ] || [ "$renamed" != 1 ]; then
  echo "FAIL view_ports_damaged: damage not made (LEF pins dropped $changes, Liberty pins renamed $renamed)"
  exit 1
fi

# RUN THE CHECK ON EACH
# A damaged copy counts only when the check fails and names the damaged pin, because
# the hand-off folder may fail for other reasons.
status=0
for case in lef_dropped liberty_renamed; do
  "$check" "$scratch/$case" "$level" > "$scratch/$case.log" 2>&1
  result=$?
  named=$(grep -E "^FAIL view_ports $level: .*\b$pin\b" "$scratch/$case.log")
  if [ $result = 1 ] && [ -n "$named" ]; then
    echo "$case: FAILED as expected"
    echo "$named" | sed 's/^/  /'
  else
    echo "$case: not caught (exit $result), see $scratch/$case.log"
    status=1
  fi
done

if [ $status = 0 ]; then
  echo "PASS view_ports_damaged $level"
else
  echo "FAIL view_ports_damaged $level"
fi
exit $status
