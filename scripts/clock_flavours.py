#!/usr/bin/env python3
"""Threshold flavours of the clock-tree cells of final DEF files, by clock and role.

Each clock port's tree is traced through buffers, inverters, delay cells and
clock gates along the nets that the layout marks USE CLOCK. A cell's role is
the clock gate, the tree behind a clock gate, the top's clock-balance chain
(the H-tree cells that the balance may swap between flavours), the H-tree's
fixed root and centre, or the register tree. With --reference LABEL, each other layout may use in each
clock and role only the flavours that the reference uses there, and the
script fails where it does not.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
INPUT_PINS = {"A", "CLK"}
OUTPUT_PINS = {"Y", "GCLK"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CHAIN = re.compile(r"^clock_(delay\d+|top|west|east|leaf\d+)$")
FIXED = re.compile(r"^clock_(root|centre)$")


class DefError(Exception):
    pass


def read_def(path):
    """Masters by instance, and for each clock net its port and (instance, pin) pairs."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets:
        raise DefError(f"{path}: no COMPONENTS or NETS section")
    masters = {m.group(1).replace("\\", ""): m.group(2)
               for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)}
    clock_nets = []
    for statement in nets.group(1).split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        connections = statement.split("+", 1)[0]
        ports, pins = [], []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance == "PIN":
                ports.append(pin)
                continue
            instance = instance.replace("\\", "")
            if instance not in masters:
                raise DefError(f"{path}: a clock net names unknown instance {instance}")
            pins.append((instance, pin))
        clock_nets.append((ports, pins))
    if not clock_nets:
        raise DefError(f"{path}: no net is marked USE CLOCK")
    return masters, clock_nets


def role_of(instance, master, gated):
    if master.startswith("ICG"):
        return "clock gate"
    if CHAIN.match(instance):
        return "balance chain"
    if FIXED.match(instance):
        return "H-tree root and centre"
    return "gated tree" if gated else "register tree"


def trace(masters, clock_nets):
    """{(clock, role): Counter(flavour)} over the cells reached from each clock port."""
    driven = defaultdict(list)
    net_of_output = {}
    for index, (_ports, pins) in enumerate(clock_nets):
        for instance, pin in pins:
            if TREE_CELL.match(masters[instance]):
                if pin in INPUT_PINS:
                    driven[index].append(instance)
                elif pin in OUTPUT_PINS:
                    net_of_output[instance] = index
    counts = defaultdict(Counter)
    seen = set()
    for index, (ports, _pins) in enumerate(clock_nets):
        for port in ports:
            queue = deque([(index, False)])
            while queue:
                net, gated = queue.popleft()
                for instance in driven[net]:
                    if instance in seen:
                        continue
                    seen.add(instance)
                    master = masters[instance]
                    match = FLAVOUR.search(master)
                    if not match:
                        raise DefError(f"no flavour in cell name {master}")
                    counts[(port, role_of(instance, master, gated))][FLAVOURS[match.group(1)]] += 1
                    if instance in net_of_output:
                        queue.append((net_of_output[instance], gated or master.startswith("ICG")))
    if not counts:
        raise DefError("no clock-tree cell is reached from a clock port")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="LABEL=DEF")
    parser.add_argument("--reference", help="the layout whose flavours each clock and role may use")
    args = parser.parse_args()
    layouts = {}
    failed = False
    for item in args.defs:
        label, _, path = item.partition("=")
        try:
            layouts[label] = trace(*read_def(path))
        except (DefError, OSError) as error:
            print(f"FAIL {label}: {error}")
            failed = True
    print(f"{'layout':<16} {'clock':<11} {'role':<24} {'RVT':>5} {'LVT':>5} {'SLVT':>5}")
    for label, counts in layouts.items():
        for (clock, role), flavours in sorted(counts.items()):
            print(f"{label:<16} {clock:<11} {role:<24} {flavours['RVT']:>5} {flavours['LVT']:>5} {flavours['SLVT']:>5}")
    if args.reference:
        reference = layouts.get(args.reference)
        if reference is None:
            print(f"FAIL reference {args.reference} was not read")
            failed = True
        else:
            for label, counts in layouts.items():
                for key, flavours in counts.items():
                    extra = set(flavours) - set(reference.get(key, {}))
                    if extra:
                        failed = True
                        print(f"FAIL {label}: {key[0]} {key[1]} uses {', '.join(sorted(extra))}, "
                              f"which {args.reference} does not")
    print("result: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
