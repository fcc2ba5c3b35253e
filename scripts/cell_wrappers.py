#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Keep the source tree free of bytecode caches.
sys.dont_write_bytecode = True

import netlist

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
PHYSICAL_ONLY = ("FILLER*", "DECAP*", "TAPCELL*")


def kit_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            directions = {}
            for declaration in DECLARATION.finditer(match.group(3)):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            names = [p.strip() for p in match.group(2).split(",")]
            ports[match.group(1)] = [(directions[p], p) for p in names]
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--own", nargs="*", default=[], help="project models that stand in for kit cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
        ports = kit_ports(args.models)
    except (OSError, netlist.NetlistError) as error:
        print(f"cell_wrappers: {error}", file=sys.stderr)
        return 2
    own = set()
    for path in args.own:
        with open(path) as handle:
            own.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    used = {i.cell for m in modules.values() for i in m.instances} - set(modules)

    # WRAPPERS
    text = []
    missing = []
    for cell in sorted(used):
        match = FLAVOUR.match(cell)
        if not match or cell in own:
            continue
        base, flavour = match.groups()
        if any(fnmatch.fnmatch(cell, pattern) for pattern in PHYSICAL_ONLY):
            text.append(f"module {cell};\nendmodule\n")
            continue
        if flavour == "R":
            if base not in ports:
                missing.append(cell)
            continue
        if base not in ports:
            missing.append(cell)
            continue
        names = ", ".join(p for _, p in ports[base])
        lines = [f"module {cell} ({names});"]
        lines += [f"  {direction} {name};" for direction, name in ports[base]]
        connections = ", ".join(f".{p}({p})" for _, p in ports[base])
        lines.append(f"  {base}_ASAP7_75t_R kit_cell ({connections});")
        lines.append("endmodule\n")
        text.append("\n".join(lines))
    if missing:
        print(f"cell_wrappers: no model for {', '.join(missing[:10])}", file=sys.stderr)
        return 2
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
