#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Keep the source tree free of bytecode caches.
sys.dont_write_bytecode = True

import netlist

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = ("FILLER*", "DECAP*", "TAPCELL*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--max-pct", type=float, default=35.0)
    parser.add_argument("--macro", action="append", default=None)
    args = parser.parse_args()
    macros = args.macro or ["fakeram*"]

    try:
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
    except (OSError, netlist.NetlistError) as error:
        print(f"slvt_share: {error}", file=sys.stderr)
        return 2
    counts = netlist.leaf_counts(modules, top)

    # CLASSIFY CELLS
    by_flavour = {}
    macro_count = 0
    physical_count = 0
    unknown = []
    for cell, count in counts.items():
        if any(fnmatch.fnmatch(cell, pattern) for pattern in macros):
            macro_count += count
        elif any(fnmatch.fnmatch(cell, pattern) for pattern in PHYSICAL_ONLY):
            physical_count += count
        elif STANDARD_CELL.match(cell):
            flavour = STANDARD_CELL.match(cell).group(1)
            by_flavour[flavour] = by_flavour.get(flavour, 0) + count
        else:
            unknown.append(cell)
    if unknown:
        print(f"slvt_share: cells of no known kind: {', '.join(sorted(unknown)[:10])}", file=sys.stderr)
        return 2
    total = sum(by_flavour.values())
    if total == 0:
        print("slvt_share: no standard cells in the netlist", file=sys.stderr)
        return 2

    # REPORT
    share = 100.0 * by_flavour.get("SL", 0) / total
    flavours = ", ".join(f"{name} {by_flavour[name]}" for name in sorted(by_flavour))
    print(f"note: {total} standard cells counted ({flavours}); "
          f"left out are {macro_count} macro and {physical_count} fill, tap or decap instances")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    if share > args.max_pct:
        print(f"slvt_share: FAIL, {share:.1f}% SLVT is over {args.max_pct:g}%")
        return 1
    print(f"slvt_share: PASS, at most {args.max_pct:g}% allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
