#!/usr/bin/env python3

import argparse
import math
import re
import sys
import time
from collections import defaultdict

from trunk_rule import Design, InputError, def_tokens, open_text, orient_point, parse_net, read_lefs, take_statement

# The middle part is optional because the root's net is clock_root_net.
TRUNK_NET = re.compile(r"^clock_(root|centre|half|node)(_.*)?_net$")
TRUNK_CELL = re.compile(r"^clock_(root$|(centre|half|node|tap)_)")
MACRO_CLOCK_BUFFER = re.compile(r"_sram_clock\d*$")  # the buffer command appends a number
CLOCK_PIN = "clk"
LEVELS = ("node", "half", "centre", "root")
TREE_RULE = "clock_trunk"
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")

# COLOURS
BACKGROUND = "#000000"
LEVEL_COLOUR = {"root": 0xff3b30, "centre": 0xffa31a, "half": 0x4cd964, "node": 0x38b6ff}
# Warm at the root and cool towards the leaves, with neighbouring levels far apart in hue or
# lightness. A tree deeper than the list repeats its colours.
TREE_COLOURS = (0xff3b30, 0xff9f0a, 0xffe620, 0xa0e632, 0x1fbf4f, 0x00d2c0, 0x5ac8fa, 0x1e64ff,
                0xa070ff, 0xff4fd8, 0xffb0a0, 0xc8ffa0)
TAP_COLOUR = 0xff5cf0
MACRO_BUFFER_COLOUR = 0xffffff
MACRO_PIN_COLOUR = 0xffffff
MACRO_COLOUR = 0x2c2c36
MACRO_FRAME = 0x7a7a88
REGION_COLOUR = 0x8c7c30
REGION_FRAME = 0xc8b450
PIN_COLOUR = 0xffffff
TEXT_COLOUR = 0xe6e6e6
MACRO_NET_COLOUR = 0xffffff

# Sizes in pixels at the reference width. Every other width scales the whole drawing.
REFERENCE_WIDTH = 1600
WIRE_PX = 6
BUFFER_PX = 13
TAP_PX = 19
MACRO_BUFFER_PX = 14
MACRO_PIN_PX = 7
MACRO_NET_PX = 3
PIN_PX = 22
TEXT_PX = 18
TREE_TEXT_PX = 26  # the tree is drawn without oversampling, which closes the digits of smaller text
MARGIN_PX = 12
LEGEND_PX = 48


def level_of(name):
    for level in LEVELS:
        if name == f"clock_{level}" or name.startswith(f"clock_{level}_"):
            return level
    return None


def level_colours(count):
    return [TREE_COLOURS[level % len(TREE_COLOURS)] for level in range(count)]


# DEF

class Floorplan(Design):
    def __init__(self):
        super().__init__()
        self.die = None
        self.regions = {}
        self.net_lines = {}
        self.connections = {}


class Centrelines:
    """Geometry for parse_wiring that gives wires without width and vias as points."""

    def __init__(self, known_vias):
        self.known_vias = known_vias

    def half_width(self, layer, rule):
        return 0

    def via_shapes(self, via, layer):
        if via not in self.known_vias:
            raise InputError(f"'{via}' is neither a via of the DEF or LEF nor a wiring keyword")
        return [(layer, (0, 0, 0, 0))]


def points_of(tokens):
    values = [token for token in tokens if token not in ("(", ")")]
    if len(values) % 2 or not values:
        raise ValueError("odd or missing coordinates")
    return [(int(values[i]), int(values[i + 1])) for i in range(0, len(values), 2)]


# Sections read in full or in part. Every other section is passed over to its END line.
READ_SECTIONS = ("VIAS", "REGIONS", "COMPONENTS", "PINS", "NETS")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEGINEXT")


def trunk_wanted(section, name, master):
    if section == "COMPONENTS":
        return master.startswith("fakeram") or bool(TRUNK_CELL.match(name) or MACRO_CLOCK_BUFFER.search(name))
    if section == "NETS":
        return bool(TRUNK_NET.match(name))
    if section == "PINS":
        return name == CLOCK_PIN
    return True


# The tree's cells are known only from the nets, which come after COMPONENTS. The first pass keeps
# the macros and the pins of every net, and read_components reads the cells in a second pass.
def tree_wanted(section, name, master):
    if section == "COMPONENTS":
        return master.startswith("fakeram")
    if section == "PINS":
        return name == CLOCK_PIN
    return True


def tree_nets(rule):
    """Records the pins of every net and keeps the wiring of the nets with the rule and of the nets
    to a macro clock pin."""

    def keep(plan, header):
        tokens = def_tokens(header)
        connections = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            end = tokens.index(")", i)
            connections.append((tokens[i + 1], tokens[i + 2]))
            i = end + 1
        plan.connections[tokens[1]] = connections
        if any(tokens[j] == "NONDEFAULTRULE" and tokens[j + 1] == rule for j in range(i, len(tokens) - 1)):
            return True
        return any(pin == CLOCK_PIN and plan.components.get(component, ("",))[0].startswith("fakeram")
                   for component, pin in connections)

    return keep


def read_def(path, wanted, keep_net=None):
    plan = Floorplan()
    try:
        handle = open_text(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    section = None
    skipping = False
    heading = False
    statement = []
    start = 0
    number = 0
    with handle:
        try:
            for number, line in enumerate(handle, 1):
                # Fast path: lines of statements that are not drawn end at the first line with ';'.
                if skipping:
                    if line.rstrip().endswith(";"):
                        skipping = False
                    continue

                if section in SKIPPED_SECTIONS:
                    if line.lstrip().startswith("END ") and line.split()[1] == section:
                        section = None
                    continue

                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue

                if section is None:
                    words = stripped.split()
                    head = words[0]
                    if head == "UNITS":
                        plan.units = int(words[3])
                    elif head == "DIEAREA":
                        corners = points_of(def_tokens(stripped)[1:-1])
                        xs = [x for x, _ in corners]
                        ys = [y for _, y in corners]
                        plan.die = (min(xs), min(ys), max(xs), max(ys))
                    elif head in READ_SECTIONS or head in SKIPPED_SECTIONS:
                        section = head
                    elif head == "END" and len(words) > 1 and words[1] in READ_SECTIONS:
                        raise ValueError(f"END {words[1]} outside its section")
                    elif not stripped.endswith(";") and head != "END":
                        skipping = True
                    continue

                if not statement:
                    if stripped.startswith("END "):
                        if stripped.split()[1] != section:
                            raise ValueError(f"{stripped} inside the {section} section")
                        section = None
                        continue
                    if not stripped.startswith("- "):
                        raise ValueError(f"statement in {section} does not start with '-'")
                    words = stripped.split(None, 3)
                    name = words[1]
                    master = words[2] if len(words) > 2 else ""
                    if not wanted(section, name, master):
                        skipping = not stripped.endswith(";")
                        continue
                    start = number
                    heading = section == "NETS" and keep_net is not None
                statement.append(stripped)

                # Net header: the pins and options before the wiring
                if heading:
                    wiring = WIRING.search(stripped)
                    if wiring or stripped.endswith(";"):
                        heading = False
                        last = stripped[:wiring.start()] if wiring else stripped
                        if not keep_net(plan, " ".join(statement[:-1] + [last])):
                            statement = []
                            skipping = not stripped.endswith(";")
                            continue

                if stripped.endswith(";"):
                    take(plan, section, " ".join(statement), start)
                    statement = []
        except (ValueError, IndexError, KeyError, TypeError) as error:
            raise InputError(f"cannot parse line {number} of {path}: {error}")
    if section is not None or statement or skipping:
        raise InputError(f"DEF {path} ends inside its {section or 'last'} statement or section")
    if plan.die is None:
        raise InputError(f"DEF {path} has no DIEAREA")
    return plan


def read_components(path, names):
    cells = Design()
    try:
        handle = open_text(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    inside = False
    statement = []
    start = 0
    number = 0
    with handle:
        try:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not inside:
                    inside = stripped.startswith("COMPONENTS ")
                    continue
                if not statement:
                    if stripped.startswith("END COMPONENTS"):
                        break
                    if not stripped.startswith("- ") or stripped.split(None, 2)[1] not in names:
                        continue
                    start = number
                statement.append(stripped)
                if stripped.endswith(";"):
                    take(cells, "COMPONENTS", " ".join(statement), start)
                    statement = []
        except (ValueError, IndexError, KeyError, TypeError) as error:
            raise InputError(f"cannot parse line {number} of {path}: {error}")
    missing = sorted(set(names) - set(cells.components))
    if missing:
        raise InputError(f"{len(missing)} components on nets of {path} are not in its COMPONENTS section, "
                         f"such as {missing[0]}")
    return cells.components


def take(plan, section, text, start):
    if section == "NETS":
        name = text.split(None, 2)[1]
        plan.nets.append(text)
        plan.net_lines[name] = start
        return
    tokens = def_tokens(text)
    if section == "VIAS":
        plan.def_vias[tokens[1]] = None
        return
    if section == "REGIONS":
        end = tokens.index("+") if "+" in tokens else tokens.index(";")
        plan.regions[tokens[1]] = points_of(tokens[2:end])
        return
    if section == "COMPONENTS" and not any(word in tokens for word in ("PLACED", "FIXED", "COVER")):
        raise ValueError(f"component {tokens[1]} is not placed")
    if section == "PINS" and "PORT" not in tokens and "LAYER" not in tokens:
        raise ValueError(f"pin {tokens[1]} has no shape")
    take_statement(plan, section, tokens)


# PLACEMENT

def placed_box(name, placement, lef_macros, units):
    master, x, y, orient = placement
    if master not in lef_macros:
        raise InputError(f"master {master} of {name} is in no LEF given")
    width, height = (round(size * units) for size in lef_macros[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_boxes(plan, lef_macros):
    macros = []
    cells = []
    for name, (master, x, y, orient) in plan.components.items():
        box = placed_box(name, (master, x, y, orient), lef_macros, plan.units)
        if master.startswith("fakeram"):
            macros.append((name, macro_clock_pin(lef_macros[master], x, y, orient, plan.units), box))
        else:
            cells.append((name, box))
    return macros, cells


def macro_clock_pin(macro, x, y, orient, units):
    shapes = macro["pins"].get(CLOCK_PIN)
    if not shapes:
        return None
    _, x1, y1, x2, y2 = shapes[0]
    origin_x, origin_y = macro["origin"]
    pin_x, pin_y = orient_point((x1 + x2) / 2 + origin_x, (y1 + y2) / 2 + origin_y, *macro["size"], orient)
    return (x + pin_x * units, y + pin_y * units)


# TREE

def tree_levels(plan, placements, lef_macros):
    """The level of every net that the clock pin reaches through buffers and inverters, which is the
    number of such cells from the pin, and the cell that drives each net."""
    def direction(component, pin):
        master = placements[component][0]
        if master not in lef_macros:
            raise InputError(f"master {master} of {component} is in no LEF given")
        return lef_macros[master]["dirs"].get(pin)

    def passes(component):
        directions = list(lef_macros[placements[component][0]]["dirs"].values())
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    outputs = defaultdict(list)
    drivers = {}
    for net, connections in plan.connections.items():
        for component, pin in connections:
            if component != "PIN" and direction(component, pin) == "OUTPUT":
                outputs[component].append(net)
                drivers.setdefault(net, component)

    levels = {net: 0 for net, connections in plan.connections.items() if ("PIN", CLOCK_PIN) in connections}
    queue = list(levels)
    for net in queue:
        for component, pin in plan.connections[net]:
            if component == "PIN" or direction(component, pin) != "INPUT" or not passes(component):
                continue
            for child in outputs[component]:
                if child not in levels:
                    levels[child] = levels[net] + 1
                    queue.append(child)
    return levels, drivers


# DRAWING

class Canvas:
    def __init__(self, db, units, dbu_per_px):
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("clock")
        self.px = dbu_per_px
        self.styles = []

    def layer(self, name, colour, fill=True, frame=None, dither=0, frame_px=1):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((len(self.styles) + 1, colour, fill, frame if frame is not None else colour, dither, frame_px))
        return self.top.shapes(index)

    def box(self, shapes, x1, y1, x2, y2):
        shapes.insert(self.db.Box(round(x1), round(y1), round(x2), round(y2)))

    def polygon(self, shapes, points):
        shapes.insert(self.db.Polygon([self.db.Point(round(x), round(y)) for x, y in points]))

    def square(self, shapes, x, y, size_px):
        half = size_px * self.px / 2
        self.box(shapes, x - half, y - half, x + half, y + half)

    def diamond(self, shapes, x, y, size_px):
        half = size_px * self.px / 2
        self.polygon(shapes, [(x, y - half), (x + half, y), (x, y + half), (x - half, y)])

    def circle(self, shapes, x, y, size_px):
        radius = size_px * self.px / 2
        self.polygon(shapes, [(x + radius * math.cos(step * math.pi / 12), y + radius * math.sin(step * math.pi / 12))
                              for step in range(24)])

    def triangle(self, shapes, x, y, size_px):
        half = size_px * self.px / 2
        self.polygon(shapes, [(x - half, y), (x + half, y), (x, y + 1.6 * half)])

    def text(self, shapes, x, y, string, size_px):
        generator = self.db.TextGenerator.default_generator()
        magnification = size_px * self.px * self.layout.dbu / generator.dheight()
        region = generator.text(string, self.layout.dbu, magnification)
        shapes.insert(region.moved(round(x), round(y)))
        return region.bbox().width()

    def save(self, lay, path, view_box, width, height, oversampling=2):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, colour, fill, frame, dither, frame_px in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = dither if fill else 1
            properties.width = frame_px
            view.insert_layer(view.end_layers(), properties)
        dbu = self.layout.dbu
        target = self.db.DBox(view_box[0] * dbu, view_box[1] * dbu, view_box[2] * dbu, view_box[3] * dbu)
        view.save_image_with_options(path, width, height, 0, oversampling, 0, target, False)


def frame(plan, width, legend_rows):
    x1, y1, x2, y2 = plan.die
    dbu_per_px = (x2 - x1) / (REFERENCE_WIDTH - 2 * MARGIN_PX)
    view_box = (x1 - MARGIN_PX * dbu_per_px, y1 - (MARGIN_PX + legend_rows * LEGEND_PX) * dbu_per_px,
                x2 + MARGIN_PX * dbu_per_px, y2 + MARGIN_PX * dbu_per_px)
    height = round((view_box[3] - view_box[1]) / dbu_per_px * width / REFERENCE_WIDTH)
    return dbu_per_px, view_box, height


def draw_floorplan(canvas, plan, macros, die, regions, macro_shapes, macro_pins):
    canvas.box(die, *plan.die)
    for corners in plan.regions.values():
        for a, b in zip(corners[0::2], corners[1::2]):
            canvas.box(regions, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
    for _, pin_point, box in macros:
        canvas.box(macro_shapes, *box)
        if pin_point:
            canvas.square(macro_pins, *pin_point, MACRO_PIN_PX)


def draw(db, lay, plan, macros, cells, trunk, width, path):
    dbu_per_px, view_box, height = frame(plan, width, 1)
    canvas = Canvas(db, plan.units, dbu_per_px)

    # Lower layers first, since the view draws each layer over the ones before it
    regions = canvas.layer("regions", REGION_COLOUR, dither=2, frame=REGION_FRAME, frame_px=2)
    macro_shapes = canvas.layer("macros", MACRO_COLOUR, frame=MACRO_FRAME)
    die = canvas.layer("die", 0xb0b0b0, fill=False, frame_px=2)
    wires = {level: canvas.layer(f"trunk_{level}", LEVEL_COLOUR[level]) for level in LEVELS}
    taps = canvas.layer("taps", TAP_COLOUR, frame=0x000000)
    buffers = {level: canvas.layer(f"buffer_{level}", LEVEL_COLOUR[level], frame=0x000000) for level in LEVELS}
    macro_buffers = canvas.layer("macro_buffers", MACRO_BUFFER_COLOUR, frame=0x000000)
    macro_pins = canvas.layer("macro_pins", MACRO_PIN_COLOUR)
    pin = canvas.layer("pin", PIN_COLOUR, frame=0x000000)
    labels = canvas.layer("labels", TEXT_COLOUR)

    # FLOORPLAN
    draw_floorplan(canvas, plan, macros, die, regions, macro_shapes, macro_pins)

    # TRUNK WIRING
    half = WIRE_PX * dbu_per_px / 2
    for level, shapes in trunk:
        for _, (a, b, c, d) in shapes:
            canvas.box(wires[level], a - half, b - half, c + half, d + half)

    # CELLS AND PIN
    for name, (a, b, c, d) in cells:
        x, y = (a + c) / 2, (b + d) / 2
        if name.startswith("clock_tap_"):
            canvas.diamond(taps, x, y, TAP_PX)
        elif MACRO_CLOCK_BUFFER.search(name):
            canvas.circle(macro_buffers, x, y, MACRO_BUFFER_PX)
        else:
            canvas.square(buffers[level_of(name)], x, y, BUFFER_PX)
    for _, a, b, c, d in plan.pins[CLOCK_PIN]:
        canvas.triangle(pin, (a + c) / 2, plan.die[1], PIN_PX)

    # LEGEND
    x = plan.die[0]
    y = plan.die[1] - (LEGEND_PX - (LEGEND_PX - TEXT_PX) / 2) * dbu_per_px
    middle = y + TEXT_PX * dbu_per_px * 0.45
    gap = TEXT_PX * dbu_per_px
    for level in reversed(LEVELS):
        canvas.box(wires[level], x, middle - half, x + 2 * gap, middle + half)
        canvas.square(buffers[level], x + gap, middle, BUFFER_PX)
        x += 2.5 * gap
        x += canvas.text(labels, x, y, level, TEXT_PX) + gap
    for shapes, marker, size, label in ((taps, canvas.diamond, TAP_PX, "tap"),
                                        (macro_buffers, canvas.circle, MACRO_BUFFER_PX, "macro clock buffer"),
                                        (macro_pins, canvas.square, MACRO_PIN_PX, "macro clk pin"),
                                        (pin, canvas.triangle, PIN_PX, CLOCK_PIN)):
        anchor = middle - (size * dbu_per_px * 0.5 if marker == canvas.triangle else 0)
        marker(shapes, x + gap / 2, anchor, size)
        x += 1.5 * gap
        x += canvas.text(labels, x, y, label, TEXT_PX) + gap
    for shapes, label in ((macro_shapes, "macro"), (regions, "bank region")):
        canvas.box(shapes, x, y, x + 1.5 * gap, y + TEXT_PX * dbu_per_px)
        x += 2 * gap
        x += canvas.text(labels, x, y, label, TEXT_PX) + gap

    canvas.save(lay, path, view_box, width, height)
    return height


def draw_tree(db, lay, plan, macros, tree, width, path):
    dbu_per_px, view_box, height = frame(plan, width, 2)
    canvas = Canvas(db, plan.units, dbu_per_px)
    colours = level_colours(tree["depth"] + 1)

    # Lower layers first, and the deeper levels before the upper tree, whose long wires stay on top
    regions = canvas.layer("regions", REGION_COLOUR, dither=2, frame=REGION_FRAME, frame_px=2)
    macro_shapes = canvas.layer("macros", MACRO_COLOUR, frame=MACRO_FRAME)
    die = canvas.layer("die", 0xb0b0b0, fill=False, frame_px=2)
    macro_wires = canvas.layer("macro_nets", MACRO_NET_COLOUR)
    wires = {level: canvas.layer(f"tree_{level}", colours[level]) for level in reversed(range(len(colours)))}
    buffers = {level: canvas.layer(f"buffer_{level}", colours[level], frame=0x000000)
               for level in reversed(range(len(colours)))}
    macro_buffers = canvas.layer("macro_buffers", MACRO_BUFFER_COLOUR, frame=0x000000)
    macro_pins = canvas.layer("macro_pins", MACRO_PIN_COLOUR)
    pin = canvas.layer("pin", PIN_COLOUR, frame=0x000000)
    labels = canvas.layer("labels", TEXT_COLOUR)

    # FLOORPLAN
    draw_floorplan(canvas, plan, macros, die, regions, macro_shapes, macro_pins)

    # WIRING
    half = WIRE_PX * dbu_per_px / 2
    for level, shapes in tree["wiring"]:
        for _, (a, b, c, d) in shapes:
            canvas.box(wires[level], a - half, b - half, c + half, d + half)
    thin = MACRO_NET_PX * dbu_per_px / 2
    for shapes in tree["macro_wiring"]:
        for _, (a, b, c, d) in shapes:
            canvas.box(macro_wires, a - thin, b - thin, c + thin, d + thin)

    # CELLS AND PIN
    for level, (x, y) in tree["buffers"]:
        canvas.square(buffers[level], x, y, BUFFER_PX)
    for x, y in tree["macro_buffers"]:
        canvas.circle(macro_buffers, x, y, MACRO_BUFFER_PX)
    for _, a, b, c, d in plan.pins[CLOCK_PIN]:
        canvas.triangle(pin, (a + c) / 2, plan.die[1], PIN_PX)

    # LEGEND
    gap = TREE_TEXT_PX * dbu_per_px
    x = plan.die[0]
    y = plan.die[1] - (LEGEND_PX - (LEGEND_PX - TREE_TEXT_PX) / 2) * dbu_per_px
    middle = y + TREE_TEXT_PX * dbu_per_px * 0.45
    x += canvas.text(labels, x, y, "level", TREE_TEXT_PX) + gap
    for level in range(len(colours)):
        canvas.box(wires[level], x, middle - half, x + 1.6 * gap, middle + half)
        if level:
            canvas.square(buffers[level], x + 0.8 * gap, middle, BUFFER_PX)
        x += 2 * gap
        x += canvas.text(labels, x, y, str(level), TREE_TEXT_PX) + gap

    x = plan.die[0]
    y -= LEGEND_PX * dbu_per_px
    middle -= LEGEND_PX * dbu_per_px
    canvas.box(macro_wires, x, middle - thin, x + 1.6 * gap, middle + thin)
    canvas.circle(macro_buffers, x + 0.8 * gap, middle, MACRO_BUFFER_PX)
    x += 2 * gap
    x += canvas.text(labels, x, y, "macro clock buffer and net", TREE_TEXT_PX) + gap
    for shapes, marker, size, label in ((macro_pins, canvas.square, MACRO_PIN_PX, "macro clk pin"),
                                        (pin, canvas.triangle, PIN_PX, CLOCK_PIN)):
        anchor = middle - (size * dbu_per_px * 0.5 if marker == canvas.triangle else 0)
        marker(shapes, x + gap / 2, anchor, size)
        x += 1.5 * gap
        x += canvas.text(labels, x, y, label, TREE_TEXT_PX) + gap
    for shapes, label in ((macro_shapes, "macro"), (regions, "bank region")):
        canvas.box(shapes, x, y, x + 1.5 * gap, y + TREE_TEXT_PX * dbu_per_px)
        x += 2 * gap
        x += canvas.text(labels, x, y, label, TREE_TEXT_PX) + gap

    # Drawn without oversampling, so that the picture holds only the colours above. Smoothed edges
    # add hundreds of shades, and a reduction to 64 colours then merges the levels with little wire.
    canvas.save(lay, path, view_box, width, height, oversampling=1)
    return height


# PICTURES

def parse_nets(plan, geometry, path):
    nets = []
    for text in plan.nets:
        name = text.split(None, 2)[1]
        try:
            nets.append(parse_net(text, geometry))
        except (InputError, ValueError, IndexError, KeyError, TypeError) as error:
            raise InputError(f"cannot parse net {name} from line {plan.net_lines[name]} of {path}: {error}")
    return nets


def trunk_picture(db, lay, args, lef_vias, lef_macros):
    plan = read_def(args.def_file, trunk_wanted)
    macros, cells = placed_boxes(plan, lef_macros)
    if not macros:
        raise InputError(f"no macro (fakeram master) in the COMPONENTS section of {args.def_file}")
    if not plan.nets:
        raise InputError(f"no trunk net (name matching {TRUNK_NET.pattern}) in the NETS section of {args.def_file}")
    if not plan.pins.get(CLOCK_PIN):
        raise InputError(f"no placed pin {CLOCK_PIN} in the PINS section of {args.def_file}")

    geometry = Centrelines(set(plan.def_vias) | set(lef_vias))
    trunk = []
    counts = {level: [0, 0, 0] for level in LEVELS}  # nets, routed entries, wire length
    unrouted = []
    for name, _, _, entries in parse_nets(plan, geometry, args.def_file):
        level = TRUNK_NET.match(name).group(1)
        shapes = [shape for entry in entries for shape in entry.shapes]
        if not shapes:
            unrouted.append(name)
        trunk.append((level, shapes))
        counts[level][0] += 1
        counts[level][1] += len(entries)
        counts[level][2] += sum(entry.length for entry in entries)
    if len(unrouted) == len(plan.nets):
        raise InputError(f"none of the {len(plan.nets)} trunk nets of {args.def_file} has routed wiring")

    try:
        height = draw(db, lay, plan, macros, cells, trunk, args.width, args.out)
    except RuntimeError as error:
        raise InputError(f"cannot write {args.out}: {error}")

    taps = sum(1 for name, _ in cells if name.startswith("clock_tap_"))
    macro_buffers = sum(1 for name, _ in cells if MACRO_CLOCK_BUFFER.search(name))
    lines = []
    for level in reversed(LEVELS):
        nets, entries, length = counts[level]
        lines.append(f"  {level:<7} {nets:>3} nets {entries:>5} routed entries {length / plan.units:>8.1f} um of wire")
    lines.append(f"  {len(cells) - taps - macro_buffers} trunk buffers, {taps} taps, {macro_buffers} macro clock buffers, "
                 f"{len(macros)} macros, {len(plan.regions)} regions")
    if unrouted:
        lines.append(f"  not routed: {', '.join(unrouted)}")
    return lines, height


def tree_picture(db, lay, args, lef_vias, lef_macros):
    plan = read_def(args.def_file, tree_wanted, tree_nets(args.rule))
    macros, _ = placed_boxes(plan, lef_macros)
    if not macros:
        raise InputError(f"no macro (fakeram master) in the COMPONENTS section of {args.def_file}")
    geometry = Centrelines(set(plan.def_vias) | set(lef_vias))
    nets = parse_nets(plan, geometry, args.def_file)
    ruled = [(name, connections, entries) for name, connections, rule, entries in nets if rule == args.rule]
    if not ruled:
        raise InputError(f"no net with the rule {args.rule} (NONDEFAULTRULE) in the NETS section of {args.def_file}")
    if not plan.pins.get(CLOCK_PIN):
        raise InputError(f"no placed pin {CLOCK_PIN} in the PINS section of {args.def_file}")

    names = {component for connections in plan.connections.values() for component, _ in connections}
    placements = dict(plan.components)
    placements.update(read_components(args.def_file, names - {"PIN"} - set(plan.components)))
    levels, drivers = tree_levels(plan, placements, lef_macros)

    def centre(component):
        a, b, c, d = placed_box(component, placements[component], lef_macros, plan.units)
        return ((a + c) / 2, (b + d) / 2)

    # Tree nets by level, with the cells that drive them
    tree = {"wiring": [], "macro_wiring": [], "buffers": [], "macro_buffers": []}
    counts = defaultdict(lambda: [0, 0, 0])  # nets, routed entries, wire length
    unrouted = []
    buffers = {}
    for name, _, entries in ruled:
        if name not in levels:
            raise InputError(f"net {name} has the rule {args.rule} but is not reached from pin {CLOCK_PIN} "
                             f"through buffers and inverters in {args.def_file}")
        level = levels[name]
        shapes = [shape for entry in entries for shape in entry.shapes]
        if not shapes:
            unrouted.append(name)
        tree["wiring"].append((level, shapes))
        counts[level][0] += 1
        counts[level][1] += len(entries)
        counts[level][2] += sum(entry.length for entry in entries)
        if name in drivers:
            buffers[drivers[name]] = level
    if len(unrouted) == len(ruled):
        raise InputError(f"none of the {len(ruled)} nets with the rule {args.rule} in {args.def_file} has routed wiring")
    tree["depth"] = max(counts)
    tree["buffers"] = [(level, centre(component)) for component, level in buffers.items()]

    # Macro clock nets
    ruled_names = {name for name, _, _ in ruled}
    macro_buffers = set()
    macro_length = 0
    macro_nets = 0
    for name, _, _, entries in nets:
        if name in ruled_names:
            continue
        macro_nets += 1
        tree["macro_wiring"].append([shape for entry in entries for shape in entry.shapes])
        macro_length += sum(entry.length for entry in entries)
        if name in drivers:
            macro_buffers.add(drivers[name])
    tree["macro_buffers"] = [centre(component) for component in sorted(macro_buffers)]

    try:
        height = draw_tree(db, lay, plan, macros, tree, args.width, args.out)
    except RuntimeError as error:
        raise InputError(f"cannot write {args.out}: {error}")

    lines = []
    for level in sorted(counts):
        nets_at, entries, length = counts[level]
        lines.append(f"  level {level:>2} {nets_at:>3} nets {entries:>5} routed entries {length / plan.units:>8.1f} um of wire")
    lines.append(f"  {len(ruled)} nets with the rule {args.rule}, {len(buffers)} tree buffers driving them")
    lines.append(f"  {len(macro_buffers)} macro clock buffers on {macro_nets} nets to macro {CLOCK_PIN} pins "
                 f"({macro_length / plan.units:.1f} um of wire), {len(macros)} macros, {len(plan.regions)} regions")
    if unrouted:
        lines.append(f"  not routed: {', '.join(unrouted)}")
    return lines, height


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Draws the clock distribution of a routed DEF over its floorplan as a PNG.")
    parser.add_argument("--tree", required=True, choices=("builder", "trunk"),
                        help="the tree builder's tree, drawn from the nets with the rule, or the drawn trunk")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF (may be gzipped)")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels (default 1600)")
    parser.add_argument("--rule", default=TREE_RULE, help=f"non-default rule of the builder's upper tree nets (default {TREE_RULE})")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        print(f"clock_picture: ERROR {sys.executable} cannot import klayout.db and klayout.lay: {error}")
        return 2

    try:
        if args.width < 400:
            raise InputError(f"width {args.width} is below 400 pixels")
        _, lef_vias, lef_macros, _ = read_lefs(args.lef)
        if args.tree == "trunk":
            lines, height = trunk_picture(db, lay, args, lef_vias, lef_macros)
        else:
            lines, height = tree_picture(db, lay, args, lef_vias, lef_macros)
    except InputError as error:
        print(f"clock_picture: ERROR {error}")
        return 1

    print(f"clock_picture: {args.def_file}")
    for line in lines:
        print(line)
    print(f"clock_picture: wrote {args.out} ({args.width} x {height} px) in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
