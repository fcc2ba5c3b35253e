#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import sys
from collections import defaultdict


class InputError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF

def read_lefs(paths):
    """Routing and cut layers in order, via layers, and the macros' sizes, pins and directions."""
    layers = []
    vias = {}
    macros = {}
    widths = {}
    for path in paths:
        try:
            handle = open_text(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        with handle:
            tokens = []
            for line in handle:
                line = line.split("#", 1)[0]
                tokens.extend(line.replace(";", " ; ").split())
        parse_lef_tokens(tokens, layers, vias, macros, widths)
    return layers, vias, macros, widths


def parse_lef_tokens(tokens, layers, vias, macros, widths):
    i = 0
    n = len(tokens)
    while i < n:
        token = tokens[i]
        if token in ("PROPERTYDEFINITIONS", "SPACING", "UNITS"):
            while i < n and not (tokens[i] == "END" and i + 1 < n and tokens[i + 1] == token):
                i += 1
            i += 2
        elif token == "LAYER" and i + 1 < n:
            name = tokens[i + 1]
            i += 2
            kind = None
            while i < n and not (tokens[i] == "END" and i + 1 < n and tokens[i + 1] == name):
                if tokens[i] == "TYPE" and i + 1 < n:
                    kind = tokens[i + 1]
                elif tokens[i] == "WIDTH" and i + 2 < n and tokens[i + 2] == ";" and name not in widths:
                    widths[name] = float(tokens[i + 1])
                i += 1
            if kind in ("ROUTING", "CUT") and name not in [layer for layer, _ in layers]:
                layers.append((name, kind))
            i += 2
        elif token == "VIA" and i + 1 < n:
            name = tokens[i + 1]
            i += 2
            via_shapes = []
            layer = None
            while i < n and not (tokens[i] == "END" and i + 1 < n and tokens[i + 1] == name):
                if tokens[i] == "LAYER" and i + 1 < n:
                    layer = tokens[i + 1]
                    via_shapes.append((layer, None))
                elif tokens[i] == "RECT" and layer is not None:
                    j = i + 1
                    if tokens[j] == "MASK":
                        j += 2
                    x1, y1, x2, y2 = (float(value) for value in tokens[j:j + 4])
                    via_shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                i += 1
            vias[name] = via_shapes
            i += 2
        elif token == "VIARULE" and i + 1 < n:
            name = tokens[i + 1]
            i += 2
            while i < n and not (tokens[i] == "END" and i + 1 < n and tokens[i + 1] == name):
                i += 1
            i += 2
        elif token == "MACRO" and i + 1 < n:
            name = tokens[i + 1]
            i += 2
            macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}, "dirs": {}}
            while i < n and not (tokens[i] == "END" and i + 1 < n and tokens[i + 1] == name):
                word = tokens[i]
                if word == "SIZE":
                    macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
                    i += 4
                elif word == "ORIGIN":
                    macro["origin"] = (float(tokens[i + 1]), float(tokens[i + 2]))
                    i += 3
                elif word == "PIN":
                    pin = tokens[i + 1]
                    i += 2
                    shapes = []
                    layer = None
                    while i < n and not (tokens[i] == "END" and i + 1 < n and tokens[i + 1] == pin):
                        if tokens[i] == "DIRECTION":
                            macro["dirs"][pin] = tokens[i + 1]
                        elif tokens[i] == "LAYER":
                            layer = tokens[i + 1]
                        elif tokens[i] == "RECT":
                            j = i + 1
                            if tokens[j] == "MASK":
                                j += 2
                            x1, y1, x2, y2 = (float(value) for value in tokens[j:j + 4])
                            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        i += 1
                    macro["pins"][pin] = shapes
                    i += 2
                elif word == "OBS":
                    while i < n and tokens[i] != "END":
                        i += 1
                    i += 1
                else:
                    i += 1
            macros[name] = macro
            i += 2
        else:
            i += 1


def orient_point(x, y, width, height, orient):
    """A point of a master, in microns from its lower left corner, in the placed cell's frame."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# DEF

def def_tokens(line):
    return line.replace(";", " ; ").split()


class Design:
    def __init__(self):
        self.units = 1000
        self.rules = {}
        self.def_vias = {}
        self.components = {}
        self.pins = {}
        self.nets = []


def read_def(path, wanted):
    """Reads the sections the check needs. wanted(name, header_tokens) says which nets to keep."""
    design = Design()
    try:
        handle = open_text(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    section = None
    statement = []
    with handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                head = words[0]
                if head == "UNITS":
                    design.units = int(words[3])
                elif head in ("NONDEFAULTRULES", "VIAS", "COMPONENTS", "PINS", "NETS"):
                    section = head
                    statement = []
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section and not statement:
                section = None
                continue
            if section == "NETS":
                # Nets are long: keep the text and tokenize only the nets that are wanted.
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    header = text.split(" + ROUTED", 1)[0].split(" + FIXED", 1)[0]
                    name = header.split()[1]
                    if wanted(name, header):
                        design.nets.append(text)
                continue
            statement.extend(def_tokens(stripped))
            if statement and statement[-1] == ";":
                take_statement(design, section, statement)
                statement = []
    if section is not None:
        raise InputError(f"DEF {path} ends inside its {section} section")
    return design


def take_statement(design, section, tokens):
    if not tokens or tokens[0] != "-":
        return
    name = tokens[1]
    if section == "NONDEFAULTRULES":
        widths = {}
        i = 2
        while i < len(tokens):
            if tokens[i] == "LAYER" and i + 1 < len(tokens):
                layer = tokens[i + 1]
                if "WIDTH" in tokens[i:]:
                    j = tokens.index("WIDTH", i)
                    widths[layer] = int(tokens[j + 1])
                i += 2
            else:
                i += 1
        design.rules[name] = widths
    elif section == "VIAS":
        shapes = []
        for i, token in enumerate(tokens):
            if token == "LAYERS":
                shapes.extend((layer, None) for layer in tokens[i + 1:i + 4])
            elif token == "RECT":
                x1, y1, x2, y2 = (int(tokens[j]) for j in (i + 3, i + 4, i + 7, i + 8))
                shapes.append((tokens[i + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        design.def_vias[name] = shapes
    elif section == "COMPONENTS":
        master = tokens[2]
        for i, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                design.components[name] = (master, int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
                break
        else:
            design.components[name] = (master, None, None, None)
    elif section == "PINS":
        shapes = []
        layer = None
        box = None
        place = None
        orient = "N"
        i = 2
        while i < len(tokens):
            token = tokens[i]
            if token == "PORT":
                if layer and box and place:
                    shapes.append(place_pin_box(layer, box, place, orient))
                layer = box = place = None
                i += 1
            elif token == "LAYER":
                layer = tokens[i + 1]
                j = i + 2
                while tokens[j] != "(":
                    j += 2 if tokens[j] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                box = (int(tokens[j + 1]), int(tokens[j + 2]), int(tokens[j + 5]), int(tokens[j + 6]))
                i = j + 8
            elif token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[i + 2]), int(tokens[i + 3]))
                orient = tokens[i + 5]
                i += 6
            else:
                i += 1
        if layer and box and place:
            shapes.append(place_pin_box(layer, box, place, orient))
        design.pins[name] = shapes


def place_pin_box(layer, box, place, orient):
    x1, y1, x2, y2 = box
    corners = [rotate(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
    xs = [place[0] + x for x, _ in corners]
    ys = [place[1] + y for _, y in corners]
    return (layer, min(xs), min(ys), max(xs), max(ys))


def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


# NETS

class Entry:
    """One routed statement: its kind, layer, taper flag and metal shapes as (layer, box) pairs."""

    def __init__(self, layer, taper, kind, shapes, length):
        self.layer = layer
        self.taper = taper
        self.kind = kind
        self.shapes = shapes
        self.length = length


def parse_net(text, geometry):
    tokens = def_tokens(text)
    name = tokens[1]
    connections = []
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        connections.append((tokens[i + 1], tokens[i + 2]))
        i += 4
    rule = None
    entries = []
    while i < len(tokens):
        token = tokens[i]
        if token == "+" and i + 1 < len(tokens):
            word = tokens[i + 1]
            if word == "NONDEFAULTRULE":
                rule = tokens[i + 2]
                i += 3
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                i = parse_wiring(tokens, i + 2, entries, geometry, rule)
            else:
                i += 2
        else:
            i += 1
    return name, connections, rule, entries


def parse_wiring(tokens, i, entries, geometry, rule):
    """Reads statements from a layer name on, each up to NEW, '+' or ';'. A wire is drawn at its
    width (the rule's, or the layer's own when TAPER or without a rule) and extended by half of it
    at its ends; a via by its landing shapes."""
    while i < len(tokens):
        layer = tokens[i]
        i += 1
        taper = False
        if i < len(tokens) and tokens[i] == "TAPER":
            taper = True
            i += 1
        elif i < len(tokens) and tokens[i] == "TAPERRULE":
            taper = True
            i += 2
        if i < len(tokens) and tokens[i] == "STYLE":
            i += 2
        points = []
        vias = []
        rects = []
        last = None
        while i < len(tokens) and tokens[i] not in ("NEW", "+", ";"):
            token = tokens[i]
            if token == "(":
                x = tokens[i + 1]
                y = tokens[i + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
                i += 3
                while tokens[i] != ")":
                    i += 1
                i += 1
            elif token == "MASK":
                i += 2
            elif token == "VIRTUAL":
                x, y = int(tokens[i + 2]), int(tokens[i + 3])
                last = (x, y)
                i += 5
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[i + 2:i + 6])
                rects.append((last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                              last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
                points = points[:-1] if points and points[-1] == last else points
                i += 7
            else:
                vias.append((token, last))
                i += 1
        shapes = []
        length = 0
        kind = None
        half = geometry.half_width(layer, None if taper else rule)
        for a, b in zip(points, points[1:]):
            shapes.append((layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                   max(a[0], b[0]) + half, max(a[1], b[1]) + half)))
            length += abs(a[0] - b[0]) + abs(a[1] - b[1])
            kind = "wire"
        for box in rects:
            shapes.append((layer, box))
            kind = kind or "rect"
        for via, point in vias:
            for via_layer, (x1, y1, x2, y2) in geometry.via_shapes(via, layer):
                shapes.append((via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
            kind = kind or "via"
        if kind is None and points:
            kind = "point"
        entries.append(Entry(layer, taper, kind or "empty", shapes, length))
        if i < len(tokens) and tokens[i] == "NEW":
            i += 1
            continue
        return i
    return i


class Geometry:
    """Widths and via shapes in DEF units."""

    def __init__(self, design, lef_vias, lef_widths, layers):
        self.design = design
        self.lef_vias = lef_vias
        self.units = design.units
        self.widths = {layer: round(width * design.units) for layer, width in lef_widths.items()}
        self.routing = {name for name, kind in layers if kind == "ROUTING"}
        self.cache = {}

    def half_width(self, layer, rule):
        width = self.design.rules.get(rule, {}).get(layer) if rule else None
        return (width or self.widths.get(layer, 0)) // 2

    def via_shapes(self, via, statement_layer):
        if via in self.cache:
            return self.cache[via]
        shapes = []
        if via in self.design.def_vias:
            listed = self.design.def_vias[via]
        elif via in self.lef_vias:
            listed = [(layer, None if box is None else tuple(round(value * self.units) for value in box))
                      for layer, box in self.lef_vias[via]]
        else:
            listed = [(statement_layer, None)]
        for layer, box in listed:
            if layer not in self.routing and layer != statement_layer:
                continue
            if box is None:
                half = self.widths.get(layer, 0) // 2
                box = (-half, -half, half, half)
            shapes.append((layer, box))
        self.cache[via] = shapes
        return shapes


def touches(shapes_a, shapes_b):
    for layer_a, a in shapes_a:
        for layer_b, b in shapes_b:
            if layer_a == layer_b and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                return True
    return False


def taper_pieces(entries):
    """The TAPER entries of a net, joined where they touch, as lists of indices."""
    taper = [index for index, entry in enumerate(entries) if entry.taper]
    parent = {index: index for index in taper}

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for position, a in enumerate(taper):
        for b in taper[position + 1:]:
            if find(a) != find(b) and touches(entries[a].shapes, entries[b].shapes):
                parent[find(a)] = find(b)
    pieces = defaultdict(list)
    for index in taper:
        pieces[find(index)].append(index)
    return list(pieces.values())


def pin_shapes(connections, design, macros):
    """Per connection, its shapes in DEF units on their layers."""
    units = design.units
    result = {}
    for component, pin in connections:
        if component == "PIN":
            if pin not in design.pins:
                raise InputError(f"block pin {pin} is not in the PINS section")
            result[f"PIN {pin}"] = [(layer, (x1, y1, x2, y2)) for layer, x1, y1, x2, y2 in design.pins[pin]]
            continue
        if component not in design.components:
            raise InputError(f"component {component} is not in the COMPONENTS section")
        master, x, y, orient = design.components[component]
        if master not in macros:
            raise InputError(f"master {master} of {component} is in no LEF given")
        if x is None:
            raise InputError(f"component {component} is not placed")
        macro = macros[master]
        if pin not in macro["pins"]:
            raise InputError(f"master {master} has no pin {pin}")
        width, height = macro["size"]
        ox, oy = macro["origin"]
        shapes = []
        for layer, x1, y1, x2, y2 in macro["pins"][pin]:
            a = orient_point(x1 + ox, y1 + oy, width, height, orient)
            b = orient_point(x2 + ox, y2 + oy, width, height, orient)
            box = (x + round(min(a[0], b[0]) * units), y + round(min(a[1], b[1]) * units),
                   x + round(max(a[0], b[0]) * units), y + round(max(a[1], b[1]) * units))
            shapes.append((layer, box))
        result[f"{component}/{pin}"] = shapes
    return result


def driver_of(connections, design, macros):
    for component, pin in connections:
        if component == "PIN":
            continue
        master = design.components.get(component, (None,))[0]
        if master in macros and macros[master]["dirs"].get(pin) == "OUTPUT":
            return component, master
    for component, pin in connections:
        if component == "PIN":
            return f"PIN {pin}", "PIN"
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Counts the routed entries of the clock trunk nets by rule and fails on TAPER wiring beyond pin stubs.")
    parser.add_argument("def_file", help="final DEF (may be gzipped)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--rule", default="clock_trunk",
                        help="nets carrying this non-default rule are trunk nets (default clock_trunk; '' for none)")
    parser.add_argument("--net", action="append", default=[], help="also nets whose name matches this glob")
    parser.add_argument("--driver", action="append", default=[],
                        help="also nets driven by a cell whose name or master matches this glob")
    parser.add_argument("--stub-um", type=float, default=2.0, help="longest pin stub in micrometres (default 2)")
    parser.add_argument("--show", type=int, default=5, help="faults listed (default 5)")
    args = parser.parse_args()

    try:
        layers, lef_vias, macros, lef_widths = read_lefs(args.lef)
        layer_order = [name for name, _ in layers]

        def wanted(name, header):
            if args.rule and f"+ NONDEFAULTRULE {args.rule}" in header:
                return True
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.net):
                return True
            return bool(args.driver)

        design = read_def(args.def_file, wanted)
        if args.rule and args.rule not in design.rules:
            raise InputError(f"rule {args.rule} is not in the NONDEFAULTRULES section "
                             f"(rules: {', '.join(sorted(design.rules)) or 'none'})")

        geometry = Geometry(design, lef_vias, lef_widths, layers)

        stub_dbu = args.stub_um * design.units
        per_layer = defaultdict(lambda: defaultdict(int))
        length = defaultdict(lambda: defaultdict(int))
        nets = 0
        statements = 0
        nets_by_rule = defaultdict(int)
        stubs = 0
        via_pieces = 0
        faults = []
        faulty_nets = set()
        all_taper_nets = 0
        for text in design.nets:
            name, connections, rule, entries = parse_net(text, geometry)
            selected = bool(args.rule) and rule == args.rule
            selected = selected or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.net)
            if not selected and args.driver:
                driver, master = driver_of(connections, design, macros)
                selected = driver is not None and any(
                    fnmatch.fnmatchcase(driver, pattern) or fnmatch.fnmatchcase(master, pattern)
                    for pattern in args.driver)
            if not selected:
                continue
            nets += 1
            nets_by_rule[rule or "(none)"] += 1
            statements += len(entries)
            for entry in entries:
                route = "taper" if entry.taper else "rule" if rule else "default"
                per_layer[entry.layer][(route, entry.kind)] += 1
                length[entry.layer][route] += entry.length
            if entries and all(entry.taper for entry in entries):
                all_taper_nets += 1
            pieces = taper_pieces(entries)
            if not pieces:
                continue
            pins = pin_shapes(connections, design, macros)
            for piece in pieces:
                piece_shapes = [shape for index in piece for shape in entries[index].shapes]
                touched = [pin for pin, shapes in pins.items() if touches(piece_shapes, shapes)]
                wire = sum(entries[index].length for index in piece)
                if len(touched) == 1 and wire <= stub_dbu:
                    stubs += 1
                    continue
                # The rule defines no vias, so the router drops a default via, or a patch, into
                # the wide wire and writes it TAPER. It has no length to be narrow over.
                if wire == 0:
                    via_pieces += 1
                    continue
                if not touched:
                    why = "touches no pin"
                elif len(touched) > 1:
                    why = f"joins {len(touched)} pins"
                else:
                    why = f"longer than {args.stub_um:g} um"
                faults.append((name, len(piece), wire / design.units, why, touched))
                faulty_nets.add(name)
    except InputError as error:
        print(f"trunk_rule: ERROR {error}")
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"trunk_rule: ERROR cannot parse {args.def_file}: {error!r}")
        return 2

    selection = []
    if args.rule:
        selection.append(f"rule {args.rule}")
    selection += [f"net {pattern}" for pattern in args.net]
    selection += [f"driver {pattern}" for pattern in args.driver]
    print(f"trunk_rule: {args.def_file}")
    if args.rule:
        widths = design.rules[args.rule]
        print(f"rule {args.rule} widths (nm): " + " ".join(
            f"{layer}={round(width * 1000 / design.units)}" for layer, width in widths.items()))
    print(f"selected by {', '.join(selection)}: {nets} nets "
          f"({', '.join(f'{count} with {rule}' for rule, count in sorted(nets_by_rule.items()))}), "
          f"{statements} routed entries")
    kinds = ("wire", "via", "rect")
    routes = ("rule", "default", "taper")
    used_routes = [route for route in routes
                   if any(key[0] == route for counts in per_layer.values() for key in counts)]
    header = f"{'layer':<6}" + "".join(f" {route + ' ' + kind:>12}" for route in used_routes for kind in kinds) \
        + "".join(f" {route + ' um':>12}" for route in used_routes)
    print(header)
    totals = defaultdict(int)
    total_length = defaultdict(int)
    for layer in sorted(per_layer, key=lambda name: layer_order.index(name) if name in layer_order else 99):
        counts = per_layer[layer]
        row = f"{layer:<6}"
        for route in used_routes:
            for kind in kinds:
                row += f" {counts[(route, kind)]:>12}"
                totals[(route, kind)] += counts[(route, kind)]
        for route in used_routes:
            row += f" {length[layer][route] / design.units:>12.1f}"
            total_length[route] += length[layer][route]
        print(row)
    row = f"{'all':<6}"
    for route in used_routes:
        for kind in kinds:
            row += f" {totals[(route, kind)]:>12}"
    for route in used_routes:
        row += f" {total_length[route] / design.units:>12.1f}"
    print(row)
    taper_entries = sum(count for key, count in totals.items() if key[0] == "taper")
    print(f"TAPER entries {taper_entries} of {statements}; nets routed all TAPER {all_taper_nets} of {nets}; "
          f"pin stubs (one pin, at most {args.stub_um:g} um of wire) {stubs}; vias and patches without wire {via_pieces}; "
          f"other TAPER pieces {len(faults)} "
          f"on {len(faulty_nets)} nets")
    for name, count, wire, why, touched in faults[:args.show]:
        pins = f" ({', '.join(touched[:2])}{', ...' if len(touched) > 2 else ''})" if touched else ""
        print(f"  {name}: TAPER piece of {count} entries, {wire:.2f} um of wire, {why}{pins}")
    if nets == 0:
        print("trunk_rule: FAIL, no net selected: the trunk carries no rule")
        return 1
    if faults:
        print(f"trunk_rule: FAIL, {len(faulty_nets)} of {nets} trunk nets have TAPER wiring other than pin stubs")
        return 1
    print(f"trunk_rule: PASS, {nets} trunk nets, TAPER only in {stubs} pin stubs and {via_pieces} vias or patches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
