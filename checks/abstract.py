#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

EPSILON = 1e-6  # um2 of a covered layer that may stay uncovered
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LIST_LIMIT = 10

TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK"}
NAMED_BLOCKS = {"SITE", "VIA", "VIARULE", "NONDEFAULTRULE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                    "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}


class ParseFailure(Exception):
    pass


# LEF TOKENS
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


class Tokens:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        if not text.strip():
            raise ParseFailure(f"{path} is empty")
        self.path = path
        self.items = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            line += text.count("\n", position, match.start())
            position = match.start()
            if not match.group().startswith("#"):
                self.items.append((match.group(), line))
        self.index = 0

    def done(self):
        return self.index >= len(self.items)

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1]

    def fail(self, message):
        raise ParseFailure(f"{self.path} line {self.line()}: {message}")

    def next(self):
        if self.done():
            self.fail("file ends inside a statement or section")
        word = self.items[self.index][0]
        self.index += 1
        return word

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while True:
            if self.next() == "END" and not self.done() and self.items[self.index][0] == name:
                self.index += 1
                return


def number(tokens, text):
    try:
        return float(text)
    except ValueError:
        tokens.fail(f"'{text}' is not a number")


# TECHNOLOGY
class Layer:
    def __init__(self, name):
        self.name = name
        self.type = None
        self.spacings = []

    @property
    def spacing(self):
        return min(self.spacings)


def read_tech(path):
    tokens = Tokens(path)
    layers = {}
    while not tokens.done():
        word = tokens.next()
        if word == "LAYER":
            layer = Layer(tokens.next())
            while (word := tokens.next()) != "END":
                words = [word] + tokens.statement()
                if word == "TYPE":
                    layer.type = words[1]
                elif word == "SPACING":
                    layer.spacings.append(number(tokens, words[1]))
                elif word == "SPACINGTABLE" and "WIDTH" in words:
                    # first row: the narrowest wires
                    first = words.index("WIDTH")
                    end = words.index("WIDTH", first + 1) if "WIDTH" in words[first + 1:] else len(words)
                    layer.spacings.append(min(number(tokens, value) for value in words[first + 2:end]))
            if tokens.next() != layer.name:
                tokens.fail(f"layer {layer.name} is not closed by its own END")
            if layer.type == "ROUTING" and not layer.spacings:
                tokens.fail(f"routing layer {layer.name} has no spacing rule")
            layers[layer.name] = layer
        elif word in NAMED_BLOCKS or word == "MACRO":
            tokens.skip_block(tokens.next())
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(word)
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside any section")
            break
        else:
            tokens.statement()
    routing = [layer for layer in layers.values() if layer.type == "ROUTING"]
    if not routing:
        raise ParseFailure(f"{path} defines no routing layer")
    return layers, routing


# ABSTRACT
class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.direction = None
        self.shapes = []  # (layer name, polygon in database units)


class Abstract:
    def __init__(self):
        self.dbu = None
        self.macros = []
        self.size = None
        self.origin = (0.0, 0.0)
        self.macro_class = None
        self.pins = {}
        self.duplicates = []
        self.obstructions = []
        self.has_obstructions = False
        self.closed = False


def read_geometry(tokens, abstract, layers, shapes):
    layer = None
    while (word := tokens.next()) != "END":
        words = [word] + tokens.statement()
        if word == "LAYER":
            layer = words[1]
            if layer not in layers:
                tokens.fail(f"layer {layer} is not in the technology")
        elif word in ("CLASS", "WIDTH"):
            continue
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{word} before any LAYER")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            values = [round(number(tokens, value) * abstract.dbu) for value in values]
            if word == "RECT":
                if len(values) != 4:
                    tokens.fail("RECT needs four coordinates")
                box = kdb.Box(min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3]))
                shapes.append((layer, kdb.Polygon(box)))
            else:
                if len(values) < 6 or len(values) % 2:
                    tokens.fail("POLYGON needs at least three points")
                points = [kdb.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                shapes.append((layer, kdb.Polygon(points)))
        else:
            tokens.fail(f"{word} is not handled in a PORT or OBS section")


def read_pin(tokens, abstract, layers):
    pin = Pin(tokens.next())
    while (word := tokens.next()) != "END":
        if word == "PORT":
            read_geometry(tokens, abstract, layers, pin.shapes)
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            words = [word] + tokens.statement()
            if word == "USE":
                pin.use = words[1]
            elif word == "DIRECTION":
                pin.direction = " ".join(words[1:])
        else:
            tokens.fail(f"{word} is not handled in PIN {pin.name}")
    if tokens.next() != pin.name:
        tokens.fail(f"PIN {pin.name} is not closed by its own END")
    return pin


def read_macro(tokens, abstract, layers, level):
    name = tokens.next()
    abstract.macros.append(name)
    if name != level:
        tokens.skip_block(name)
        return
    while (word := tokens.next()) != "END":
        if word == "PIN":
            pin = read_pin(tokens, abstract, layers)
            if pin.name in abstract.pins:
                abstract.duplicates.append(pin.name)
            abstract.pins[pin.name] = pin
        elif word == "OBS":
            abstract.has_obstructions = True
            read_geometry(tokens, abstract, layers, abstract.obstructions)
        elif word == "DENSITY":
            tokens.skip_block("DENSITY")
        elif word in MACRO_STATEMENTS:
            words = [word] + tokens.statement()
            if word == "SIZE" and len(words) == 4 and words[2] == "BY":
                abstract.size = (number(tokens, words[1]), number(tokens, words[3]))
            elif word == "ORIGIN":
                abstract.origin = (number(tokens, words[1]), number(tokens, words[2]))
            elif word == "CLASS":
                abstract.macro_class = " ".join(words[1:])
        else:
            tokens.fail(f"{word} is not handled in MACRO {name}")
    if tokens.next() != name:
        tokens.fail(f"MACRO {name} is not closed by its own END")


def read_abstract(path, layers, level):
    tokens = Tokens(path)
    abstract = Abstract()
    while not tokens.done():
        word = tokens.next()
        if word in TOP_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            while (word := tokens.next()) != "END":
                words = [word] + tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    abstract.dbu = int(number(tokens, words[2]))
            if tokens.next() != "UNITS":
                tokens.fail("UNITS is not closed by END UNITS")
        elif word == "PROPERTYDEFINITIONS":
            tokens.skip_block(word)
        elif word in NAMED_BLOCKS:
            tokens.skip_block(tokens.next())
        elif word == "MACRO":
            if abstract.dbu is None:
                tokens.fail("MACRO before UNITS DATABASE MICRONS")
            read_macro(tokens, abstract, layers, level)
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside any section")
            abstract.closed = True
            if not tokens.done():
                tokens.fail("text after END LIBRARY")
        else:
            tokens.fail(f"{word} is not handled at the top of the file")

    if not abstract.closed:
        raise ParseFailure(f"{path} has no END LIBRARY, so it may be cut short")
    if level not in abstract.macros:
        raise ParseFailure(f"{path} has no MACRO {level}")
    if len(abstract.macros) > 1:
        raise ParseFailure(f"{path} holds other macros too: {' '.join(abstract.macros)}")
    if abstract.size is None:
        raise ParseFailure(f"MACRO {level} has no SIZE")
    if not abstract.pins:
        raise ParseFailure(f"MACRO {level} has no PIN")
    if not abstract.has_obstructions:
        raise ParseFailure(f"MACRO {level} has no OBS section")
    return abstract


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)")
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")


def netlist_ports(path, level):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+\\?" + re.escape(level) + r"\b(.*?)\bendmodule\b", text, re.S)
    if module is None:
        raise ParseFailure(f"{path} has no module {level}")
    ports = []
    for _, declaration in DECLARATION.findall(module.group(1)):
        bounds = RANGE.search(declaration)
        names = RANGE.sub(" ", declaration)
        names = re.sub(r"\b(wire|reg|logic|signed|unsigned)\b", " ", names)
        for name in re.findall(IDENTIFIER, names):
            name = name.lstrip("\\")
            if bounds:
                msb, lsb = int(bounds.group(1)), int(bounds.group(2))
                ports.extend(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
            else:
                ports.append(name)
    if not ports:
        raise ParseFailure(f"module {level} in {path} declares no port")
    return ports


# GEOMETRY
def microns(value, dbu):
    return f"{value / dbu:g}"


def describe_box(box, dbu):
    return (f"({microns(box.left, dbu)}, {microns(box.bottom, dbu)}) to "
            f"({microns(box.right, dbu)}, {microns(box.top, dbu)})")


def overlapped(obstruction, boxes):
    """Boxes that share area with the obstruction."""
    probe = kdb.Region()
    probe.merged_semantics = False
    for box in boxes:
        probe.insert(box)
    return {polygon.bbox() for polygon in probe.overlapping(obstruction).each()}


def corridor(box, outline, side, spacing):
    if side == "south":
        return kdb.Box(box.left - spacing, outline.bottom, box.right + spacing, box.top + spacing)
    if side == "north":
        return kdb.Box(box.left - spacing, box.bottom - spacing, box.right + spacing, outline.top)
    if side == "west":
        return kdb.Box(outline.left, box.bottom - spacing, box.right + spacing, box.top + spacing)
    return kdb.Box(box.left - spacing, box.bottom - spacing, outline.right, box.top + spacing)


def touched_sides(box, outline):
    sides = []
    if box.bottom == outline.bottom:
        sides.append("south")
    if box.top == outline.top:
        sides.append("north")
    if box.left == outline.left:
        sides.append("west")
    if box.right == outline.right:
        sides.append("east")
    return sides


# CHECK
def check(args):
    layers, routing = read_tech(args.tech_lef)
    abstract = read_abstract(args.lef, layers, args.level)
    ports = netlist_ports(args.netlist, args.level)
    dbu = abstract.dbu
    failures = []

    width, height = (round(value * dbu) for value in abstract.size)
    origin_x, origin_y = (round(value * dbu) for value in abstract.origin)
    outline = kdb.Box(-origin_x, -origin_y, width - origin_x, height - origin_y)
    print(f"abstract {args.level}: {args.lef}")
    print(f"outline {microns(outline.width(), dbu)} x {microns(outline.height(), dbu)} um, "
          f"CLASS {abstract.macro_class}")

    # PORTS
    supply_pins = [pin for pin in abstract.pins.values() if pin.use in ("POWER", "GROUND")]
    signal_pins = [pin for pin in abstract.pins.values() if pin.use not in ("POWER", "GROUND")]
    port_set = set(ports)
    missing = [port for port in ports if port not in abstract.pins]
    extra = [pin.name for pin in signal_pins if pin.name not in port_set]
    print(f"pins: {len(abstract.pins)} in the abstract ({len(signal_pins)} signal, {len(supply_pins)} supply), "
          f"{len(ports)} port bits in module {args.level}")
    if len(port_set) != len(ports):
        failures.append((1, f"module {args.level} declares {len(ports) - len(port_set)} port bits twice"))
    if abstract.duplicates:
        failures.append((1, f"{len(abstract.duplicates)} pins appear more than once: "
                            f"{' '.join(abstract.duplicates[:LIST_LIMIT])}"))
    if missing:
        failures.append((1, f"{len(missing)} netlist ports have no PIN: {' '.join(missing[:LIST_LIMIT])}"))
    if extra:
        failures.append((1, f"{len(extra)} signal pins are not netlist ports: {' '.join(extra[:LIST_LIMIT])}"))
    for name, use in SUPPLIES.items():
        if name not in abstract.pins:
            failures.append((1, f"supply pin {name} is missing"))
        elif abstract.pins[name].use != use:
            failures.append((1, f"supply pin {name} has USE {abstract.pins[name].use}, not {use}"))
    shapeless = [pin.name for pin in abstract.pins.values() if not pin.shapes]
    if shapeless:
        failures.append((1, f"{len(shapeless)} pins have no shape: {' '.join(shapeless[:LIST_LIMIT])}"))

    # LAYERS
    routing_names = [layer.name for layer in routing]
    used = {layer for layer, _ in abstract.obstructions}
    used.update(layer for pin in abstract.pins.values() for layer, _ in pin.shapes)
    used_routing = [name for name in routing_names if name in used]
    if not used_routing:
        raise ParseFailure(f"{args.lef} has no shape on a routing layer")
    covered = routing_names[:routing_names.index(used_routing[-1]) + 1]
    spacing = {name: round(layers[name].spacing * dbu) for name in covered}
    others = sorted(used - set(covered))
    print(f"covered layers: {covered[0]} to {covered[-1]}"
          + (f"; obstructions on {' '.join(others)} are not judged" if others else ""))
    obstruction = {name: kdb.Region() for name in covered}
    for layer, polygon in abstract.obstructions:
        if layer in obstruction:
            obstruction[layer].insert(polygon)
    openings = {name: kdb.Region() for name in covered}
    opening_count = {name: 0 for name in covered}

    # SIGNAL PINS
    # A pin on the outline is reached along a corridor of its own width plus spacing
    # from that edge to just past its inner end. A pin inside the outline is reached
    # from above: it must lie open with its spacing on its own layer and on every
    # covered layer over it.
    edge_probes = {name: [] for name in covered}
    above_probes = []
    for pin in signal_pins:
        for layer, polygon in pin.shapes:
            if layer not in covered:
                failures.append((2, f"pin {pin.name} lies on {layer}, which is not a routing layer"))
                continue
            box = polygon.bbox()
            sides = touched_sides(box, outline)
            for side in sides:
                probe = corridor(box, outline, side, spacing[layer])
                edge_probes[layer].append((pin, side, probe))
                openings[layer].insert(probe)
                opening_count[layer] += 1
            if not sides:
                stack = covered[covered.index(layer):]
                probes = [(name, box.enlarged(spacing[name], spacing[name])) for name in stack]
                above_probes.append((pin, layer, probes))
                for name, probe in probes:
                    openings[name].insert(probe)
                    opening_count[name] += 1

    reached = {}
    for layer, probes in edge_probes.items():
        blocked = overlapped(obstruction[layer], [probe for _, _, probe in probes])
        for pin, side, probe in probes:
            if probe not in blocked:
                reached.setdefault(pin.name, f"edge {side}")
    above_rule = []
    for pin, layer, probes in above_probes:
        blocked = [name for name, probe in probes if overlapped(obstruction[name], [probe])]
        if not blocked:
            how = "top covered layer" if layer == covered[-1] else f"open on {' '.join(covered[covered.index(layer) + 1:])}"
            reached.setdefault(pin.name, f"above ({layer}, {how})")
            above_rule.append((pin.name, reached[pin.name]))
    buried = [pin for pin in signal_pins if pin.shapes and pin.name not in reached]
    for pin in buried[:LIST_LIMIT]:
        layer, polygon = pin.shapes[0]
        print(f"  buried: {pin.name} on {layer} at {describe_box(polygon.bbox(), dbu)}")
    if buried:
        failures.append((2, f"{len(buried)} signal pins cannot be reached, first {buried[0].name} on "
                            f"{buried[0].shapes[0][0]} at {describe_box(buried[0].shapes[0][1].bbox(), dbu)}"))
    sides = {}
    for how in reached.values():
        if how.startswith("edge"):
            sides[how] = sides.get(how, 0) + 1
    ways = [f"{count} from the {how[5:]} edge" for how, count in sorted(sides.items())]
    ways.append(f"{len(above_rule)} from above")
    print(f"signal pins reached: {len(reached)} of {len(signal_pins)} ({', '.join(ways)})")
    for name, how in above_rule:
        print(f"  {name}: reached from {how}")

    # SUPPLY PINS
    # Only the supply layer, the highest that carries supply pin shapes, may keep
    # them, since the covering obstruction takes every layer below.
    supply_shapes = [(pin, layer, polygon) for pin in supply_pins for layer, polygon in pin.shapes]
    supply_levels = [routing_names.index(layer) for _, layer, _ in supply_shapes if layer in routing_names]
    if supply_levels:
        supply_layer = routing_names[max(supply_levels)]
        lower = sorted({f"{pin.name} {layer}" for pin, layer, _ in supply_shapes if layer != supply_layer})
        if lower:
            failures.append((2, f"supply pins keep shapes below {supply_layer}, under the covering "
                                f"obstruction: {', '.join(lower[:LIST_LIMIT])}"))
        top_shapes = [(pin, polygon.bbox()) for pin, layer, polygon in supply_shapes if layer == supply_layer]
        blocked = overlapped(obstruction[supply_layer], [box for _, box in top_shapes])
        buried_supply = [(pin, box) for pin, box in top_shapes if box in blocked]
        if buried_supply:
            pin, box = buried_supply[0]
            failures.append((2, f"{len(buried_supply)} supply shapes on {supply_layer} lie under obstruction, "
                                f"first {pin.name} at {describe_box(box, dbu)}"))
        for _, box in top_shapes:
            openings[supply_layer].insert(box.enlarged(spacing[supply_layer], spacing[supply_layer]))
            opening_count[supply_layer] += 1
        counts = ", ".join(f"{pin.name} {sum(1 for owner, _ in top_shapes if owner is pin)}"
                           for pin in supply_pins)
        print(f"supply pins on {supply_layer}: {counts} shapes, {len(buried_supply)} under obstruction")
    elif supply_pins:
        failures.append((2, "supply pins have no shape on a routing layer"))

    # COVER
    outline_region = kdb.Region(outline)
    outline_area = outline.area()
    print("layer  covered %   openings  open um2    excess um2")
    for name in covered:
        layer_cover = obstruction[name] & outline_region
        excess = (outline_region - layer_cover) - openings[name]
        excess_area = excess.area() / dbu ** 2
        open_area = (outline_area - layer_cover.area()) / dbu ** 2
        print(f"{name:6} {100 * layer_cover.area() / outline_area:9.4f}  {opening_count[name]:9d}  "
              f"{open_area:10.3f}  {excess_area:10.6f}")
        if excess_area > EPSILON:
            pieces = sorted(excess.each_merged(), key=lambda polygon: -polygon.area())
            print(f"  {name} uncovered outside the openings: {len(pieces)} pieces, largest at "
                  f"{describe_box(pieces[0].bbox(), dbu)}")
            failures.append((3, f"{name} leaves {excess_area:.6g} um2 uncovered outside the pin openings, "
                                f"largest piece at {describe_box(pieces[0].bbox(), dbu)}"))
    outside = kdb.Region()
    for region in obstruction.values():
        outside += region - outline_region
    if not outside.is_empty():
        print(f"note: {outside.area() / dbu ** 2:.3f} um2 of obstruction lies outside the outline")

    for rule, reason in failures:
        print(f"rule {rule}: {reason}")
    return [reason for _, reason in failures]


def main():
    parser = argparse.ArgumentParser(description="Check a covering LEF abstract against its netlist.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except (ParseFailure, OSError) as error:
        failures = [f"cannot read the inputs: {error}"]
    except Exception as error:
        failures = [f"check stopped: {type(error).__name__}: {error}"]
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"FAIL abstract {args.level}: {failures[0]}{more}")
        return 1
    print(f"PASS abstract {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
