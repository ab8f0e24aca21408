#!/usr/bin/env python3
"""Copies a netlist with the D pin of one named flop fed from its own QN, so it never leaves X"""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()(.*?)(\);)", re.M | re.S)


def main():
    if len(sys.argv) != 4:
        print("usage: remove_flop_reset.py NETLIST OUT INSTANCE_PREFIX")
        return 2
    netlist, out, prefix = sys.argv[1:]
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    matches = [match for match in INSTANCE.finditer(text) if match.group(2).lstrip("\\").startswith(prefix)]
    if len(matches) != 1:
        print(f"FAIL {len(matches)} instances in {netlist} start with {prefix}, not exactly one")
        return 1
    match = matches[0]
    pins = match.group(4)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    inverted = re.search(r"\.QN\(([^()]*)\)", pins)
    if not data or not inverted or not inverted.group(1).strip():
        print(f"FAIL {match.group(2)} has no D pin or no connected QN pin")
        return 1

    # With D taken from QN the flop toggles, so an X start stays X whatever
    # reset does, as if synthesis had lost the reset term of its D logic.
    pins = pins[:data.start(1)] + inverted.group(1) + pins[data.end(1):]
    Path(out).write_text(text[:match.start(4)] + pins + text[match.end(4):])
    print(f"{match.group(2)}: D was {data.group(1).strip()}, now its own QN {inverted.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
