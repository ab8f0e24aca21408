#!/usr/bin/env python3
"""Logic patch of a functional ECO: the fan-in cones that changed between two synthesized netlists"""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys

from netlist import Expression, Netlist, NetlistError, read_lef_directions, read_liberty_functions

WORDS = 4
MASK = (1 << (64 * WORDS)) - 1


def leaf_value(key, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    return random.Random(digest).getrandbits(64 * WORDS)


class Simulator:
    """Bit-parallel random simulation of a netlist's combinational logic"""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def expression(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = Expression(self.functions[master][pin])
        return self.compiled[key]

    def value(self, bit):
        if bit in ("1'b0", "1'h0"):
            return 0
        if bit in ("1'b1", "1'h1"):
            return MASK
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                raise NetlistError(f"{current} has no driver")
            name, pin = driver
            if name == "":
                self.values[current] = leaf_value(pin, self.seed)
                stack.pop()
                continue
            instance = self.netlist.instances[name]
            master = instance["master"]
            if self.netlist.is_boundary(master, self.functions):
                self.values[current] = leaf_value(f"{base_name(name)}/{pin}", self.seed)
                stack.pop()
                continue
            expression = self.expression(master, pin)
            missing = [instance["pins"][input_pin] for input_pin in expression.inputs
                       if instance["pins"][input_pin] not in self.values
                       and instance["pins"][input_pin] not in ("1'b0", "1'b1", "1'h0", "1'h1")]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.value(instance["pins"][input_pin]) for input_pin in expression.inputs}
            self.values[current] = expression.evaluate(inputs, MASK)
            stack.pop()
        return self.values[bit]


def base_name(name):
    """A register's name without the suffix that synthesis gives its kind of flop"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def endpoints(netlist, functions):
    """Boundary input pins and output ports, each with the bit that reaches it"""
    found = {}
    for name, instance in netlist.instances.items():
        if not netlist.is_boundary(instance["master"], functions):
            continue
        for pin, bit in instance["pins"].items():
            if (name, pin) in netlist.loads.get(bit, []) and pin not in ("CLK", "SE", "SI", "clk", "link_clk"):
                found[f"{base_name(name)}/{pin}"] = bit
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[port] = port
    return found


def verilog_expression(function, pins, name_of):
    """A Liberty function as a Verilog expression over the nets on its pins"""
    text = function
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(rf"\b{pin}\b", f"@{{{pin}}}", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"@\{(\w+)\}", lambda match: name_of(pins[match.group(1)]), text)


def write_logic(netlist, functions, points, side):
    """The combinational logic of a netlist as one Verilog module: boundary
    outputs and input ports come in, endpoints go out"""

    def name_of(bit):
        if bit in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return bit
        driver, pin = netlist.drivers[bit]
        if driver == "":
            return f"\\L:{pin} "
        if netlist.is_boundary(netlist.instances[driver]["master"], functions):
            return f"\\L:{base_name(driver)}/{pin} "
        return f"\\{side}:{bit} "

    inputs = set()
    body = []
    for name, instance in netlist.instances.items():
        master = instance["master"]
        if netlist.is_boundary(master, functions):
            for pin, bit in instance["pins"].items():
                if netlist.drivers.get(bit) == (name, pin):
                    inputs.add(name_of(bit))
            continue
        for pin, function in functions[master].items():
            if pin in instance["pins"]:
                body.append(f"  assign {name_of(instance['pins'][pin])} = "
                            f"{verilog_expression(function, instance['pins'], name_of)};")
    for port, direction in netlist.ports.items():
        if direction == "input":
            inputs.add(name_of(port))
    return inputs, body, {point: name_of(bit) for point, bit in points.items()}


def formal_changes(before, after, functions, before_points, after_points, folder):
    """Endpoints whose logic differs, proved point by point with Yosys"""
    common = sorted(set(before_points) & set(after_points))
    sides = {}
    for label, netlist, points in (("gold", before, before_points), ("gate", after, after_points)):
        sides[label] = write_logic(netlist, functions, {point: points[point] for point in common}, label)
    inputs = sorted(sides["gold"][0] | sides["gate"][0])
    outputs = {point: f"\\P:{point} " for point in common}
    for label in ("gold", "gate"):
        _, body, drivers = sides[label]
        wires = sorted({line.split("=")[0].replace("assign", "").strip() + " " for line in body} - set(inputs))
        with open(f"{folder}/{label}.v", "w") as handle:
            handle.write(f"module {label} (\n")
            handle.write(",\n".join([f"  input {name}" for name in inputs] +
                                     [f"  output {outputs[point]}" for point in common]))
            handle.write("\n);\n")
            for wire in wires:
                handle.write(f"  wire {wire};\n")
            handle.write("\n".join(body) + "\n")
            for point in common:
                handle.write(f"  assign {outputs[point]} = {drivers[point]};\n")
            handle.write("endmodule\n")
    script = (f"read_verilog {folder}/gold.v {folder}/gate.v; proc; opt_clean; "
              "equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status")
    result = subprocess.run(["yosys", "-q", "-l", f"{folder}/equiv.log", "-p", script],
                            capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    log = open(f"{folder}/equiv.log").read()
    if result.returncode != 0 or "Found" not in log:
        raise NetlistError(f"the formal comparison did not run, see {folder}/equiv.log")
    unproven = set(re.findall(r"^\s*Unproven \$equiv \S+: \\P:(\S+)_gold ", log, flags=re.M))
    match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not match and "Equivalence successfully proven" not in log:
        raise NetlistError(f"cannot read the result of the formal comparison in {folder}/equiv.log")
    if match and int(match.group(2)) != len(unproven):
        raise NetlistError(f"{match.group(2)} unproven points, {len(unproven)} read from {folder}/equiv.log")
    return sorted(unproven)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist that the layout was built from")
    parser.add_argument("--after", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros and hardened blocks")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        functions, directions = read_liberty_functions(arguments.liberty)
        for macro, pins in read_lef_directions(arguments.lef).items():
            directions.setdefault(macro, {}).update(pins)
        before = Netlist(arguments.before, directions)
        after = Netlist(arguments.after, directions)

        # Endpoints whose function changed, by two random simulations
        before_points = endpoints(before, functions)
        after_points = endpoints(after, functions)
        lost = sorted(set(before_points) - set(after_points))
        if lost:
            raise NetlistError(f"{len(lost)} endpoints of the layout are gone, such as {lost[0]}")
        changed = []
        added = sorted(set(after_points) - set(before_points))
        for seed in (1, 2):
            simulate_before = Simulator(before, functions, seed)
            simulate_after = Simulator(after, functions, seed)
            for point in sorted(set(before_points) & set(after_points)):
                if point in changed:
                    continue
                if simulate_before.value(before_points[point]) != simulate_after.value(after_points[point]):
                    changed.append(point)
        # Names as the layout has them, by the base name of each register
        layout_names = {base_name(name): name for name in before.instances}
        after_names = {base_name(name): name for name in after.instances}
        proved = formal_changes(before, after, functions, before_points, after_points,
                                os.path.dirname(os.path.abspath(arguments.report)))
        missed = sorted(set(changed) - set(proved))
        if missed:
            raise NetlistError(f"random simulation found changes that the proof did not: {missed[:3]}")
        print(f"cone patch: {len(changed)} endpoints changed by random simulation, {len(proved)} by proof")
        changed = proved
        new_registers = sorted(after_names[point.rsplit("/", 1)[0]] for point in added)
        for name in new_registers:
            if not re.match(r"^DFF", after.instances[name]["master"]):
                raise NetlistError(f"new endpoint {name} is not a register")
        if any("/" not in point for point in changed):
            raise NetlistError(f"output ports changed: {[point for point in changed if '/' not in point]}")

        # Cones of the changed and the new endpoints in the changed netlist
        targets = sorted(changed) + added
        cone_cells = []
        seen = set()
        new_nets = {}
        leaves = {}

        def net_of(bit):
            if bit in ("1'b0", "1'h0"):
                return "tie:0"
            if bit in ("1'b1", "1'h1"):
                return "tie:1"
            name, pin = after.drivers[bit]
            if name == "":
                leaves[bit] = f"port:{pin}"
                return f"port:{pin}"
            if name in new_registers or name in seen:
                if bit not in new_nets:
                    new_nets[bit] = f"{arguments.prefix}_n{len(new_nets)}"
                return f"new:{new_nets[bit]}"
            if after.is_boundary(after.instances[name]["master"], functions):
                if base_name(name) not in layout_names:
                    raise NetlistError(f"{name} is in neither the layout nor the patch")
                reference = f"pin:{layout_names[base_name(name)]}/{pin}"
                leaves[bit] = reference
                return reference
            raise AssertionError(bit)

        stack = [after_points[point] for point in targets]
        clock_ports = {}
        for name in new_registers:
            bit = after.instances[name]["pins"]["CLK"]
            driver, pin = after.drivers[bit]
            if driver != "":
                raise NetlistError(f"{name} is clocked by {driver}, not by a clock port")
            clock_ports[name] = pin
        while stack:
            bit = stack.pop()
            if bit in ("1'b0", "1'b1", "1'h0", "1'h1"):
                continue
            name, pin = after.drivers[bit]
            if name == "" or name in seen or name in new_registers:
                continue
            if after.is_boundary(after.instances[name]["master"], functions):
                continue
            seen.add(name)
            cone_cells.append(name)
            for input_pin, input_bit in after.instances[name]["pins"].items():
                if input_pin not in functions[after.instances[name]["master"]]:
                    stack.append(input_bit)

        lines = [f"# Generated by scripts/eco/cone_patch.py from {arguments.after} against {arguments.before}",
                 f"# {len(changed)} changed endpoints, {len(new_registers)} new registers, {len(cone_cells)} cone cells"]
        for index, name in enumerate(sorted(cone_cells)):
            instance = after.instances[name]
            connections = []
            for pin, bit in sorted(instance["pins"].items()):
                if pin in functions[instance["master"]]:
                    if bit not in new_nets:
                        new_nets[bit] = f"{arguments.prefix}_n{len(new_nets)}"
                    connections += [pin, f"new:{new_nets[bit]}"]
            for pin, bit in sorted(instance["pins"].items()):
                if pin not in functions[instance["master"]]:
                    connections += [pin, net_of(bit)]
            lines.append(f"eco_cell {arguments.prefix}_c{index} {instance['master']} {{{' '.join(connections)}}}")
        for name in new_registers:
            instance = after.instances[name]
            output = instance["pins"]["QN"]
            if output not in new_nets:
                new_nets[output] = f"{arguments.prefix}_n{len(new_nets)}"
            lines.append(f"eco_register {{{name}}} {instance['master']} {net_of(instance['pins']['D'])} "
                         f"new:{new_nets[output]} {clock_ports[name]}")
        for point in sorted(changed):
            name, pin = point.rsplit("/", 1)
            lines.append(f"eco_rewire {{{layout_names[name]}}} {pin} {net_of(after_points[point])}")
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        with open(arguments.report, "w") as report:
            report.write(f"changed endpoints {len(changed)}\n")
            for point in sorted(changed):
                report.write(f"  changed {point}\n")
            report.write(f"new registers {len(new_registers)}\n")
            for name in new_registers:
                report.write(f"  new {name}\n")
            report.write(f"cone cells {len(cone_cells)}\n")
            report.write(f"leaves {len(leaves)}\n")
            masters = {}
            for name in cone_cells:
                masters[after.instances[name]["master"]] = masters.get(after.instances[name]["master"], 0) + 1
            for master, count in sorted(masters.items(), key=lambda item: -item[1]):
                report.write(f"  {count:5d} {master}\n")
        print(f"cone patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
              f"{len(cone_cells)} cone cells, {len(leaves)} leaves")
    except (NetlistError, KeyError, OSError) as error:
        print(f"cone patch: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
