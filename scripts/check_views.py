#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

# Keep the source tree free of bytecode caches.
sys.dont_write_bytecode = True

import netlist

PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")
EDGES = ("west", "east", "south", "north")
SHOWN = 12  # misses printed for each kind, the rest are counted


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# PORTS
# A port is (direction, msb, lsb), with msb and lsb None for a single bit.

def width(port):
    _, msb, lsb = port
    return 1 if msb is None else abs(msb - lsb) + 1


def ports_from_bits(bits, source):
    buses = {}
    ports = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = direction
        else:
            ports[name] = (direction, None, None)
    for name, members in buses.items():
        if name in ports:
            raise ViewError(f"{source}: {name} is both a single pin and a bus")
        directions = set(members.values())
        if len(directions) != 1:
            raise ViewError(f"{source}: bus {name} mixes directions {sorted(directions)}")
        low, high = min(members), max(members)
        if len(members) != high - low + 1:
            raise ViewError(f"{source}: bus {name} lacks bits of [{high}:{low}]")
        ports[name] = (directions.pop(), high, low)
    return ports


def read_rtl(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    position = match.end()
    imports = re.compile(r"\s*import\s+[\w:*]+(?:\s*,\s*[\w:*]+)*\s*;")
    while imports.match(text, position):
        position = imports.match(text, position).end()
    position = re.compile(r"\s*").match(text, position).end()

    def balanced(start):
        if text[start] != "(":
            raise ViewError(f"{path}:{line_of(text, start)}: expected '(' in the header of {top}")
        depth = 0
        for index in range(start, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return index
        raise ViewError(f"{path}: the header of {top} does not close")

    if text[position] == "#":
        position = re.compile(r"#\s*").match(text, position).end()
        position = re.compile(r"\s*").match(text, balanced(position) + 1).end()
    end = balanced(position)
    ports = {}
    last = None
    declaration = re.compile(r"\s*(?:(input|output|inout)\s+(?:(?:logic|wire|reg|bit)\s+)?(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?)?([A-Za-z_]\w*)\s*")
    start = position + 1
    for entry in text[start:end].split(","):
        found = declaration.fullmatch(entry)
        if not found or (found.group(1) is None and last is None):
            raise ViewError(f"{path}:{line_of(text, start)}: cannot read port declaration {entry.strip()!r}")
        if found.group(1):
            msb = int(found.group(2)) if found.group(2) else None
            lsb = int(found.group(3)) if found.group(3) else None
            last = (found.group(1), msb, lsb)
        ports[found.group(4)] = last
        start += len(entry) + 1
    if not ports:
        raise ViewError(f"{path}: {top} has no ports")
    return ports


# INTERFACE NOTES

def read_interface(path):
    text = read_text(path)
    lines = text.splitlines()
    heading = next((i for i in range(len(lines) - 1)
                    if lines[i].strip() == "Ports" and re.fullmatch(r"-{3,}", lines[i + 1].strip())), None)
    if heading is None:
        raise ViewError(f"{path}: no Ports section")
    borders = [i for i in range(heading, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])][:3]
    if len(borders) != 3:
        raise ViewError(f"{path}: the Ports section has no table")
    spans = [m.span() for m in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        values = []
        for number, (begin, end) in enumerate(spans):
            stop = len(line) if number == len(spans) - 1 else end
            values.append(line[begin:stop].strip())
        return values

    header = cells(lines[borders[0] + 1])
    for column in ("Port", "Dir", "Width", "Edge"):
        if column not in header:
            raise ViewError(f"{path}:{borders[0] + 2}: the ports table has no column {column}")
    ports = {}
    edges = {}
    directions = {"in": "input", "out": "output", "inout": "inout"}
    for number in range(borders[1] + 1, borders[2]):
        row = dict(zip(header, cells(lines[number])))
        name = re.fullmatch(r"``(\w+)``", row["Port"])
        if (not name or row["Dir"] not in directions or not row["Width"].isdigit()
                or row["Edge"] not in EDGES):
            raise ViewError(f"{path}:{number + 1}: cannot read ports table row {lines[number].strip()!r}")
        size = int(row["Width"])
        ports[name.group(1)] = (directions[row["Dir"]], size - 1 if size > 1 else None, 0 if size > 1 else None)
        edges[name.group(1)] = row["Edge"]
    if not ports:
        raise ViewError(f"{path}: the ports table is empty")
    return ports, edges


# LEF ABSTRACT

def lef_tokens(path):
    text = read_text(path)
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((token, number))
    return tokens


class Lef:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.index = 0
        self.macros = {}
        self.read()

    def fail(self, message):
        number = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ViewError(f"{self.path}:{number}: {message}")

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index][0]
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def numbers(self, words, count):
        try:
            values = [float(word) for word in words]
        except ValueError:
            self.fail(f"expected {count} numbers, found {' '.join(words)!r}")
        if len(values) != count:
            self.fail(f"expected {count} numbers, found {' '.join(words)!r}")
        return values

    def read(self):
        while self.peek() is not None:
            keyword = self.take()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.statement()
            elif keyword == "UNITS":
                while self.peek() != "END":
                    self.statement()
                self.take("END")
                self.take("UNITS")
            elif keyword == "MACRO":
                name = self.take()
                self.macros[name] = self.macro(name)
            elif keyword == "END":
                self.take("LIBRARY")
                if self.peek() is not None:
                    self.fail("text after END LIBRARY")
                return
            else:
                self.fail(f"cannot read statement {keyword!r}")
        self.fail("no END LIBRARY")

    def macro(self, name):
        macro = {"size": None, "class": "", "pins": {}, "obstructions": {}}
        while True:
            keyword = self.take()
            if keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail(f"cannot read SIZE {' '.join(words)!r}")
                macro["size"] = tuple(self.numbers([words[0], words[2]], 2))
            elif keyword == "CLASS":
                macro["class"] = " ".join(self.statement())
            elif keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                self.statement()
            elif keyword == "PIN":
                pin = self.take()
                macro["pins"][pin] = self.pin(pin)
            elif keyword == "OBS":
                self.shapes(macro["obstructions"])
            elif keyword == "END":
                self.take(name)
                if macro["size"] is None:
                    self.fail(f"macro {name} has no SIZE")
                return macro
            else:
                self.fail(f"cannot read macro statement {keyword!r}")

    def pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        while True:
            keyword = self.take()
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif keyword == "USE":
                pin["use"] = " ".join(self.statement())
            elif keyword == "SHAPE" or keyword.startswith("ANTENNA") or keyword in ("TAPERRULE", "MUSTJOIN"):
                self.statement()
            elif keyword == "PORT":
                self.shapes(pin["shapes"])
            elif keyword == "END":
                self.take(name)
                return pin
            else:
                self.fail(f"cannot read pin statement {keyword!r}")

    def shapes(self, layers):
        layer = None
        while True:
            keyword = self.take()
            if keyword == "END":
                return
            if keyword == "LAYER":
                words = self.statement()
                layer = words[0] if words else self.fail("LAYER without a name")
                layers.setdefault(layer, [])
            elif keyword == "RECT":
                words = self.statement()
                if words and words[0] == "MASK":
                    words = words[2:]
                if layer is None:
                    self.fail("RECT before any LAYER")
                layers[layer].append(tuple(self.numbers(words, 4)))
            elif keyword in ("POLYGON", "VIA", "CLASS", "WIDTH"):
                self.fail(f"{keyword} shapes are not read")
            else:
                self.fail(f"cannot read shape statement {keyword!r}")


def read_kit_classes(paths):
    classes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", match.group(2))
            classes[match.group(1)] = kind.group(1) if kind else ""
    if not classes:
        raise ViewError("no MACRO in the cell LEF files")
    return classes


# LIBERTY

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    def named(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.VERBOSE | re.DOTALL)


def read_liberty(path):
    text = read_text(path)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        if match.lastgroup in ("string", "punct", "word"):
            value = match.group()
            tokens.append((match.lastgroup, value[1:-1] if match.lastgroup == "string" else value, line))
        line += match.group().count("\n")
        position = match.end()
    index = 0

    def fail(message):
        number = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise ViewError(f"{path}:{number}: {message}")

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}, found {token[1]!r}")
        index += 1
        return token

    def body(group):
        while True:
            if index >= len(tokens):
                fail(f"group {group.kind} from line {group.line} does not close")
            if tokens[index][1] == "}" and tokens[index][0] == "punct":
                take("punct", "}")
                return
            name, number = take("word")[1:]
            if tokens[index][1] == ":":
                take("punct", ":")
                value = take()
                if value[0] == "punct":
                    fail(f"attribute {name} has no value")
                take("punct", ";")
                group.attributes[name] = value[1]
                continue
            take("punct", "(")
            args = []
            while tokens[index][1] != ")":
                token = take()
                if token[0] == "punct" and token[1] != ",":
                    fail(f"cannot read the arguments of {name}")
                if token[1] != ",":
                    args.append(token[1])
            take("punct", ")")
            if index < len(tokens) and tokens[index][1] == "{":
                take("punct", "{")
                child = Group(name, args, number)
                body(child)
                group.children.append(child)
            else:
                take("punct", ";")
                group.complex.setdefault(name, []).append(args)

    if not tokens:
        raise ViewError(f"{path}: empty file")
    name, number = take("word")[1:]
    if name != "library":
        fail("the file does not start with a library group")
    take("punct", "(")
    library = Group("library", [take()[1]], number)
    take("punct", ")")
    take("punct", "{")
    body(library)
    if index != len(tokens):
        fail("text after the library group")
    return library


def table_corner(path, table, templates):
    name = table.args[0] if table.args else ""
    rows = table.complex.get("values")
    if not rows or len(rows) != 1:
        raise ViewError(f"{path}:{table.line}: table {table.kind} has no values")
    try:
        first = float(rows[0][0].split(",")[0])
    except ValueError:
        raise ViewError(f"{path}:{table.line}: cannot read the values of {table.kind}")
    if name == "scalar":
        return first, {}
    if name not in templates:
        raise ViewError(f"{path}:{table.line}: table {table.kind} names no known template {name!r}")
    template = templates[name]
    axes = {}
    for number in ("1", "2", "3"):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not index:
            raise ViewError(f"{path}:{table.line}: template {name} has no index_{number}")
        axes[variable] = float(index[0][0].split(",")[0])
    return first, axes


def liberty_view(path, top):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.named("lu_table_template") if group.args}
    types = {group.args[0]: group for group in library.named("type") if group.args}
    cells = [group for group in library.named("cell") if group.args == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    if not cell.named("pg_pin"):
        raise ViewError(f"{path}: the cell has no pg_pin")

    pins = {}
    bits = {}
    for group in cell.children:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}:{group.line}: bus {group.args[0]} has no known bus_type")
            size = types[bus_type].attributes
            members = group.named("pin")
            for member in members:
                pins[member.args[0]] = member
                member.attributes.setdefault("direction", group.attributes.get("direction"))
            if len(members) != int(size.get("bit_width", -1)):
                raise ViewError(f"{path}:{group.line}: bus {group.args[0]} has {len(members)} pins "
                                f"against bit_width {size.get('bit_width')}")
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output", "inout"):
            raise ViewError(f"{path}:{pin.line}: pin {name} has no direction")
        bits[name] = direction

    # ARCS
    # Early times stand in the output groups with an sdf_cond, late ones in those without.
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.named("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            if timing.attributes.get("related_pin") != "clk":
                raise ViewError(f"{path}:{timing.line}: {name} has an arc from "
                                f"{timing.attributes.get('related_pin')!r}, not from clk")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                axes_wanted = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            elif kind == "rising_edge":
                check = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                load = float(pin.attributes.get("capacitance", "nan"))
                axes_wanted = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
            else:
                raise ViewError(f"{path}:{timing.line}: {name} has an unexpected arc {kind!r}")
            for edge, table_kind in tables.items():
                table = timing.named(table_kind)
                if len(table) != 1:
                    raise ViewError(f"{path}:{timing.line}: {kind} arc of {name} has no {table_kind}")
                value, axes = table_corner(path, table[0], templates)
                if set(axes) != set(axes_wanted):
                    raise ViewError(f"{path}:{table[0].line}: {table_kind} of {name} is indexed by "
                                    f"{sorted(axes)}, not {sorted(axes_wanted)}")
                for variable, start in axes_wanted.items():
                    if abs(axes[variable] - start) > 1e-3:
                        raise ViewError(f"{path}:{table[0].line}: {table_kind} of {name} starts at "
                                        f"{variable} {axes[variable]}, not {start}")
                key = (check, name, edge)
                if key in arcs:
                    raise ViewError(f"{path}:{timing.line}: {name} has two {check} arcs on the {edge} edge")
                arcs[key] = value

    clock = pins.get("clk")
    if clock is None or clock.attributes.get("clock") != "true":
        raise ViewError(f"{path}: pin clk is missing or not a clock")
    return library.args[0], ports_from_bits(bits, path), arcs


# PORT TIMING REPORT

REPORT_LINES = [
    ("corner", re.compile(r"corner (\w+)")),
    ("period", re.compile(r"period_ps (-?[\d.]+)")),
    ("instances", re.compile(r"instances (total|physical_only|macros) (\d+)")),
    ("check", re.compile(r"(setup|hold|late|early) (\S+) (rise|fall) (-?[\d.]+)")),
    ("unchecked", re.compile(r"unchecked (\S+)")),
    ("end", re.compile(r"end")),
]


def read_report(path):
    report = {"corner": None, "period": None, "instances": {}, "arcs": {}, "unchecked": set()}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        for kind, pattern in REPORT_LINES:
            found = pattern.fullmatch(line.strip())
            if found:
                break
        else:
            raise ViewError(f"{path}:{number}: cannot read {line.strip()!r}")
        if kind == "corner":
            report["corner"] = found.group(1)
        elif kind == "period":
            report["period"] = float(found.group(1))
        elif kind == "instances":
            report["instances"][found.group(1)] = int(found.group(2))
        elif kind == "check":
            key = (found.group(1), found.group(2), found.group(3))
            if key in report["arcs"]:
                raise ViewError(f"{path}:{number}: {' '.join(key)} given twice")
            report["arcs"][key] = float(found.group(4))
        elif kind == "unchecked":
            report["unchecked"].add(found.group(1))
        elif number != len(lines):
            raise ViewError(f"{path}:{number}: text after end")
    if not lines or lines[-1].strip() != "end":
        raise ViewError(f"{path}: no end line, so the report is cut short")
    missing = [name for name, value in (("corner", report["corner"]), ("period_ps", report["period"])) if value is None]
    missing += [f"instances {kind}" for kind in ("total", "physical_only", "macros") if kind not in report["instances"]]
    missing += [kind for kind in ("setup", "hold", "late", "early") if not any(k[0] == kind for k in report["arcs"])]
    if missing:
        raise ViewError(f"{path}: no {', '.join(missing)}")
    return report


# CHECKS

class Misses:
    def __init__(self):
        self.kinds = {}

    def add(self, kind, text):
        self.kinds.setdefault(kind, []).append(text)

    def print(self):
        for kind, texts in self.kinds.items():
            for text in texts[:SHOWN]:
                print(f"views: FAIL, {text}")
            if len(texts) > SHOWN:
                print(f"views: FAIL, {len(texts) - SHOWN} more {kind}")

    def count(self):
        return sum(len(texts) for texts in self.kinds.values())


def compare_ports(reference, ports, source, misses, widths_only=False):
    for name in sorted(set(reference) | set(ports)):
        if name not in ports:
            misses.add("ports", f"{source} has no port {name}")
        elif name not in reference:
            misses.add("ports", f"{source} has port {name}, which the RTL top lacks")
        elif widths_only:
            if ports[name][0] != reference[name][0] or width(ports[name]) != width(reference[name]):
                misses.add("ports", f"{source} gives {name} as {ports[name][0]} of {width(ports[name])} bits, "
                                    f"the RTL as {reference[name][0]} of {width(reference[name])}")
        elif ports[name] != reference[name]:
            misses.add("ports", f"{source} gives {name} as {describe(ports[name])}, the RTL as {describe(reference[name])}")


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def check_lef(lef, top, edges, edge_layers, supply_layer, obstruction_layers, misses):
    macro = lef.macros.get(top)
    if macro is None:
        raise ViewError(f"{lef.path}: no MACRO {top}")
    if not macro["class"].startswith("BLOCK"):
        misses.add("lef", f"LEF class of {top} is {macro['class']!r}, not BLOCK")
    die_width, die_height = macro["size"]
    bits = {}
    supplies = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[pin["use"]] = name
            layers = {layer for layer, rects in pin["shapes"].items() if rects}
            if layers != {supply_layer}:
                misses.add("lef", f"supply pin {name} is on {sorted(layers)}, not on {supply_layer} alone")
            continue
        if pin["direction"] is None:
            raise ViewError(f"{lef.path}: pin {name} has no DIRECTION")
        bits[name] = pin["direction"].lower()
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = edges.get(base)
        touched = set()
        for layer, rects in pin["shapes"].items():
            for x1, y1, x2, y2 in rects:
                if x1 < -1e-6 or y1 < -1e-6 or x2 > die_width + 1e-6 or y2 > die_height + 1e-6:
                    misses.add("edges", f"LEF pin {name} reaches outside the outline")
                touched |= {edge for edge, hit in (("west", abs(x1) < 1e-6), ("east", abs(x2 - die_width) < 1e-6),
                                                    ("south", abs(y1) < 1e-6), ("north", abs(y2 - die_height) < 1e-6)) if hit}
                if wanted in edge_layers and layer != edge_layers[wanted]:
                    misses.add("layers", f"LEF pin {name} is on {layer}, the {wanted} edge's pins on {edge_layers[wanted]}")
        if not touched:
            misses.add("edges", f"LEF pin {name} touches no edge")
        elif wanted and touched != {wanted}:
            misses.add("edges", f"LEF pin {name} is on the {'/'.join(sorted(touched))} edge, "
                                f"the interface notes put it on the {wanted} edge")
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            misses.add("lef", f"LEF has no {use.lower()} pin")
    for layer in obstruction_layers:
        if not macro["obstructions"].get(layer):
            misses.add("lef", f"LEF has no obstruction on {layer}")
    return ports_from_bits(bits, lef.path), macro["size"]


def check_netlist(path, top, classes, misses):
    try:
        modules = netlist.read(path)
        module = netlist.top_module(modules, top)
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    except netlist.NetlistError as error:
        raise ViewError(f"{path}: {error}")
    ports = {}
    for name in module.ports:
        if name not in module.directions:
            raise ViewError(f"{path}: port {name} has no direction")
        bus = module.ranges.get(name)
        ports[name] = (module.directions[name], bus[0] if bus else None, bus[1] if bus else None)
    counts = netlist.leaf_counts(modules, module)
    unknown = sorted(master for master in counts if master not in classes)
    if unknown:
        raise ViewError(f"{path}: masters in no LEF file given: {', '.join(unknown[:10])}")
    physical = {master: count for master, count in counts.items() if classes[master].startswith(PHYSICAL_ONLY)}
    for master, count in sorted(physical.items()):
        misses.add("netlist", f"netlist holds {count} physical-only {master}")
    blocks = sorted(master for master in counts if classes[master].startswith("BLOCK"))
    return ports, sum(counts.values()), sum(counts[master] for master in blocks), blocks


def read_checksums(path):
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not match:
                raise ViewError(f"{path} line {number} is not a sha256 line: {line.rstrip()!r}")
            sums[match.group(2)] = match.group(1)
    if not sums:
        raise ViewError(f"{path} lists no view")
    return sums


def check_checksums(sums, views, misses):
    named = {os.path.basename(view): view for view in views}
    for name in sorted(set(sums) - set(named)):
        misses.add("checksums", f"published view {name} was not given to the check")
    for name, view in sorted(named.items()):
        if name not in sums:
            misses.add("checksums", f"view {name} has no published checksum")
            continue
        digest = hashlib.sha256()
        with open(view, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != sums[name]:
            misses.add("checksums", f"{name} differs from the published view (sha256 {digest.hexdigest()})")


def check_gds(path, top, size, blocks, misses):
    try:
        import klayout.db
    except ImportError:
        raise ViewError("the klayout Python module is missing, so the GDS cannot be read")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"{path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        misses.add("gds", f"GDS top cells are {tops}, not {top} alone")
        return
    box = layout.cell(top).dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
        misses.add("gds", f"GDS outline {box} differs from the LEF's {size[0]:g} x {size[1]:g} um")
    for name in blocks:
        cell = layout.cell(name)
        if cell is None:
            misses.add("gds", f"GDS has no cell {name}")
        elif not cell.is_empty():
            misses.add("gds", f"GDS cell {name} is not empty, though the kit has no layout for it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="mesolite_spr")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--interface", required=True, help="interface notes with the ports table")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell-lef", nargs="+", action="extend", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--timing", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--edge-layer", action="append", default=[], metavar="EDGE=LAYER")
    parser.add_argument("--supply-layer", default="M7")
    parser.add_argument("--obstruction-layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--checksums", help="published sha256 of the views, as sha256sum writes them")
    parser.add_argument("--view", action="append", default=[], help="a hand-off file held to --checksums")
    args = parser.parse_args()

    def pairs(values, option):
        found = {}
        for value in values:
            if "=" not in value:
                parser.error(f"{option} wants CORNER=FILE, not {value!r}")
            key, path = value.split("=", 1)
            found[key] = path
        return found

    liberty_files = pairs(args.liberty, "--liberty")
    timing_files = pairs(args.timing, "--timing")
    edge_layers = pairs(args.edge_layer, "--edge-layer")
    misses = Misses()

    try:
        if set(liberty_files) != set(timing_files):
            raise ViewError(f"corners of the views {sorted(liberty_files)} and of the timing reports "
                            f"{sorted(timing_files)} differ")
        rtl_ports = read_rtl(args.rtl, args.top)
        doc_ports, edges = read_interface(args.interface)
        classes = read_kit_classes(args.cell_lef)
        lef = Lef(args.lef)
        views = {corner: liberty_view(path, args.top) for corner, path in liberty_files.items()}
        reports = {corner: read_report(path) for corner, path in timing_files.items()}

        # PORTS
        compare_ports(rtl_ports, doc_ports, "interface notes", misses, widths_only=True)
        lef_ports, size = check_lef(lef, args.top, edges, edge_layers, args.supply_layer,
                                    args.obstruction_layers, misses)
        compare_ports(rtl_ports, lef_ports, "LEF", misses)
        netlist_ports, instances, macros, blocks = check_netlist(args.netlist, args.top, classes, misses)
        compare_ports(rtl_ports, netlist_ports, "netlist", misses)
        check_gds(args.gds, args.top, size, blocks, misses)
        for corner, (library, ports, _) in sorted(views.items()):
            compare_ports(rtl_ports, ports, f"{corner} view", misses)
        if args.checksums:
            check_checksums(read_checksums(args.checksums), args.view, misses)
        elif args.view:
            raise ViewError("--view given without --checksums")
    except ViewError as error:
        print(f"views: FAIL, cannot read: {error}")
        return 2

    # INSTANCES
    for corner, report in sorted(reports.items()):
        if report["corner"] != corner:
            misses.add("reports", f"timing report for {corner} is of corner {report['corner']}")
        logic = report["instances"]["total"] - report["instances"]["physical_only"]
        if instances != logic:
            misses.add("instances", f"netlist has {instances} instances, the routed database {logic} "
                                    f"({report['instances']['total']} less {report['instances']['physical_only']} "
                                    f"physical-only, {corner} session)")
        if macros != report["instances"]["macros"]:
            misses.add("instances", f"netlist has {macros} macros, the routed database {report['instances']['macros']}")

    # TIMING
    inputs = sorted(name for name, port in rtl_ports.items() if port[0] == "input" and name != "clk")
    outputs = sorted(name for name, port in rtl_ports.items() if port[0] == "output")

    def bits_of(name):
        _, msb, lsb = rtl_ports[name]
        if msb is None:
            return [name]
        return [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]

    worst = {}
    for corner in sorted(views):
        library, _, arcs = views[corner]
        report = reports[corner]
        for bit in [b for name in inputs for b in bits_of(name)]:
            checked = any((kind, bit, edge) in report["arcs"] for kind in ("setup", "hold") for edge in ("rise", "fall"))
            if not checked and bit not in report["unchecked"]:
                misses.add("reports", f"{corner} timing report has nothing on input {bit}")
        for bit in [b for name in outputs for b in bits_of(name)]:
            for side in ("late", "early"):
                for edge in ("rise", "fall"):
                    if (side, bit, edge) not in report["arcs"]:
                        misses.add("reports", f"{corner} timing report has no {side} {edge} arc on output {bit}")
        gap = 0.0
        for key in sorted(set(arcs) | set(report["arcs"])):
            kind, bit, edge = key
            if key not in arcs:
                misses.add("arcs", f"{corner} view has no {kind} arc ({edge}) on {bit}, "
                                   f"the block's timing gives {report['arcs'][key]:.2f} ps")
            elif key not in report["arcs"]:
                misses.add("arcs", f"{corner} view has a {kind} arc ({edge}) on {bit} of {arcs[key]:.2f} ps, "
                                   f"which the block's timing lacks")
            else:
                difference = arcs[key] - report["arcs"][key]
                gap = max(gap, abs(difference))
                if abs(difference) > args.tolerance_ps:
                    misses.add("arcs", f"{corner} view gives {kind} ({edge}) of {bit} as {arcs[key]:.2f} ps, "
                                       f"the block's timing {report['arcs'][key]:.2f} ps ({difference:+.2f})")
        worst[corner] = gap
        if library != f"{args.top}_{corner}":
            misses.add("arcs", f"{corner} view's library is named {library}")

    # REPORT
    arcs_checked = {corner: len(views[corner][2]) for corner in views}
    print(f"note: {len(rtl_ports)} ports, {sum(width(p) for p in rtl_ports.values())} bits, "
          f"LEF outline {size[0]:g} x {size[1]:g} um, netlist {instances} instances with {macros} macros, "
          f"GDS read with {len(blocks)} macro masters")
    for corner in sorted(views):
        print(f"note: {corner} view has {arcs_checked[corner]} arcs, the largest gap to the block's timing "
              f"is {worst[corner]:.2f} ps")
        print(f"FIGURE view_{corner}_gap_ps {worst[corner]:.2f}")
    print(f"FIGURE netlist_instances {instances}")
    if args.checksums:
        print(f"note: {len(args.view)} views compared with {args.checksums}")
    misses.print()
    if misses.count():
        print(f"views: FAIL, {misses.count()} misses")
        return 1
    print("views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
