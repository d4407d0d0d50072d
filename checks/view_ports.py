#!/usr/bin/env python3
import bisect
import csv
import os
import re
import sys

FAIL_LIMIT = 40
SUPPLY_USES = ("POWER", "GROUND")
PG_TYPES = {
    "primary_power": "POWER",
    "backup_power": "POWER",
    "internal_power": "POWER",
    "primary_ground": "GROUND",
    "backup_ground": "GROUND",
    "internal_ground": "GROUND",
}


class ParseError(Exception):
    def __init__(self, message, line=None):
        super().__init__(message if line is None else f"line {line}: {message}")


class Port:
    def __init__(self, direction, bits=None, declared=None):
        self.direction = direction
        self.bits = bits  # None for a scalar, else a frozenset of indices
        self.declared = declared  # (msb, lsb) where the view states an order

    def describe(self):
        if self.bits is None:
            return self.direction
        if self.declared is not None:
            return f"{self.direction} [{self.declared[0]}:{self.declared[1]}]"
        return f"{self.direction} bits {bit_ranges(self.bits)}"


class View:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.name = os.path.basename(path)
        self.signals = {}
        self.supplies = {}  # name -> POWER, GROUND or None where the view has no kind
        self.plain_supplies = {}  # Liberty supplies written as ordinary pins
        self.issues = []
        self.parsed = False
        self.bits_used = 0


def bit_ranges(bits):
    ordered = sorted(bits)
    runs = []
    start = previous = ordered[0]
    for bit in ordered[1:]:
        if bit != previous + 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ",".join(str(a) if a == b else f"{a}-{b}" for a, b in runs)


def declared_bits(msb, lsb):
    return frozenset(range(min(msb, lsb), max(msb, lsb) + 1))


def bit_count(ports):
    return sum(1 if port.bits is None else len(port.bits) for port in ports.values())


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\"(?:[^\"\\]|\\.)*\""
    r"|//[^\n]*|/\*[\s\S]*?\*/|\(\*[\s\S]*?\*\)|\S"
)
VERILOG_NET_TYPES = {"wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1", "signed", "unsigned"}
VERILOG_UNHANDLED = {"function", "task", "generate", "specify", "primitive", "interface", "package", "`"}
DIRECTIONS = ("input", "output", "inout")


def verilog_range(tokens, index, line):
    if index < len(tokens) and tokens[index] == "[":
        try:
            close = tokens.index("]", index)
        except ValueError:
            raise ParseError("unclosed range", line)
        inside = tokens[index + 1:close]
        if len(inside) != 3 or inside[1] != ":" or not inside[0].isdigit() or not inside[2].isdigit():
            raise ParseError(f"range [{' '.join(inside)}] is not two plain numbers", line)
        return (int(inside[0]), int(inside[2])), close + 1
    return None, index


def verilog_declaration(tokens, line, ports, directions):
    direction = tokens[0]
    index = 1
    while index < len(tokens) and tokens[index] in VERILOG_NET_TYPES:
        index += 1
    declared, index = verilog_range(tokens, index, line)
    names = tokens[index:]
    if not names or names[-1] == ",":
        raise ParseError(f"{direction} declaration without a name", line)
    for position, token in enumerate(names):
        if position % 2:
            if token != ",":
                raise ParseError(f"unexpected '{token}' in {direction} declaration", line)
            continue
        if token.startswith("\\") or not re.match(r"^[A-Za-z_][\w$]*$", token):
            raise ParseError(f"port name {token} is not a plain identifier", line)
        if token in directions:
            raise ParseError(f"port {token} is declared twice", line)
        directions[token] = (direction, declared)
        if ports is not None:
            ports.append(token)


def verilog_header(tokens, line):
    if not tokens:
        return [], {}
    if tokens[0] == "#":
        raise ParseError("module parameters are not handled", line)
    if tokens[0] != "(" or tokens[-1] != ")":
        raise ParseError("module header has no port list", line)
    inside = tokens[1:-1]
    if any(token in ("(", ")", "{", "}", ".") for token in inside):
        raise ParseError("port expressions in the module header are not handled", line)
    if not inside:
        return [], {}
    if inside[0] not in DIRECTIONS:
        names = [token for token in inside if token != ","]
        if len(names) * 2 - 1 != len(inside):
            raise ParseError("malformed port list", line)
        for name in names:
            if name.startswith("\\") or not re.match(r"^[A-Za-z_][\w$]*$", name):
                raise ParseError(f"port name {name} is not a plain identifier", line)
        return names, {}

    # ANSI header
    ports, directions = [], {}
    groups, current = [], []
    for token in inside + [","]:
        if token == ",":
            if current and current[0] in DIRECTIONS:
                groups.append(current)
            elif current and groups:
                groups[-1] += [","] + current
            else:
                raise ParseError("malformed ANSI port list", line)
            current = []
        else:
            current.append(token)
    for group in groups:
        verilog_declaration(group, line, ports, directions)
    return ports, directions


def parse_verilog(view, level):
    with open(view.path) as handle:
        text = handle.read()
    line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]

    def line_of(position):
        return bisect.bisect_right(line_starts, position)

    found = None
    in_module = None
    statement = []
    statement_start = 0
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group()
        if token[0] == "/" and token[:2] in ("//", "/*") or token.startswith("(*"):
            continue
        if token in VERILOG_UNHANDLED:
            raise ParseError(f"'{token}' is not handled", line_of(match.start()))
        if not statement:
            statement_start = match.start()
            if token == "endmodule":
                if in_module is None:
                    raise ParseError("endmodule outside a module", line_of(match.start()))
                in_module = None
                continue
            if in_module is None and token != "module":
                raise ParseError(f"'{token}' outside a module", line_of(match.start()))
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        line = line_of(statement_start)
        if statement[0] == "module":
            if in_module is not None:
                raise ParseError("module inside a module", line)
            if len(statement) < 2:
                raise ParseError("module without a name", line)
            in_module = statement[1]
            if in_module == level:
                if found is not None:
                    raise ParseError(f"module {level} is defined twice", line)
                order, directions = verilog_header(statement[2:], line)
                found = {"order": order, "directions": directions, "line": line}
        elif statement[0] in DIRECTIONS and in_module == level:
            verilog_declaration(statement, line, None, found["directions"])
        statement = []
    if statement or in_module is not None:
        raise ParseError("file ends inside a statement or module", line_of(len(text)))
    if found is None:
        raise ParseError(f"no module {level}")

    order, directions = found["order"], found["directions"]
    if not order:
        raise ParseError(f"module {level} has an empty port list", found["line"])
    for name in order:
        if name not in directions:
            view.issues.append(f"{view.name}: port {name} has no input/output/inout declaration")
            continue
        direction, declared = directions[name]
        if declared is None:
            view.signals[name] = Port(direction)
        else:
            view.signals[name] = Port(direction, declared_bits(*declared), declared)
    for name in directions:
        if name not in order:
            view.issues.append(f"{view.name}: {name} is declared {directions[name][0]} but is not in the port list")


# LEF

class LefTokens:
    def __init__(self, path):
        self.handle = open(path)
        self.pending = []
        self.line = 0

    def fill(self):
        while not self.pending:
            text = self.handle.readline()
            if not text:
                return False
            self.line += 1
            text = text.split("#", 1)[0]
            if '"' in text:
                self.pending = re.findall(r'"[^"]*"|;|[^\s;]+', text)
            else:
                self.pending = text.replace(";", " ; ").split()
            self.pending.reverse()
        return True

    def __next__(self):
        if not self.fill():
            raise ParseError("unexpected end of file", self.line)
        return self.pending.pop()

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(next(self))
        return words[:-1]

    def skip_to_end(self, name):
        previous = None
        while True:
            token = next(self)
            if previous == "END" and token == name:
                return
            previous = token


LEF_TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK"}
LEF_TOP_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
LEF_NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO"}
LEF_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                        "POWER", "PROPERTY", "FIXEDMASK"}
LEF_PIN_STATEMENTS = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "PROPERTY"}
LEF_PORT_STATEMENTS = {"CLASS", "LAYER", "WIDTH"}
LEF_SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}


def lef_pin(tokens, name):
    pin = {"direction": None, "use": None, "shapes": 0}
    while True:
        token = next(tokens)
        if token == "END":
            closing = next(tokens)
            if closing != name:
                raise ParseError(f"PIN {name} closed by END {closing}", tokens.line)
            return pin
        if token == "PORT":
            while True:
                first = next(tokens)
                if first == "END":
                    break
                tokens.statement(first)
                if first in LEF_SHAPES:
                    pin["shapes"] += 1
                elif first not in LEF_PORT_STATEMENTS:
                    raise ParseError(f"'{first}' in PORT of PIN {name} is not handled", tokens.line)
            continue
        words = tokens.statement(token)
        if token == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif token == "USE":
            pin["use"] = " ".join(words[1:])
        elif token not in LEF_PIN_STATEMENTS and not token.startswith("ANTENNA"):
            raise ParseError(f"'{token}' in PIN {name} is not handled", tokens.line)


def lef_macro(tokens, name):
    pins = {}
    while True:
        token = next(tokens)
        if token == "END":
            closing = next(tokens)
            if closing != name:
                raise ParseError(f"MACRO {name} closed by END {closing}", tokens.line)
            return pins
        if token == "PIN":
            pin_name = next(tokens)
            line = tokens.line
            pin = lef_pin(tokens, pin_name)
            if pin_name in pins:
                raise ParseError(f"PIN {pin_name} appears twice", line)
            pins[pin_name] = pin
        elif token in ("OBS", "DENSITY"):
            while True:
                first = next(tokens)
                if first == "END":
                    break
                tokens.statement(first)
        elif token in LEF_MACRO_STATEMENTS:
            tokens.statement(token)
        else:
            raise ParseError(f"'{token}' in MACRO {name} is not handled", tokens.line)


def parse_lef(view, level):
    tokens = LefTokens(view.path)
    pins = None
    try:
        while tokens.fill():
            token = next(tokens)
            if token in LEF_TOP_STATEMENTS:
                words = tokens.statement(token)
                if token == "BUSBITCHARS" and words[1] != '"[]"':
                    raise ParseError(f"BUSBITCHARS {words[1]} is not handled", tokens.line)
            elif token in LEF_TOP_BLOCKS:
                tokens.skip_to_end(token)
            elif token in LEF_NAMED_BLOCKS:
                name = next(tokens)
                if token == "MACRO" and name == level:
                    if pins is not None:
                        raise ParseError(f"MACRO {level} appears twice", tokens.line)
                    pins = lef_macro(tokens, name)
                else:
                    tokens.skip_to_end(name)
            elif token == "END":
                closing = next(tokens)
                if closing != "LIBRARY":
                    raise ParseError(f"END {closing} at the top level", tokens.line)
                break
            else:
                raise ParseError(f"'{token}' at the top level is not handled", tokens.line)
    finally:
        tokens.handle.close()
    if pins is None:
        raise ParseError(f"no MACRO {level}")
    if not pins:
        raise ParseError(f"MACRO {level} has no PIN")

    directions = {"INPUT": "input", "OUTPUT": "output", "OUTPUT TRISTATE": "output", "INOUT": "inout"}
    bit_directions = {}
    for name, pin in pins.items():
        if pin["direction"] is None or pin["use"] is None:
            view.issues.append(f"{view.name}: PIN {name} lacks DIRECTION or USE")
            continue
        if pin["shapes"] == 0:
            view.issues.append(f"{view.name}: PIN {name} has no PORT shape")
        if pin["use"] in SUPPLY_USES:
            if pin["direction"] != "INOUT":
                view.issues.append(f"{view.name}: supply PIN {name} has DIRECTION {pin['direction']}, not INOUT")
            view.supplies[name] = pin["use"]
            continue
        if pin["direction"] not in directions:
            view.issues.append(f"{view.name}: PIN {name} has DIRECTION {pin['direction']}")
            continue
        direction = directions[pin["direction"]]
        bit = re.match(r"^([^\[\]\\]+)\[(\d+)\]$", name)
        if bit:
            bit_directions.setdefault(bit.group(1), {})[int(bit.group(2))] = direction
        elif "[" in name or "]" in name or "\\" in name:
            view.issues.append(f"{view.name}: PIN name {name} is not a scalar or a bus bit")
        else:
            view.signals[name] = Port(direction)

    # buses from their bits
    for bus, members in bit_directions.items():
        if bus in view.signals:
            view.issues.append(f"{view.name}: {bus} is both a scalar PIN and a bus")
            continue
        directions = set(members.values())
        if len(directions) > 1:
            view.issues.append(f"{view.name}: bits of {bus} have mixed directions {sorted(directions)}")
        bits = frozenset(members)
        holes = declared_bits(max(bits), 0) - bits
        if holes:
            view.issues.append(f"{view.name}: bus {bus} has bits {bit_ranges(bits)}, holes at {bit_ranges(holes)}")
        view.signals[bus] = Port(sorted(directions)[0], bits)


# LIBERTY

LIBERTY_TOKEN = re.compile(
    r"(?P<skip>[ \t\r\f]+|\\\r?\n|/\*[\s\S]*?\*/|//[^\n]*)"
    r"|(?P<newline>\n)"
    r"|(?P<string>\"(?:[^\"\\]|\\[\s\S])*\")"
    r"|(?P<punct>[(){}:;,])"
    r"|(?P<word>[^\s(){}:;,\"\\]+)"
)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def liberty_tokens(text):
    tokens = []
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"unexpected character {text[position]!r}", line)
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind == "skip":
            line += value.count("\n")
        else:
            tokens.append((value, line, kind))
            line += value.count("\n")
        position = match.end()
    return tokens


def liberty_body(tokens, index, group):
    while True:
        if index >= len(tokens):
            raise ParseError(f"group {group.kind} is not closed", group.line)
        value, line, kind = tokens[index]
        if value == "}":
            return index + 1
        if kind not in ("word", "string"):
            raise ParseError(f"unexpected '{value}'", line)
        name = value
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            index += 2
            words = []
            while index < len(tokens) and tokens[index][0] not in (";", "}") and tokens[index][1] == line:
                words.append(tokens[index][0])
                index += 1
            if not words:
                raise ParseError(f"attribute {name} has no value", line)
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            group.attributes.setdefault(name, []).append(" ".join(words))
        elif following == "(":
            index += 2
            args = []
            while True:
                if index >= len(tokens):
                    raise ParseError(f"{name}( is not closed", line)
                value = tokens[index][0]
                index += 1
                if value == ")":
                    break
                if value != ",":
                    args.append(unquote(value))
            if index < len(tokens) and tokens[index][0] == "{":
                child = Group(name, args, line)
                index = liberty_body(tokens, index + 1, child)
                group.groups.append(child)
            else:
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.attributes.setdefault(name, []).append(args)
        else:
            raise ParseError(f"'{name}' is neither an attribute nor a group", line)


def liberty_types(group):
    types = {}
    for child in group.groups:
        if child.kind != "type":
            continue
        name = child.args[0] if child.args else None
        attributes = {key: unquote(values[-1]) for key, values in child.attributes.items()
                      if isinstance(values[-1], str)}
        try:
            start = int(attributes["bit_from"])
            end = int(attributes["bit_to"])
        except (KeyError, ValueError):
            raise ParseError(f"type {name} lacks numeric bit_from and bit_to", child.line)
        width = attributes.get("bit_width")
        if width is not None and int(width) != abs(start - end) + 1:
            raise ParseError(f"type {name} has bit_width {width} for bits {start} to {end}", child.line)
        downto = attributes.get("downto")
        if downto is not None and (downto == "true") != (start > end) and start != end:
            raise ParseError(f"type {name} has downto {downto} for bits {start} to {end}", child.line)
        types[name] = (start, end)
    return types


def liberty_attribute(group, name):
    values = group.attributes.get(name)
    if not values:
        return None
    if not isinstance(values[-1], str):
        raise ParseError(f"{name} is not a simple attribute", group.line)
    return unquote(values[-1])


def parse_liberty(view, level):
    with open(view.path) as handle:
        text = handle.read()
    tokens = liberty_tokens(text)
    root = Group("file", [], 1)
    tokens.append(("}", tokens[-1][1] if tokens else 1, "punct"))
    end = liberty_body(tokens, 0, root)
    if end != len(tokens):
        raise ParseError("unbalanced '}'", tokens[end - 1][1])
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes:
        raise ParseError("file does not hold exactly one library group")
    library = libraries[0]
    cells = [group for group in library.groups if group.kind == "cell" and group.args[:1] == [level]]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cell groups named {level}")
    cell = cells[0]
    types = liberty_types(library)
    types.update(liberty_types(cell))

    related = []
    for child in cell.groups:
        if child.kind == "pg_pin":
            pg_type = liberty_attribute(child, "pg_type")
            for name in child.args:
                if pg_type not in PG_TYPES:
                    view.issues.append(f"{view.name}: pg_pin {name} has pg_type {pg_type}")
                view.supplies[name] = PG_TYPES.get(pg_type)
        elif child.kind == "pin":
            direction = liberty_attribute(child, "direction")
            for name in child.args:
                if "[" in name or "]" in name:
                    raise ParseError(f"pin {name} is outside a bus group", child.line)
                if direction is None:
                    view.issues.append(f"{view.name}: pin {name} has no direction")
                elif direction != "internal":
                    view.signals[name] = Port(direction)
            related.append(child)
        elif child.kind == "bus":
            name = child.args[0] if child.args else None
            bus_type = liberty_attribute(child, "bus_type")
            if bus_type not in types:
                raise ParseError(f"bus {name} has bus_type {bus_type}, which no type group defines", child.line)
            start, end = types[bus_type]
            bits = declared_bits(start, end)
            direction = liberty_attribute(child, "direction")
            covered = set()
            for member in child.groups:
                if member.kind != "pin":
                    continue
                related.append(member)
                member_direction = liberty_attribute(member, "direction")
                for member_name in member.args:
                    found = re.match(r"^" + re.escape(name) + r"\[(\d+)(?::(\d+))?\]$", member_name) or \
                        re.match(r"^(\d+)(?::(\d+))?$", member_name)
                    if not found:
                        raise ParseError(f"pin {member_name} inside bus {name} is not one of its bits", member.line)
                    low, high = int(found.group(1)), int(found.group(2) or found.group(1))
                    member_bits = declared_bits(low, high)
                    if not member_bits <= bits:
                        view.issues.append(f"{view.name}: pin {member_name} lies outside bus {name} [{start}:{end}]")
                    covered |= member_bits
                    if direction is None:
                        direction = member_direction
                    elif member_direction is not None and member_direction != direction:
                        view.issues.append(f"{view.name}: pin {member_name} is {member_direction}, "
                                           f"bus {name} is {direction}")
            missing = bits - covered
            if missing:
                view.issues.append(f"{view.name}: bus {name} has no pin group for bits {bit_ranges(missing)}")
            if direction is None:
                view.issues.append(f"{view.name}: bus {name} has no direction")
            elif name in view.signals:
                view.issues.append(f"{view.name}: {name} is both a pin and a bus")
            else:
                view.signals[name] = Port(direction, bits, (start, end))
        elif child.kind == "bundle":
            raise ParseError("bundle groups are not handled", child.line)

    if not view.signals:
        raise ParseError(f"cell {level} has no pin or bus")
    for pin in related:
        for attribute in ("related_power_pin", "related_ground_pin"):
            supply = liberty_attribute(pin, attribute)
            if supply is not None and supply not in view.supplies:
                view.issues.append(f"{view.name}: pin {','.join(pin.args)} has {attribute} {supply}, "
                                   f"which is not a pg_pin")


# SDC

class TclWord:
    def __init__(self, text=None, command=None):
        self.text = text
        self.command = command  # nested command for a [..] word


TCL_BARE = re.compile(r"[^\s\[\]{}\"\\;$]+")
TCL_BRACE = re.compile(r"[{}]|\\[\s\S]")


def tcl_braced(source, position, line_of):
    depth = 0
    for match in TCL_BRACE.finditer(source, position):
        if match.group() == "{":
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth == 0:
                return source[position + 1:match.start()], match.end()
    raise ParseError("unbalanced '{'", line_of(position))


def tcl_script(source, position, closing, line_of):
    commands = []
    words = []
    start = position
    length = len(source)
    while True:
        if position >= length:
            if closing:
                raise ParseError(f"missing '{closing}'", line_of(start))
            break
        character = source[position]
        if character in " \t\r":
            position += 1
            continue
        if source.startswith("\\\n", position):
            position += 2
            continue
        if character in "\n;" or character == closing:
            if words:
                commands.append((line_of(start), words))
                words = []
            position += 1
            if character == closing:
                return commands, position
            continue
        if character == "#" and not words:
            newline = source.find("\n", position)
            position = length if newline < 0 else newline
            continue
        if not words:
            start = position
        word, position = tcl_word(source, position, closing, line_of)
        words.append(word)
    return commands, position


def tcl_word(source, position, closing, line_of):
    character = source[position]
    if character == "{":
        text, position = tcl_braced(source, position, line_of)
        if position < len(source) and source[position] not in " \t\r\n;" + (closing or ""):
            if not source.startswith("\\\n", position):
                raise ParseError("characters after a close brace", line_of(position))
        return TclWord(text=text), position
    if character == '"':
        end = position + 1
        while end < len(source) and source[end] != '"':
            if source[end] in "[$":
                raise ParseError("substitution inside quotes is not handled", line_of(end))
            end += 2 if source[end] == "\\" else 1
        if end >= len(source):
            raise ParseError("unbalanced quote", line_of(position))
        return TclWord(text=re.sub(r"\\(.)", r"\1", source[position + 1:end])), end + 1
    parts = []
    command = None
    while position < len(source):
        character = source[position]
        if character in " \t\r\n;" or character == closing or source.startswith("\\\n", position):
            break
        if character == "$":
            raise ParseError("variables are not handled", line_of(position))
        if character == "[":
            if command is not None or parts:
                raise ParseError("a command inside a longer word is not handled", line_of(position))
            nested, position = tcl_script(source, position + 1, "]", line_of)
            if len(nested) != 1:
                raise ParseError("a bracket must hold exactly one command", line_of(position))
            command = nested[0]
            continue
        if command is not None:
            raise ParseError("a command inside a longer word is not handled", line_of(position))
        if character == "\\":
            parts.append(source[position + 1:position + 2])
            position += 2
            continue
        match = TCL_BARE.match(source, position)
        if match:
            parts.append(match.group())
            position = match.end()
        else:
            parts.append(character)
            position += 1
    if command is not None:
        return TclWord(command=command), position
    return TclWord(text="".join(parts)), position


def tcl_list(text, line):
    elements = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return elements
        if text[position] == "{":
            element, position = tcl_braced(text, position, lambda _: line)
            elements.append(element)
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            elements.append(text[position:end].replace("\\", ""))
            position = end


SDC_COMMANDS = {
    "current_design", "set_units", "set", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_case_analysis", "set_load", "set_driving_cell",
    "set_drive", "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_min_capacitance", "set_fanout_load", "set_port_fanout_number", "set_timing_derate",
    "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "set_max_area", "group_path",
    "set_ideal_network", "set_ideal_latency", "set_ideal_transition", "set_logic_zero", "set_logic_one",
    "set_logic_dc", "set_data_check", "set_min_pulse_width", "set_max_time_borrow", "set_clock_gating_check",
    "set_resistance", "set_voltage", "set_level_shifter_strategy", "set_level_shifter_threshold",
    "set_max_dynamic_power", "set_max_leakage_power",
}
SDC_OBJECT_COMMANDS = {"get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
                       "get_libs", "all_clocks", "all_registers"}
SDC_DELAY_VALUE_OPTIONS = {"-clock", "-reference_pin"}


class SdcReader:
    def __init__(self, view, ports):
        self.view = view
        self.ports = ports
        self.bit_names = {}
        for name, port in ports.items():
            if port.bits is None:
                self.bit_names[name] = {(name, None)}
            else:
                self.bit_names[name] = {(name, bit) for bit in port.bits}
                for bit in port.bits:
                    self.bit_names[f"{name}[{bit}]"] = {(name, bit)}
        self.used = set()
        self.unmatched = []
        self.clock_bits = set()

    def match(self, pattern, line):
        if pattern in self.bit_names:
            return self.bit_names[pattern]
        found = re.match(r"^([^\[\]*?]+)\[(\d+):(\d+)\]$", pattern)
        if found and found.group(1) in self.ports and self.ports[found.group(1)].bits is not None:
            wanted = declared_bits(int(found.group(2)), int(found.group(3)))
            port = self.ports[found.group(1)]
            if wanted <= port.bits:
                return {(found.group(1), bit) for bit in wanted}
        if "*" in pattern or "?" in pattern:
            expression = re.compile("^" + ".*".join(
                ".".join(re.escape(piece) for piece in chunk.split("?")) for chunk in pattern.split("*")) + "$")
            matched = set()
            for name, bits in self.bit_names.items():
                if expression.match(name):
                    matched |= bits
            if matched:
                return matched
        self.unmatched.append((line, pattern))
        return set()

    def evaluate(self, word):
        if word.command is None:
            return set()
        line, words = word.command
        name = words[0].text
        if name == "get_ports":
            bits = set()
            for argument in words[1:]:
                if argument.command is not None:
                    raise ParseError("a command inside get_ports is not handled", line)
                if argument.text == "-quiet":
                    continue
                if argument.text.startswith("-"):
                    raise ParseError(f"get_ports {argument.text} is not handled", line)
                for pattern in tcl_list(argument.text, line):
                    bits |= self.match(pattern, line)
            self.used |= bits
            return bits
        if name in ("all_inputs", "all_outputs"):
            wanted = ("input", "inout") if name == "all_inputs" else ("output", "inout")
            options = {argument.text for argument in words[1:]}
            if options - {"-no_clocks"} or (options and name == "all_outputs"):
                raise ParseError(f"{name} options {sorted(options)} are not handled", line)
            bits = set()
            for port_name, port in self.ports.items():
                if port.direction in wanted:
                    bits |= self.bit_names[port_name]
            if options:
                bits -= self.clock_bits
            return bits
        if name == "list":
            bits = set()
            for argument in words[1:]:
                bits |= self.evaluate(argument)
            return bits
        if name in SDC_OBJECT_COMMANDS:
            for argument in words[1:]:
                self.evaluate(argument)
            return set()
        raise ParseError(f"command [{name}] is not handled", line)

    def read(self, level):
        with open(self.view.path) as handle:
            source = handle.read()
        line_starts = [0] + [match.end() for match in re.finditer(r"\n", source)]

        def line_of(position):
            return bisect.bisect_right(line_starts, position)

        commands, _ = tcl_script(source, 0, None, line_of)
        if not commands:
            raise ParseError("no commands")
        self.case_bits = set()
        self.input_delay = {"min": set(), "max": set()}
        self.output_delay = {"min": set(), "max": set()}
        for line, words in commands:
            name = words[0].text
            if name is None or name not in SDC_COMMANDS:
                raise ParseError(f"command {name or '[..]'} is not handled", line)
            if name == "current_design":
                if len(words) != 2 or words[1].text != level:
                    self.view.issues.append(f"{self.view.name} line {line}: current_design is not {level}")
                continue
            if name == "set" and (len(words) != 3 or words[1].text != "sdc_version"):
                raise ParseError("set is handled only for sdc_version", line)
            targets = set()
            flags = set()
            skip_value = False
            for word in words[1:]:
                if skip_value:
                    self.evaluate(word)
                    skip_value = False
                    continue
                if word.text is not None and word.text.startswith("-") and not re.match(r"^-[\d.]", word.text):
                    flags.add(word.text)
                    skip_value = name in ("set_input_delay", "set_output_delay") and \
                        word.text in SDC_DELAY_VALUE_OPTIONS
                    continue
                targets |= self.evaluate(word)
            if name == "create_clock":
                self.clock_bits |= targets
            elif name == "set_case_analysis":
                self.case_bits |= targets
            elif name in ("set_input_delay", "set_output_delay"):
                delays = self.input_delay if name == "set_input_delay" else self.output_delay
                wanted = ("input", "inout") if name == "set_input_delay" else ("output", "inout")
                for port_name, bit in targets:
                    if self.ports[port_name].direction not in wanted:
                        self.view.issues.append(f"{self.view.name} line {line}: {name} on "
                                                f"{self.ports[port_name].direction} {port_name}")
                        break
                for bound in ("min", "max"):
                    if f"-{bound}" in flags or not flags & {"-min", "-max"}:
                        delays[bound] |= targets

    def coverage(self):
        for line, pattern in self.unmatched[:5]:
            self.view.issues.append(f"{self.view.name} line {line}: get_ports {{{pattern}}} matches no netlist port")
        if len(self.unmatched) > 5:
            self.view.issues.append(f"{self.view.name}: {len(self.unmatched) - 5} more get_ports patterns "
                                    f"match no netlist port")
        for name, port in self.ports.items():
            bits = self.bit_names[name]
            if port.direction in ("input", "inout"):
                self.uncovered(name, bits - self.clock_bits - self.case_bits - self.input_delay["min"]
                               - self.input_delay["max"], "has no input delay, clock or case analysis")
                for bound, other in (("min", "max"), ("max", "min")):
                    self.uncovered(name, (self.input_delay[bound] - self.input_delay[other]) & bits,
                                   f"has a -{bound} input delay without -{other}")
            if port.direction in ("output", "inout"):
                self.uncovered(name, bits - self.output_delay["min"] - self.output_delay["max"],
                               "has no output delay")
                for bound, other in (("min", "max"), ("max", "min")):
                    self.uncovered(name, (self.output_delay[bound] - self.output_delay[other]) & bits,
                                   f"has a -{bound} output delay without -{other}")

    def uncovered(self, name, bits, reason):
        if not bits:
            return
        port = self.ports[name]
        if port.bits is None:
            self.view.issues.append(f"{self.view.name}: {port.direction} {name} {reason}")
        else:
            indices = {bit for _, bit in bits}
            self.view.issues.append(f"{self.view.name}: {port.direction} {name} bits {bit_ranges(indices)} {reason}")


# COMPARISON

def compare_signals(reference, view):
    issues = []
    for name, port in reference.signals.items():
        other = view.signals.get(name)
        if other is None:
            issues.append(f"{view.name}: port {name} is missing ({reference.name} has {port.describe()})")
            continue
        if other.direction != port.direction:
            issues.append(f"{view.name}: {name} is {other.direction}, {reference.name} has {port.direction}")
        if other.bits != port.bits:
            issues.append(f"{view.name}: {name} is {other.describe()}, {reference.name} has {port.describe()}")
        elif other.declared and port.declared and other.declared != port.declared:
            issues.append(f"{view.name}: {name} is {other.describe()}, {reference.name} has {port.describe()}")
    for name, port in view.signals.items():
        if name not in reference.signals:
            issues.append(f"{view.name}: port {name} ({port.describe()}) is not in {reference.name}")
    return issues


def read_manifest(folder, level, failures):
    path = os.path.join(folder, "manifest.csv")
    if not os.path.isfile(path):
        failures.append("manifest.csv is missing")
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "file" not in rows[0] or "view" not in rows[0]:
        failures.append("manifest.csv has no file and view columns")
        return []
    for number, row in enumerate(rows, 2):
        if not row["file"] or not row["view"]:
            failures.append(f"manifest.csv line {number} has no file or view")
            continue
        if row.get("level", level) != level:
            failures.append(f"manifest.csv lists {row['file']} for level {row['level']}")
        if not os.path.isfile(os.path.join(folder, row["file"])):
            failures.append(f"manifest.csv lists {row['file']}, which is missing")
    return rows


def main():
    if len(sys.argv) != 3:
        print("usage: checks/view_ports.py <handoff folder> <level>", file=sys.stderr)
        return 2
    folder, level = sys.argv[1], sys.argv[2]
    failures = []

    # MANIFEST
    rows = read_manifest(folder, level, failures)
    rows = [row for row in rows if row["file"] and row["view"]]
    listed = {row["file"] for row in rows}
    liberty_files = [row["file"] for row in rows if row["view"] == "Liberty"]
    if rows and not liberty_files:
        failures.append("manifest.csv lists no Liberty file")

    # READ EVERY VIEW
    netlist = View("netlist", os.path.join(folder, f"{level}.v"))
    pg_netlist = View("pg netlist", os.path.join(folder, f"{level}_pg.v"))
    lef = View("LEF", os.path.join(folder, f"{level}.lef"))
    libraries = [View("Liberty", os.path.join(folder, name)) for name in liberty_files]
    constraints = [View(f"SDC {mode}", os.path.join(folder, f"{level}_{mode}.sdc")) for mode in ("func", "shift")]
    readers = [(netlist, parse_verilog), (pg_netlist, parse_verilog), (lef, parse_lef)]
    readers += [(view, parse_liberty) for view in libraries]
    for view, reader in readers:
        if not os.path.isfile(view.path):
            failures.append(f"{view.name} is missing")
            continue
        if rows and view.name not in listed:
            failures.append(f"manifest.csv does not list {view.name}")
        try:
            reader(view, level)
            view.parsed = True
        except Exception as error:
            failures.append(f"{view.name}: cannot read: {error}")

    # SUPPLIES
    supply_kinds = dict(lef.supplies)
    for view in libraries:
        for name, kind in view.supplies.items():
            supply_kinds.setdefault(name, kind)
    if lef.parsed and not ({"POWER", "GROUND"} <= set(lef.supplies.values())):
        failures.append(f"{lef.name}: no POWER and GROUND pair of supply pins")
    for view in libraries:
        for name in list(view.signals):
            if name in supply_kinds:
                port = view.signals.pop(name)
                view.plain_supplies[name] = port.direction
    if netlist.parsed:
        for name in supply_kinds:
            if name in netlist.signals:
                port = netlist.signals.pop(name)
                failures.append(f"{netlist.name}: supply {name} appears as a signal port ({port.direction})")
    if pg_netlist.parsed:
        for name in list(pg_netlist.signals):
            if name in supply_kinds:
                port = pg_netlist.signals.pop(name)
                pg_netlist.supplies[name] = None
                if port.direction != "inout" or port.bits is not None:
                    failures.append(f"{pg_netlist.name}: supply {name} is {port.describe()}, not a scalar inout")
    for name, kind in sorted(supply_kinds.items()):
        if pg_netlist.parsed and name not in pg_netlist.supplies:
            failures.append(f"{pg_netlist.name}: supply port {name} is missing")
        if lef.parsed and name not in lef.supplies:
            failures.append(f"{lef.name}: supply PIN {name} is missing")
        for view in libraries:
            if not view.parsed:
                continue
            lef_kind = lef.supplies.get(name)
            if name in view.plain_supplies:
                failures.append(f"{view.name}: {name} is a plain pin with direction {view.plain_supplies[name]}, "
                                f"LEF has INOUT {lef_kind}; a pg_pin group is expected")
            elif name not in view.supplies:
                failures.append(f"{view.name}: pg_pin {name} is missing")
            elif lef_kind and view.supplies[name] and view.supplies[name] != lef_kind:
                failures.append(f"{view.name}: pg_pin {name} is {view.supplies[name]}, LEF has {lef_kind}")

    # SIGNAL PORTS
    for view in [netlist, pg_netlist, lef] + libraries:
        failures.extend(view.issues)
    if netlist.parsed:
        for view in [pg_netlist, lef] + libraries:
            if view.parsed:
                failures.extend(compare_signals(netlist, view))

    # CONSTRAINTS
    for view in constraints:
        if not os.path.isfile(view.path):
            failures.append(f"{view.name} is missing")
            continue
        if rows and view.name not in listed:
            failures.append(f"manifest.csv does not list {view.name}")
        if not netlist.parsed:
            failures.append(f"{view.name}: not checked, the netlist was not read")
            continue
        reader = SdcReader(view, netlist.signals)
        try:
            reader.read(level)
            reader.coverage()
            view.parsed = True
            used_ports = {name for name, _ in reader.used}
            view.signals = {name: netlist.signals[name] for name in used_ports}
            view.bits_used = len(reader.used)
        except Exception as error:
            failures.append(f"{view.name}: cannot read: {error}")
        failures.extend(view.issues)

    # SUMMARY
    table = [("view", "file", "signal ports", "bits", "supplies")]
    for view in [netlist, pg_netlist, lef] + libraries:
        if not view.parsed:
            table.append((view.label, view.name, "-", "-", "unread"))
            continue
        supplies = " ".join(f"{name}" + (f"({kind})" if kind else "") for name, kind in sorted(view.supplies.items()))
        if view.plain_supplies:
            supplies = (supplies + " " if supplies else "") + "pins " + " ".join(sorted(view.plain_supplies))
        table.append((view.label, view.name, str(len(view.signals)), str(bit_count(view.signals)), supplies or "none"))
    for view in constraints:
        if view.parsed:
            table.append((view.label, view.name, str(len(view.signals)), str(view.bits_used), "-"))
        else:
            table.append((view.label, view.name, "-", "-", "unread"))
    widths = [max(len(row[column]) for row in table) for column in range(5)]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()

    if not failures:
        print(f"PASS view_ports {level}")
        return 0
    for reason in failures[:FAIL_LIMIT]:
        print(f"FAIL view_ports {level}: {reason}")
    if len(failures) > FAIL_LIMIT:
        print(f"FAIL view_ports {level}: {len(failures) - FAIL_LIMIT} more disagreements not shown")
    return 1


if __name__ == "__main__":
    sys.exit(main())
