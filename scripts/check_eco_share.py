#!/usr/bin/env python3
"""Share of instances that an ECO revision added or moved."""

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    cells = {}
    inside = False
    with open(path) as definition:
        for line in definition:
            line = line.strip()
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if not inside or not line.startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed component line: {line.strip()}")
            name, master, x, y, orient = match.groups()
            cells[name] = (master, x, y, orient)
    raise ValueError(f"{path}: no END COMPONENTS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base's final database")
    parser.add_argument("revision", help="DEF of the revision's final database")
    parser.add_argument("--limit", type=float, default=0.01, help="largest share of the base's instances")
    args = parser.parse_args()

    print(f"reading {args.base} and {args.revision}", flush=True)
    try:
        base = components(args.base)
        revision = components(args.revision)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    # Fill, decap and tap cells are left out on both sides
    def counted(cells):
        return {name: cell for name, cell in cells.items() if not FILL.match(cell[0])}

    base_cells = counted(base)
    revision_cells = counted(revision)
    if not base_cells:
        print("FAIL  the base has no instances")
        return 1

    added = [name for name in revision_cells if name not in base_cells]
    removed = [name for name in base_cells if name not in revision_cells]
    resized = [name for name in revision_cells
               if name in base_cells and revision_cells[name][0] != base_cells[name][0]]
    moved = [name for name in revision_cells
             if name in base_cells and revision_cells[name][1:] != base_cells[name][1:]]
    share = (len(added) + len(moved)) / len(base_cells)

    print(f"base instances {len(base_cells)}, fill, decap and taps left out")
    print(f"added {len(added)}, moved {len(moved)}, resized {len(resized)}, removed {len(removed)}")
    print(f"added and moved: {share * 100:.2f}% of the base's instances, limit {args.limit * 100:.2f}%")
    if share > args.limit:
        print("FAIL  the revision adds or moves more than its share of instances")
        return 1
    print("ok    the revision is within its share of added and moved instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
