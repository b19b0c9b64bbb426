#!/usr/bin/env python3
"""Threshold-voltage share check for dmu."""
import argparse
import re
import sys

# Masters that carry no logic: taps, fillers and decaps
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_components(path):
    masters = []
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"unreadable component line: {line.strip()}")
                masters.append(words[2])
    raise ValueError(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--max-slvt", type=float, default=0.35, help="largest SLVT share of logic cells")
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    masters = read_components(args.def_file)
    counts = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    other = []
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
        else:
            other.append(master)
    logic = sum(counts.values())
    print(f"{len(masters)} components: {logic} logic cells, {physical} taps, fillers and decaps, {len(other)} others")
    unknown = sorted(set(m for m in other if not m.startswith("fake")))
    if unknown:
        print(f"FAIL  masters of unknown flavor: {', '.join(unknown[:10])}")
        return 1
    if logic == 0:
        print("FAIL  no logic cells found")
        return 1

    # Count the shares
    for flavor, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"  {name:5s} {counts[flavor]:7d}  {100 * counts[flavor] / logic:5.1f}%")
    share = counts["SL"] / logic
    if share > args.max_slvt:
        print(f"FAIL  SLVT share {100 * share:.1f}% is above {100 * args.max_slvt:.0f}%")
        return 1
    print(f"PASS  SLVT share {100 * share:.1f}% (at most {100 * args.max_slvt:.0f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
