#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


def sections(path):
    """Components with master and place, and a digest of each net's text."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = COMPONENT.match(text)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
                else:
                    components[text.split()[1]] = (text.split()[2], None, None, None)
            else:
                nets[text.split()[1]] = hashlib.sha1(text.encode()).hexdigest()
    return components, nets


def read_names(path):
    if not path:
        return set()
    with open(path) as file:
        return {line.strip() for line in file if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the layout after the ECO")
    parser.add_argument("--patched", help="file of start cells that the patch removes or changes, one a line")
    parser.add_argument("--rerouted", help="file of nets that the ECO routes anew, one a line")
    parser.add_argument("--fill", action="append", default=None, help="masters placed again at the finish")
    args = parser.parse_args()
    fill = args.fill or ["FILLER*"]

    try:
        start, start_nets = sections(args.start)
        final, final_nets = sections(args.final)
        patched = read_names(args.patched)
        routed = read_names(args.rerouted)
    except OSError as error:
        print(f"eco_changes: {error}", file=sys.stderr)
        return 2
    if not start or not final:
        print("eco_changes: a DEF holds no components", file=sys.stderr)
        return 2

    def is_fill(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in fill)

    start_cells = {name: cell for name, cell in start.items() if not is_fill(cell[0])}
    final_cells = {name: cell for name, cell in final.items() if not is_fill(cell[0])}
    kept = start_cells.keys() & final_cells.keys()
    moved = sorted(name for name in kept if start_cells[name][1:] != final_cells[name][1:])
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    removed = sorted(start_cells.keys() - final_cells.keys())
    added = sorted(final_cells.keys() - start_cells.keys())
    rerouted = sorted(name for name in start_nets.keys() & final_nets.keys() if start_nets[name] != final_nets[name])
    disturbed = [name for name in rerouted if name not in routed]
    failures = [(word, name) for word, names in (("moved", moved), ("resized", resized), ("removed", removed))
                for name in names if name not in patched]

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"start_cells_moved {len(moved)}")
    print(f"start_cells_resized {len(resized)}")
    print(f"start_cells_of_the_patch {len(patched)}")
    print(f"nets_added {len(final_nets.keys() - start_nets.keys())}")
    print(f"nets_removed {len(start_nets.keys() - final_nets.keys())}")
    print(f"start_nets_rerouted {len(rerouted)}")
    print(f"start_nets_rerouted_beside_the_eco {len(disturbed)}")
    for word, name in failures:
        print(f"{word} {name} {start_cells[name]} -> {final_cells.get(name)}")
    for name in disturbed:
        print(f"beside {name}")
    print("FAIL: start cells moved, resized or removed outside the patch" if failures
          else "PASS: no start cell moved, resized or removed outside the patch")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
