#!/usr/bin/env python3
import argparse
import json
import os
import sys


def relocate(value, root):
    if isinstance(value, str):
        moved = os.path.join(root, value)
        return moved if os.path.isfile(moved) else value
    if isinstance(value, list):
        return [relocate(item, root) for item in value]
    return value


def main():
    parser = argparse.ArgumentParser(description="point a design file's sources at a patched copy of the tree")
    parser.add_argument("design")
    parser.add_argument("--root", required=True, help="copy of the tree, relative to the project's root")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = relocate(design["files"], args.root)
    design["model"] = relocate(design["model"], args.root)
    design["bench"]["files"] = relocate(design["bench"]["files"], args.root)
    moved = sum(1 for path in design["files"] + design["bench"]["files"] + [design["model"]]
                if path.startswith(os.path.join(args.root, "")))
    if moved == 0:
        sys.exit(f"relocate_design: no source of {args.design} lies under {args.root}")
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"relocate_design: {moved} paths point into {args.root}")


if __name__ == "__main__":
    main()
