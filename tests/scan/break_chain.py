#!/usr/bin/env python3
"""Copies a netlist with one scan flop bypassed, so that its chain is one flop shorter"""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(SDFHx\d_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def pin(body, name):
    match = re.search(r"\.%s\(([^()]*)\)" % name, body)
    return match.group(1).strip() if match else None


def main():
    if len(sys.argv) != 3:
        print("usage: break_chain.py NETLIST OUT")
        return 2
    text = Path(sys.argv[1]).read_text()
    flops = list(INSTANCE.finditer(text))
    by_output = {pin(flop.group(3), "QN"): flop for flop in flops}
    for flop in flops:
        previous = by_output.get(pin(flop.group(3), "SI"))
        if previous is None or previous is flop:
            continue
        bypass_net = pin(previous.group(3), "SI")
        if bypass_net is None:
            continue
        body = flop.group(3)
        changed = re.sub(r"\.SI\([^()]*\)", f".SI({bypass_net})", body, count=1)
        start, end = flop.span(3)
        Path(sys.argv[2]).write_text(text[:start] + changed + text[end:])
        print(f"{flop.group(2)} takes SI from {bypass_net}, bypassing {previous.group(2)}")
        return 0
    print("FAIL no scan flop fed straight from another")
    return 1


if __name__ == "__main__":
    sys.exit(main())
