#!/usr/bin/env python3
import argparse
import re
import sys

# Keep the source tree free of bytecode caches.
sys.dont_write_bytecode = True

import netlist

PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")


class OutlineError(Exception):
    pass


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            body = match.group(3)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            kind = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", body)
            entry = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
            (masters if match.group(1) == "MACRO" else sites)[match.group(2)] = entry
    return masters, sites


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise OutlineError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # DIE
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise OutlineError("no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise OutlineError(f"the die is not a rectangle ({len(points)} points)")
    die_box = (xs[0], ys[0], xs[1], ys[1])

    # CORE FROM ROWS
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M)
    if not rows:
        raise OutlineError("no ROW statements")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise OutlineError(f"site {site} is in no LEF file given")
        width, height, _ = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + (int(count_x) - 1) * int(step_x or 0) / scale + width
        y1 = y0 + (int(count_y) - 1) * int(step_y or 0) / scale + height
        boxes.append((x0, y0, x1, y1))
    # COMPONENTS
    components = []
    body = section(text, "COMPONENTS")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise OutlineError(f"cannot read component {statement[:60]!r}")
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3)) if placed else None
        components.append((match.group(1), match.group(2), location))
    if not components:
        raise OutlineError("no COMPONENTS")
    return die_box, boxes, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--util-target", type=float, default=53.0)
    parser.add_argument("--util-tolerance", type=float, default=3.0)
    parser.add_argument("--max-aspect", type=float, default=1.5)
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        die_box, boxes, components = read_def(args.def_file, sites)
        if args.netlist:
            modules = netlist.read(args.netlist)
            start_counts = netlist.leaf_counts(modules, netlist.top_module(modules))
    except (OSError, OutlineError, netlist.NetlistError) as error:
        print(f"outline: {error}", file=sys.stderr)
        return 2

    # AREAS
    cell_area = 0.0
    macro_area = 0.0
    left_out = 0
    unknown = set()
    for name, master, location in components:
        if master not in masters:
            unknown.add(master)
            continue
        width, height, kind = masters[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
            if location:
                x, y, orient = location
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height))
        elif kind.startswith(PHYSICAL_ONLY):
            left_out += 1
        else:
            cell_area += width * height
    start_area = None
    if args.netlist:
        start_area = 0.0
        for master, count in start_counts.items():
            if master not in masters:
                unknown.add(master)
            elif not masters[master][2].startswith(PHYSICAL_ONLY):
                start_area += count * masters[master][0] * masters[master][1]
    if unknown:
        print(f"outline: masters in no LEF file given: {', '.join(sorted(unknown)[:10])}", file=sys.stderr)
        return 2

    # Rows are cut under macros, so the core is taken as the box around the rows and the placed macros.
    core_box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))
    die_width = die_box[2] - die_box[0]
    die_height = die_box[3] - die_box[1]
    core_width = core_box[2] - core_box[0]
    core_height = core_box[3] - core_box[1]
    core_area = core_width * core_height
    aspect = max(die_width, die_height) / min(die_width, die_height)
    core_aspect = max(core_width, core_height) / min(core_width, core_height)
    utilization = 100.0 * (cell_area + macro_area) / core_area

    # REPORT
    print(f"note: {len(components)} instances, {left_out} fill, decap and tap cells left out of the area; "
          f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"FIGURE die_width_um {die_width:.3f}")
    print(f"FIGURE die_height_um {die_height:.3f}")
    print(f"FIGURE die_area_um2 {die_width * die_height:.1f}")
    print(f"FIGURE core_width_um {core_width:.3f}")
    print(f"FIGURE core_height_um {core_height:.3f}")
    print(f"FIGURE core_area_um2 {core_area:.1f}")
    print(f"FIGURE aspect_ratio {aspect:.3f}")
    print(f"FIGURE utilization_pct {utilization:.1f}")
    judged = utilization
    if start_area is not None:
        judged = 100.0 * start_area / core_area
        print(f"FIGURE start_utilization_pct {judged:.1f}")

    misses = []
    if aspect > args.max_aspect or core_aspect > args.max_aspect:
        misses.append(f"aspect ratio {aspect:.3f} (core {core_aspect:.3f}) is over {args.max_aspect:g}")
    if not (die_box[0] <= core_box[0] and die_box[1] <= core_box[1]
            and core_box[2] <= die_box[2] and core_box[3] <= die_box[3]):
        misses.append("the rows reach outside the die")
    if abs(judged - args.util_target) > args.util_tolerance:
        misses.append(f"{'starting ' if start_area is not None else ''}utilization {judged:.1f}% "
                      f"is not within {args.util_tolerance:g} points of {args.util_target:g}%")
    for miss in misses:
        print(f"outline: FAIL, {miss}")
    if misses:
        return 1
    print("outline: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
