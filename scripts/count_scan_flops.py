#!/usr/bin/env python3
"""Count the scan flops in use in a netlist."""

import re
import sys

# A spare flop has QN open. Every other scan flop must sit on a chain.
INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_scan_flops.py NETLIST")
    text = open(sys.argv[1]).read()
    used = 0
    spare = 0
    for match in INSTANCE.finditer(text):
        if re.search(r"\.QN\(\s*\S", match.group(3)):
            used += 1
        else:
            spare += 1
    print(f"{used} scan flops in use, {spare} spare", file=sys.stderr)
    if not used:
        sys.exit(f"no scan flop in {sys.argv[1]}")
    print(used)


if __name__ == "__main__":
    main()
