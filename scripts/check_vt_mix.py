#!/usr/bin/env python3
"""Threshold-voltage mix of ASAP7 netlists."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+[\\\w]", re.M)
FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def count(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    flavours = Counter(FLAVOUR[match.group(2)] for match in CELL.finditer(text))
    if not flavours:
        raise SystemExit(f"check_vt_mix: no ASAP7 cell found in {path}")
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="NETLIST or NETLIST:COPIES")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    total = Counter()
    for entry in args.netlists:
        path, _, copies = entry.partition(":")
        flavours = count(path)
        level = sum(flavours.values())
        share = 100.0 * flavours["SLVT"] / level
        print(f"{path}: {level} cells, SLVT {share:.1f}% " + " ".join(f"{name} {flavours[name]}" for name in sorted(flavours)))
        for name, number in flavours.items():
            total[name] += number * int(copies or 1)

    # judge the whole design
    cells = sum(total.values())
    share = 100.0 * total["SLVT"] / cells
    print(f"all levels: {cells} cells, SLVT {share:.1f}% (limit {args.max_slvt_pct:.0f}%)")
    if share > args.max_slvt_pct:
        print("check_vt_mix: FAIL")
        return 1
    print("check_vt_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
