#!/usr/bin/env python3
"""Count the cells of a gate netlist by threshold flavour (ASAP7 suffixes _R, _L, _SL)."""

import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: vt_share.py NETLIST")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    counts = Counter()
    for cell, flavour in CELL.findall(text):
        if not cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[flavour] += 1
    total = sum(counts.values())
    if not total:
        raise SystemExit(f"vt_share: no kit cells in {sys.argv[1]}")
    for flavour in ("R", "L", "SL"):
        print(f"{NAMES[flavour]:5} {counts[flavour]:7d} cells {100.0 * counts[flavour] / total:5.1f}%")
    print(f"total {total:7d} cells")


if __name__ == "__main__":
    main()
