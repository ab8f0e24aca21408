#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into internal wires."""

import re
import sys


def drop_outputs(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("drop_outputs: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_outputs: not in the port list: {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            raise SystemExit(f"drop_outputs: no single output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: drop_outputs.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(drop_outputs(text, ports))


if __name__ == "__main__":
    main()
