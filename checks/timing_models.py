import csv
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CHECKS = ("setup", "hold")

TOLERANCE_PS = 5.0  # a model's checks hold one input slew and its pins lumped loads, against extracted port nets

# PORT GROUPS
# Name, direction and port names of each group. Every port of the level other than its
# clocks belongs to exactly one group.
COMPUTE_CHAINS = range(67)
FABRIC_CHAINS = range(67, 68)
GROUPS = {
    "tr_tile": [
        ("eq_valid", "input", ["eq_valid"]),
        ("eq_data", "input", ["eq_data[*]"]),
        ("coef1", "input", ["coef1[*]"]),
        ("coef2", "input", ["coef2[*]"]),
        ("threshold1", "input", ["threshold1[*]"]),
        ("threshold2", "input", ["threshold2[*]"]),
        ("radius0", "input", ["radius0[*]"]),
        ("radius1", "input", ["radius1[*]"]),
        ("radius2", "input", ["radius2[*]"]),
        ("reset", "input", ["reset"]),
        ("result", "output", ["result[*]"]),
        ("result_valid", "output", ["result_valid"]),
        ("scan_en", "input", ["scan_en"]),
        ("scan_in", "input", ["scan_in[*]"]),
        ("scan_out", "output", ["scan_out[*]"]),
    ],
    "oncilla_tr": [
        ("eq_valid", "input", ["eq_valid"]),
        ("eq_data", "input", ["eq_data[*]"]),
        ("phase_code", "output", ["phase_code[*]"]),
        ("cfg_req_valid", "input", ["cfg_req_valid"]),
        ("cfg_req_data", "input", ["cfg_req_data[*]"]),
        ("cfg_rsp_ready", "input", ["cfg_rsp_ready"]),
        ("cfg_req_ready", "output", ["cfg_req_ready"]),
        ("cfg_rsp_valid", "output", ["cfg_rsp_valid"]),
        ("cfg_rsp_data", "output", ["cfg_rsp_data[*]"]),
        ("rst_n", "input", ["rst_n"]),
        ("cfg_rst_n", "input", ["cfg_rst_n"]),
        ("scan_en", "input", ["scan_en"]),
        ("test_mode", "input", ["test_mode"]),
        ("scan_in_clk", "input", [f"scan_in[{chain}]" for chain in COMPUTE_CHAINS]),
        ("scan_in_cfg_clk", "input", [f"scan_in[{chain}]" for chain in FABRIC_CHAINS]),
        ("scan_out_clk", "output", [f"scan_out[{chain}]" for chain in COMPUTE_CHAINS]),
        ("scan_out_cfg_clk", "output", [f"scan_out[{chain}]" for chain in FABRIC_CHAINS]),
    ],
}

# Groups left out of the comparison, with the reason.
NOT_COMPARED = {
    ("oncilla_tr", "func", "rst_n"): "set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",
    ("oncilla_tr", "func", "cfg_rst_n"): "set_max_delay -ignore_clock_latency, which a model folding clock latency into its arcs cannot reproduce",
}


# Groups that the model leaves out by design. The netlist times them, and the model
# must have no paths there.
LEFT_OUT = "the functional model carries no scan arcs; the scan path is timed in shift"
MODEL_LEAVES_OUT = {
    (level, "func", name): LEFT_OUT
    for level, names in (("tr_tile", ("scan_in", "scan_out")),
                         ("oncilla_tr", ("scan_in_clk", "scan_in_cfg_clk", "scan_out_clk", "scan_out_cfg_clk")))
    for name in names
}


def tcl_groups(level):
    lines = ["set port_groups {"]
    for name, direction, ports in GROUPS[level]:
        lines.append(f"  {name} {direction} {{{' '.join(ports)}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


# SHELL NETLIST
# The cell's own pins and buses, read from the model. Supply pins stay out, as in the
# netlist without supplies.
def liberty_ports(path, cell_name):
    text = Path(path).read_text()
    widths = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        widths[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell_name), text)
    if not start:
        raise SystemExit(f"{path}: no cell {cell_name}")
    ports = []
    depth = 1
    position = start.end()
    group = None
    for token in re.finditer(r'\{|\}|(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*(?=\{)|(\w+)\s*:\s*([^;]+);', text[position:]):
        if token.group(0) == "{":
            depth += 1
        elif token.group(0) == "}":
            depth -= 1
            if depth == 1:
                group = None
            if depth == 0:
                break
        elif token.group(1) and depth == 1:
            group = {"kind": token.group(1), "name": token.group(2)}
            if group["kind"] in ("pin", "bus"):
                ports.append(group)
        elif token.group(3) and depth == 2 and group is not None:
            group[token.group(3)] = token.group(4).strip()
    for port in ports:
        if port.get("direction") not in ("input", "output", "inout"):
            raise SystemExit(f"{path}: {port['kind']} {port['name']} has no direction")
        if port["kind"] == "bus":
            port["range"] = widths[port["bus_type"]]
    return ports


def write_shell(liberty, level, path):
    ports = liberty_ports(liberty, level)
    declarations = []
    connections = []
    for port in ports:
        width = "[%d:%d] " % port["range"] if port["kind"] == "bus" else ""
        declarations.append(f"  {port['direction']} {width}{port['name']};")
        connections.append(f"    .{port['name']}({port['name']})")
    names = ", ".join(port["name"] for port in ports)
    text = [f"module {level}_shell ({names});"]
    text += declarations
    text += ["", f"  {level} block (", ",\n".join(connections), "  );", "endmodule", ""]
    Path(path).write_text("\n".join(text))


# SESSION RESULTS
RECORD = {
    "reference": re.compile(r"^reference (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$"),
    "clock": re.compile(r"^clock (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$"),
    "group": re.compile(r"^group (\S+) (input|output) (\d+)$"),
    "slack": re.compile(r"^slack (\S+) (setup|hold) (none|-?[0-9.]+(?:e[-+]?\d+)?)(?: (\S+) (\S+))?$"),
    "end": re.compile(r"^end$"),
}


def read_session(path):
    """Returns the session's records, or a reason why it cannot be used."""
    if not path.exists():
        return None, f"{path} is missing"
    found = {"reference": {}, "clock": {}, "group": {}, "slack": {}, "end": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in RECORD.items():
            match = pattern.match(line)
            if match:
                break
        else:
            return None, f"{path}:{number}: unparsed line: {line}"
        if kind in ("reference", "clock"):
            found[kind][match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
        elif kind == "group":
            found["group"][match.group(1)] = (match.group(2), int(match.group(3)))
        elif kind == "slack":
            value = None if match.group(3) == "none" else float(match.group(3))
            found["slack"][(match.group(1), match.group(2))] = (value, match.group(4), match.group(5))
        else:
            found["end"] = True
    if not found["end"]:
        return None, f"{path} ends before its last record"
    return found, None


def number(value):
    return "" if value is None else f"{value:.3f}"


def table(level, folder):
    folder = Path(folder)
    rows = []
    errors = []
    references = []
    for mode in MODES:
        for corner in CORNERS:
            session = folder / f"{mode}_{corner}"
            netlist, problem = read_session(session / "netlist.txt")
            if problem:
                errors.append(problem)
            model, problem = read_session(session / "shell.txt")
            if problem:
                errors.append(problem)
            if netlist:
                for clock, (pin, early, late) in sorted(netlist["reference"].items()):
                    references.append((mode, corner, clock, pin, early, late))
            for name, direction, _ in GROUPS[level]:
                for check in CHECKS:
                    row = {"level": level, "mode": mode, "corner": corner, "group": name, "check": check,
                           "netlist": None, "model": None, "difference": None, "verdict": "", "note": "",
                           "paths": ""}
                    rows.append(row)
                    if not netlist or not model:
                        row["verdict"] = "FAIL"
                        row["note"] = "session did not finish"
                        continue
                    sides = []
                    for side, result in (("netlist", netlist), ("model", model)):
                        if name not in result["group"] or (name, check) not in result["slack"]:
                            sides.append(f"no {side} record")
                            continue
                        if result["group"][name][0] != direction:
                            sides.append(f"{side} direction {result['group'][name][0]}")
                        row[side] = result["slack"][(name, check)][0]
                    if not sides and netlist["group"][name][1] != model["group"][name][1]:
                        sides.append(f"{netlist['group'][name][1]} ports in the netlist, {model['group'][name][1]} in the shell")
                    if sides:
                        row["verdict"] = "FAIL"
                        row["note"] = ", ".join(sides)
                        continue
                    left_out = MODEL_LEAVES_OUT.get((level, mode, name))
                    if left_out and row["model"] is not None:
                        row["verdict"] = "FAIL"
                        row["note"] = "the model has paths here, and should leave them out"
                        continue
                    reason = NOT_COMPARED.get((level, mode, name)) or left_out
                    if row["netlist"] is not None and row["model"] is not None and not reason:
                        row["difference"] = row["model"] - row["netlist"]
                    if reason:
                        row["verdict"] = "NOT COMPARED"
                        row["note"] = reason
                    elif row["netlist"] is None and row["model"] is None:
                        row["verdict"] = "NO PATHS"
                    elif row["netlist"] is None or row["model"] is None:
                        row["verdict"] = "FAIL"
                        row["note"] = "paths on one side only"
                    elif abs(row["difference"]) > TOLERANCE_PS:
                        row["verdict"] = "FAIL"
                    else:
                        row["verdict"] = "PASS"
                    paths = []
                    for side, result in (("netlist", netlist), ("model", model)):
                        _, start, end = result["slack"][(name, check)]
                        if start:
                            paths.append(f"{side} {start} -> {end}")
                    row["paths"] = "; ".join(paths)

    columns = ["level", "mode", "corner", "group", "check", "netlist slack (ps)", "model slack (ps)",
               "difference (ps)", "verdict"]
    with open(folder / "timing_models.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns + ["note", "worst paths"])
        for row in rows:
            writer.writerow([row["level"], row["mode"], row["corner"], row["group"], row["check"],
                             number(row["netlist"]), number(row["model"]), number(row["difference"]),
                             row["verdict"], row["note"], row["paths"]])

    cells = [columns] + [[row["level"], row["mode"], row["corner"], row["group"], row["check"],
                          number(row["netlist"]), number(row["model"]), number(row["difference"]),
                          row["verdict"]] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(columns))]
    lines = [f"Timing models of {level} against its netlist, tolerance {TOLERANCE_PS:g} ps", ""]
    for line in cells:
        lines.append("  ".join(cell.rjust(width) if 5 <= index <= 7 else cell.ljust(width)
                               for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    notes = [row for row in rows if row["note"] and row["note"] != "session did not finish"]
    if notes:
        lines += ["", "Notes"]
        lines += [f"  {row['mode']} {row['corner']} {row['group']} {row['check']}: {row['note']}" for row in notes]
    lines += ["", "Reference registers (clock arrival, ps)"]
    lines += [f"  {mode} {corner} {clock}: {pin} early {early:.3f} late {late:.3f}"
              for mode, corner, clock, pin, early, late in references]
    if errors:
        lines += ["", "Errors"] + [f"  {error}" for error in errors]
    failed = sum(row["verdict"] == "FAIL" for row in rows)
    if failed or errors:
        lines.append(f"FAIL timing_models {level}: {failed} groups")
    else:
        lines.append(f"PASS timing_models {level}")
    text = "\n".join(lines) + "\n"
    (folder / "timing_models.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failed or errors else 0


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "groups":
        sys.stdout.write(tcl_groups(arguments[1]))
        return 0
    if len(arguments) == 4 and arguments[0] == "shell":
        write_shell(arguments[1], arguments[2], arguments[3])
        return 0
    if len(arguments) == 3 and arguments[0] == "table":
        return table(arguments[1], arguments[2])
    sys.stderr.write("usage: timing_models.py groups LEVEL | shell LIBERTY LEVEL VERILOG | table LEVEL FOLDER\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
