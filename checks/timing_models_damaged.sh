#!/bin/bash
set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 HANDOFF_FOLDER LEVEL SCRATCH_FOLDER" >&2
  exit 2
fi
handoff=$(readlink -f "$1")
level=$2
mkdir -p "$3" || exit 1
scratch=$(readlink -f "$3")
cd "$(dirname "$0")/.."

model=${level}_func_slow_late.lib
shift_ps=20
[ -s "$handoff/$model" ] || { echo "$handoff/$model is missing" >&2; exit 1; }

# DAMAGED COPIES
# Every file but the damaged model is a link into the hand-off folder. One copy loses
# the setup arc of eq_valid, the other gets +20 ps on every delay value of the
# clock-to-output arc of its first single-bit output.
damage() {
  python3 - "$@" <<'EOF'
import re
import sys

kind, source, target, added = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise SystemExit(f"{source}: unbalanced group at {start}")


def cell_pins(text):
    """Cell-level pin groups (not bus members): name, start, end."""
    cell = re.search(r'\bcell\s*\(\s*"?\w+"?\s*\)\s*\{', text)
    position = cell.end()
    end = group_end(text, cell.start())
    while True:
        match = re.compile(r'\b(pin|bus|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{').search(text, position, end)
        if not match:
            return
        stop = group_end(text, match.start())
        if match.group(1) == "pin":
            yield match.group(2), match.start(), stop
        position = stop


def timing_groups(text, start, end):
    position = start
    while True:
        match = re.compile(r"\btiming\s*\(\s*\)\s*\{").search(text, position, end)
        if not match:
            return
        stop = group_end(text, match.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text[match.start():stop]).group(1)
        yield kind, match.start(), stop
        position = stop


for pin, start, end in cell_pins(text):
    for arc, arc_start, arc_end in timing_groups(text, start, end):
        if kind == "remove" and pin == "eq_valid" and arc == "setup_rising":
            text = text[:arc_start] + text[arc_end:]
            break
        if kind == "delay" and arc == "rising_edge":
            body = text[arc_start:arc_end]
            moved = 0

            def later(match):
                global moved
                moved += 1
                values = ",".join(f"{float(value) + added:.5f}" for value in match.group(2).split(","))
                return f'{match.group(1)}"{values}"'

            body = re.sub(r'(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()"([^"]+)"', later, body)
            if moved != 2:
                raise SystemExit(f"{source}: {pin} has {moved} delay tables, 2 expected")
            text = text[:arc_start] + body + text[arc_end:]
            break
    else:
        continue
    open(target, "w").write(text)
    print(pin)
    break
else:
    raise SystemExit(f"{source}: no arc to damage ({kind})")
EOF
}

copy() {
  rm -rf "$1"
  mkdir -p "$1"
  for file in "$handoff"/*; do
    [ "$(basename "$file")" = $model ] || ln -s "$file" "$1/"
  done
}

copy "$scratch/removed_arc"
damage remove "$handoff/$model" "$scratch/removed_arc/$model" 0 > "$scratch/removed_arc.pin" || exit 1
copy "$scratch/delayed_arc"
damage delay "$handoff/$model" "$scratch/delayed_arc/$model" $shift_ps > "$scratch/delayed_arc.pin" || exit 1
delayed=$(cat "$scratch/delayed_arc.pin")
echo "removed: setup arc of eq_valid in $model"
echo "delayed: clock-to-output arc of $delayed in $model by $shift_ps ps"

# CHECK RUNS
# The untouched models are checked too, so that each damaged run can be shown to fail
# on the damaged arc itself.
for run in reference removed_arc delayed_arc; do
  folder=$handoff
  [ $run = reference ] || folder=$scratch/$run
  checks/timing_models.sh "$folder" $level "$scratch/$run.check" > "$scratch/$run.log" 2>&1
  echo "$run: exit $?, $(tail -1 "$scratch/$run.log")"
done

python3 - "$scratch" $level "$delayed" $shift_ps <<'EOF'
import csv
import sys
from pathlib import Path

scratch, level, delayed, shifted = Path(sys.argv[1]), sys.argv[2], sys.argv[3], float(sys.argv[4])


def row(run, group, check):
    path = scratch / f"{run}.check" / "timing_models.csv"
    if not path.exists():
        return None
    for line in csv.DictReader(open(path)):
        if (line["mode"], line["corner"], line["group"], line["check"]) == ("func", "slow", group, check):
            return line
    return None


def failed(run):
    lines = (scratch / f"{run}.log").read_text().splitlines()
    return bool(lines) and lines[-1].startswith(f"FAIL timing_models {level}:")


status = 0
removed = row("removed_arc", "eq_valid", "setup")
seen = removed and removed["verdict"] == "FAIL" and removed["netlist slack (ps)"] and not removed["model slack (ps)"]
print(f"removed_arc: {'FAIL as expected' if failed('removed_arc') and seen else 'NOT CAUGHT'}"
      f" (eq_valid setup: {removed and removed['verdict']}, {removed and removed['note']})")
status |= not (failed("removed_arc") and seen)

before, after = row("reference", delayed, "setup"), row("delayed_arc", delayed, "setup")
moved = None
if before and after and before["model slack (ps)"] and after["model slack (ps)"]:
    moved = float(after["model slack (ps)"]) - float(before["model slack (ps)"])
seen = moved is not None and abs(moved + shifted) < 0.5 and after["verdict"] == "FAIL"
print(f"delayed_arc: {'FAIL as expected' if failed('delayed_arc') and seen else 'NOT CAUGHT'}"
      f" ({delayed} setup: model slack moved {moved if moved is None else round(moved, 3)} ps,"
      f" {after and after['verdict']})")
status |= not (failed("delayed_arc") and seen)
sys.exit(status)
EOF
