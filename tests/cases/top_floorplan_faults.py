#!/usr/bin/env python3
"""Faulty copies of a top DEF for the top floorplan check."""

import re
import sys

MOVED_INTO_KEEPOUT = ("130437", "190000")
MIRRORED_PARTITION = "u_group2"
BROKEN_CHAIN = 17
BROKEN_AT_FLOP = 10
MOVED_PIN = "adapter_rx_valid"
WEST_PLACE = ("12", "230000")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_design(path):
    """Masters, net connections and each instance's nets, as far as the chain trace needs them."""
    masters = {}
    connections = {}
    instance_nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and not statement:
                section = words[0]
                continue
            if words[0] == "END" and not statement:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if not words[2].startswith(("FILLER", "DECAP", "TAPCELL")):
                    masters[words[1]] = words[2]
            elif section == "NETS":
                statement.append(line)
                if words[-1] != ";":
                    continue
                text = " ".join(statement)
                statement = []
                head = text.split(" + ", 1)[0]
                name = head.split()[1]
                pins = CONNECTION.findall(head)
                connections[name] = pins
                for instance, pin in pins:
                    instance_nets.setdefault(instance, {})[pin] = name
    return masters, connections, instance_nets


def chain_flop(masters, connections, instance_nets, chain, count):
    net = instance_nets.get("PIN", {}).get(f"scan_in[{chain}]")
    if net is None:
        raise SystemExit(f"top_floorplan_faults: no net on scan_in[{chain}]")
    for step in range(count):
        queue = [net]
        flops = []
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in connections[current]:
                master = masters.get(instance, "")
                if master.startswith("SDFH") and pin == "SI":
                    flops.append(instance)
                elif PASS_THROUGH.match(master) and pin == "A":
                    queue.append(instance_nets[instance]["Y"])
        if len(flops) != 1:
            raise SystemExit(f"top_floorplan_faults: chain {chain} meets {len(flops)} flops at step {step + 1}")
        flop = flops[0]
        net = instance_nets[flop]["QN"]
    return flop


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: top_floorplan_faults.py SOURCE_DEF FAULTY_DEF TRUNCATED_DEF")
    source, faulty, truncated = sys.argv[1:]
    masters, connections, instance_nets = read_design(source)

    # Victims
    flop = chain_flop(masters, connections, instance_nets, BROKEN_CHAIN, BROKEN_AT_FLOP)
    moved = next(name for name, master in sorted(masters.items()) if master.startswith("BUFx"))
    broken_net = instance_nets[flop]["SI"]
    print(f"moving {moved} into the keep-out at {MOVED_INTO_KEEPOUT[0]} {MOVED_INTO_KEEPOUT[1]}")
    print(f"mirroring {MIRRORED_PARTITION}")
    print(f"cutting chain {BROKEN_CHAIN} at the scan input of {flop}, its flop {BROKEN_AT_FLOP}, from net {broken_net}")
    print(f"moving {MOVED_PIN} to the west edge")

    # Faulty copy
    done = set()
    section = None
    net = None
    pin = None
    lines = 0
    nets_start = None
    with open(source) as reader, open(faulty, "w") as writer:
        for line in reader:
            lines += 1
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                if section == "NETS":
                    nets_start = lines
            elif words and words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[:2] == ["-", moved]:
                line, count = re.subn(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+",
                                      f"+ PLACED ( {MOVED_INTO_KEEPOUT[0]} {MOVED_INTO_KEEPOUT[1]} ) N", line)
                if count == 1:
                    done.add("keepout")
            elif section == "COMPONENTS" and words[:3] == ["-", MIRRORED_PARTITION, "lane_group"]:
                line, count = re.subn(r"\) N ;", ") FN ;", line)
                if count == 1:
                    done.add("partitions")
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                if pin == MOVED_PIN and ("PLACED" in words or "FIXED" in words):
                    line, count = re.subn(r"(PLACED|FIXED) \( -?\d+ -?\d+ \)", f"PLACED ( {WEST_PLACE[0]} {WEST_PLACE[1]} )", line)
                    if count == 1:
                        done.add("pins_adapter")
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                if net == broken_net and f"( {flop} SI )" in line:
                    line = line.replace(f"( {flop} SI ) ", "").replace(f"( {flop} SI )", "")
                    done.add("scan_chains")
            writer.write(line)
    missing = {"keepout", "partitions", "pins_adapter", "scan_chains"} - done
    if missing:
        raise SystemExit(f"top_floorplan_faults: could not inject {sorted(missing)}")

    # Truncated copy, cut in the middle of the nets
    if nets_start is None:
        raise SystemExit("top_floorplan_faults: no NETS section")
    cut = (nets_start + lines) // 2
    with open(source) as reader, open(truncated, "w") as writer:
        for number, line in enumerate(reader, 1):
            if number > cut:
                break
            writer.write(line)
    print(f"{faulty} written, {truncated} cut after line {cut} of {lines}")


if __name__ == "__main__":
    main()
