#!/usr/bin/env python3
"""Wraps each LVT and SLVT cell of the netlists around its RVT model"""

import re
import sys
from pathlib import Path


def model_ports(model_dir):
    ports = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        text = path.read_text()
        for name, pins, body in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule",
                                           text, flags=re.M | re.S):
            outputs = set()
            for line in re.findall(r"^\s*output\s+([^;]*);", body, flags=re.M):
                outputs.update(re.findall(r"\w+", line))
            ports[name] = ([pin.strip() for pin in pins.split(",")], outputs)
    return ports


def main():
    if len(sys.argv) < 4:
        print("usage: flavour_cells.py MODEL_DIR OUT NETLIST...")
        return 2
    model_dir, out, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
    ports = model_ports(model_dir)
    if not ports:
        print(f"FAIL no cell models in {model_dir}")
        return 1

    used = set()
    for netlist in netlists:
        try:
            text = Path(netlist).read_text()
        except OSError as error:
            print(f"FAIL {error}")
            return 1
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", text, flags=re.M))

    # The kit has simulation models for RVT alone, and the other flavours
    # share their function and pins.
    lines = []
    for cell in sorted(used):
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in ports:
            print(f"FAIL no RVT model for {cell}")
            return 1
        pins, outputs = ports[twin]
        declarations = " ".join(f"{'output' if pin in outputs else 'input'} {pin};" for pin in pins)
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"module {cell} ({', '.join(pins)}); {declarations} {twin} rvt ({connections}); endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} LVT and SLVT cells wrapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
