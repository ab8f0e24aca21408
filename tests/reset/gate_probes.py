#!/usr/bin/env python3
"""Writes the reset testbench's probes of the partition netlist: accumulator flops and power-up state"""

import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*((?:SDFH|DFFHQN)x\d_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
GROUPS = 4

# Register, and the QN value that gives its power-up state. Synthesis keeps
# each register bit as a flop of its RTL name, holding the complement on QN.
POWER_UP = {"float_enable": "1'b1", "freeze": "1'b0"}


def reference(instance, name):
    if name.startswith("\\"):
        return f"dut.{instance}.{name} .QN"
    return f"dut.{instance}.{name}.QN"


def main():
    if len(sys.argv) != 3:
        print("usage: gate_probes.py PARTITION_NETLIST OUT")
        return 2
    try:
        text = Path(sys.argv[1]).read_text()
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    flops = [name for _, name in FLOP.findall(text)]
    accumulators = [name for name in flops if re.search(r"\.accumulator\[\d+\]\$", name)]
    power_up = {register: [name for name in flops if re.match(r"^\\%s\[\d+\]\$" % register, name)]
                for register in POWER_UP}
    if not accumulators or not all(power_up.values()):
        print(f"FAIL {sys.argv[1]}: {len(accumulators)} accumulator flops, "
              + ", ".join(f"{len(names)} {register}" for register, names in power_up.items()))
        return 1

    lines = [f"wire [{len(accumulators) - 1}:0] accumulators [{GROUPS}];"]
    for group in range(GROUPS):
        bits = ",\n    ".join(reference(f"u_group{group}", name) for name in accumulators)
        lines.append(f"assign accumulators[{group}] = {{\n    {bits}}};")

    lines.append("task automatic hold_power_up_state(bit hold);")
    lines.append("  if (hold) begin")
    for group in range(GROUPS):
        for register, names in power_up.items():
            for name in names:
                lines.append(f"    force {reference(f'u_group{group}', name)} = {POWER_UP[register]};")
    lines.append("  end else begin")
    for group in range(GROUPS):
        for register, names in power_up.items():
            for name in names:
                lines.append(f"    release {reference(f'u_group{group}', name)};")
    lines.append("  end")
    lines.append("endtask")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"{len(accumulators)} accumulator flops a partition, "
          + ", ".join(f"{len(names)} {register}" for register, names in power_up.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
