#!/usr/bin/env python3
"""Traces the scan chains of the assembled netlist and checks them against the stitch logs"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# Pin directions of the cell models

def kit_outputs(model_dir):
    outputs = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        module = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["module"]:
                module = re.match(r"\s*module\s+(\w+)", line).group(1)
                outputs[module] = set()
            elif words[:1] == ["output"] and module:
                outputs[module].update(re.findall(r"\w+", line.split("output", 1)[1]))
    if not outputs:
        raise NetlistError(f"no cell models in {model_dir}")
    return outputs


def model_outputs(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    names = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]+\]\s*)?(\w+)", text)
    return module, set(names)


# Structural Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []

    def bits(self, name):
        """Bit names of a whole identifier, most significant first"""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise NetlistError("statement without ';' before endmodule")
            yield ["endmodule"]
        else:
            statement.append(token)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_range(tokens, position):
    """[msb:lsb] at tokens[position]; returns (msb, lsb), next position"""
    if tokens[position] != "[" or tokens[position + 2] != ":" or tokens[position + 4] != "]":
        raise NetlistError("unreadable range " + " ".join(tokens[position:position + 5]))
    return (int(tokens[position + 1]), int(tokens[position + 3])), position + 5


def expression_bits(module, tokens):
    """Bits of a connection expression, most significant first; constants as '1'b0' etc."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB" and len(digits) == int(width or len(digits)):
                bits.extend(f"1'b{digit}" for digit in digits)
            else:
                bits.extend([f"const:{token}"] * int(width or 1))
            position += 1
            continue
        name = plain(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                (msb, lsb), position = parse_range(tokens, position + 1)
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            elif tokens[position + 3] == "]":
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            else:
                raise NetlistError("unreadable select " + " ".join(tokens[position:position + 5]))
            continue
        bits.extend(module.bits(name))
        position += 1
    return bits


def parse_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = {}
    module = None
    for statement in split_statements(tokenize(text)):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(plain(statement[1]))
            module.ports = [plain(token) for token in statement[2:] if token not in "(),"]
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: text outside a module: {' '.join(statement[:6])}")
        elif head in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if statement[position] == "[":
                width, position = parse_range(statement, position)
            for token in statement[position:]:
                if token == ",":
                    continue
                name = plain(token)
                if head != "wire":
                    module.directions[name] = head
                if width is not None:
                    module.widths[name] = width
        elif head == "assign":
            equal = statement.index("=")
            module.instances.append(("assign", f"assign{len(module.instances)}",
                                     {"Y": expression_bits(module, statement[1:equal]),
                                      "A": expression_bits(module, statement[equal + 1:])}))
        else:
            cell, name = statement[0], plain(statement[1])
            if name == "#":
                raise NetlistError(f"{path}: parameters on {cell} are not handled")
            pins = {}
            position = 2
            if statement[position] != "(" or statement[-1] != ")":
                raise NetlistError(f"{path}: unreadable instance {cell} {name}")
            body = statement[position + 1:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise NetlistError(f"{path}: {name}: connection by order is not handled")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expression_bits(module, body[index + 3:end])
                index = end + 1
            module.instances.append((cell, name, pins))
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# Chain walk

class Design:
    def __init__(self, modules, kit, macros):
        self.modules = modules
        self.kit = kit
        self.macros = macros
        self.drivers = {}
        self.partition_chains = {}
        self.chained = {}

    def outputs_of(self, cell, pin_names):
        if cell == "assign":
            return {"Y"}
        kit_name = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if KIT_SUFFIX.search(cell) and kit_name in self.kit:
            return self.kit[kit_name]
        if cell in self.macros:
            return self.macros[cell]
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in pin_names if module.directions.get(port) == "output"}
        raise NetlistError(f"no model or netlist for cell {cell}")

    def driver_map(self, module_name):
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}
        for cell, name, pins in module.instances:
            for pin in self.outputs_of(cell, pins):
                for position, bit in enumerate(pins.get(pin, [])):
                    if bit in drivers:
                        raise NetlistError(f"{module_name}: net {bit} has two drivers, "
                                           f"{drivers[bit][1]} and {name}")
                    drivers[bit] = (cell, name, pin, len(pins[pin]) - 1 - position, pins)
        self.drivers[module_name] = drivers
        return drivers

    def pin_bit(self, pins, pin, index, where):
        bits = pins.get(pin)
        if not bits:
            raise NetlistError(f"{where}: pin {pin} is not connected")
        return bits[len(bits) - 1 - index]

    def walk(self, module_name, scan_in, scan_out, chain):
        """Length, inversion, entry port index and partition legs of one chain

        The walk goes backwards from the output, so that every net has one
        driver. The scan flop has only QN, so each one inverts.
        """
        module = self.modules[module_name]
        drivers = self.driver_map(module_name)
        net = f"{scan_out}[{chain}]"
        length = 0
        inverted = 0
        legs = []
        seen = set()
        scan_in_bits = {f"{scan_in}[{index}]": index for index in range(len(module.bits(scan_in)))}
        while net not in scan_in_bits:
            if net in seen:
                raise NetlistError(f"{module_name} chain {chain}: loop at net {net}")
            seen.add(net)
            if net not in drivers:
                raise NetlistError(f"{module_name} chain {chain}: net {net} has no driver")
            cell, name, pin, bit, pins = drivers[net]
            where = f"{module_name} chain {chain} at {name} ({cell})"
            base = KIT_SUFFIX.sub("", cell)
            if cell == "assign" or re.match(r"^(BUF|HB)", base):
                net = self.pin_bit(pins, "A", 0 if cell != "assign" else bit, where)
            elif re.match(r"^(CK)?INV", base):
                inverted ^= 1
                net = self.pin_bit(pins, "A", 0, where)
            elif re.match(r"^SDFH", base) and pin == "QN":
                owner = self.chained.setdefault(module_name, {}).setdefault(name, chain)
                if owner != chain:
                    raise NetlistError(f"{where}: flop also on chain {owner}")
                length += 1
                inverted ^= 1
                self.check_scan_enable(module_name, pins, where)
                net = self.pin_bit(pins, "SI", 0, where)
            elif cell in self.modules and pin == scan_out:
                inner = self.partition_chain(cell, scan_in, scan_out, bit)
                length += inner["length"]
                inverted ^= inner["inverted"]
                legs.append(f"{name}/{scan_out}[{bit}]")
                self.check_scan_enable(module_name, pins, where)
                net = self.pin_bit(pins, scan_in, inner["entry"], where)
            else:
                raise NetlistError(f"{where}: pin {pin} is not a buffer, inverter or scan flop output")
        return {"length": length, "inverted": inverted, "entry": scan_in_bits[net], "legs": legs}

    def coverage(self, module_name):
        """Scan flops on the chains and in the module"""
        module = self.modules[module_name]
        total = sum(1 for cell, _, _ in module.instances if cell.startswith("SDFH"))
        return len(self.chained.get(module_name, {})), total

    def partition_chain(self, cell, scan_in, scan_out, chain):
        key = (cell, chain)
        if key not in self.partition_chains:
            self.partition_chains[key] = self.walk(cell, scan_in, scan_out, chain)
        return self.partition_chains[key]

    def check_scan_enable(self, module_name, pins, where):
        """SE, or a partition's scan_en pin, must follow the module's scan_en port"""
        net = self.pin_bit(pins, "SE" if "SE" in pins else "scan_en", 0, where)
        drivers = self.driver_map(module_name)
        inverted = 0
        for _ in range(64):
            if net == "scan_en":
                if inverted:
                    raise NetlistError(f"{where}: scan enable arrives inverted")
                return
            if net not in drivers:
                raise NetlistError(f"{where}: scan enable net {net} has no driver")
            cell, name, _, _, driver_pins = drivers[net]
            base = KIT_SUFFIX.sub("", cell)
            if re.match(r"^(CK)?INV", base):
                inverted ^= 1
            elif not re.match(r"^(BUF|HB)", base):
                raise NetlistError(f"{where}: scan enable passes {name} ({cell})")
            net = self.pin_bit(driver_pins, "A", 0, where)
        raise NetlistError(f"{where}: scan enable tree deeper than 64")


def stitch_counts(log):
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read stitch log {log}: {error}")
    counts = {int(chain): int(flops) for chain, flops in
              re.findall(r"^scan: chain (\d+) holds (\d+) flops", text, flags=re.M)}
    if not counts:
        raise NetlistError(f"{log}: no chain lines")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--top-module", default="canceller")
    parser.add_argument("--partition", action="append", default=[], help="partition netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="memory or cell model")
    parser.add_argument("--top-stitch-log", required=True)
    parser.add_argument("--partition-stitch-log", required=True)
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--out", required=True, help="expected length and inversion of each chain")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        kit = kit_outputs(arguments.cells)
        macros = dict(model_outputs(path) for path in arguments.macro)
        modules = {}
        for path in arguments.partition + [arguments.top]:
            modules.update(parse_netlist(path))
        if arguments.top_module not in modules:
            raise NetlistError(f"no module {arguments.top_module}")
        design = Design(modules, kit, macros)
        top_counts = stitch_counts(arguments.top_stitch_log)
        partition_counts = stitch_counts(arguments.partition_stitch_log)

        rows = []
        failures = []
        for chain in range(arguments.chains):
            traced = design.walk(arguments.top_module, "scan_in", "scan_out", chain)
            if traced["entry"] != chain:
                failures.append(f"chain {chain} starts at scan_in[{traced['entry']}]")
            if traced["legs"]:
                if len(traced["legs"]) != 1:
                    failures.append(f"chain {chain} passes {len(traced['legs'])} partitions")
                instance_chain = int(re.search(r"\[(\d+)\]$", traced["legs"][0]).group(1))
                reported = partition_counts.get(instance_chain)
                source = "partition stitch"
            else:
                reported = top_counts.get(chain)
                source = "top stitch"
            if reported is None:
                failures.append(f"chain {chain}: no count in the {source} log")
            elif reported != traced["length"]:
                failures.append(f"chain {chain}: traced {traced['length']} flops, "
                                f"{source} log {reported}")
            rows.append((chain, traced, reported, source))
    except NetlistError as error:
        print(f"FAIL scan trace: {error}")
        return 1

    with open(arguments.out, "w") as out:
        for chain, traced, _, _ in rows:
            out.write(f"{chain} {traced['length']} {traced['inverted']}\n")
    with open(arguments.report, "w") as report:
        report.write(f"{'chain':>5} {'flops':>6} {'output':<9} {'stitch log':>10}  path\n")
        for chain, traced, reported, source in rows:
            path = " ".join(traced["legs"]) or "top"
            report.write(f"{chain:>5} {traced['length']:>6} "
                         f"{'inverted' if traced['inverted'] else 'true':<9} "
                         f"{reported if reported is not None else '-':>10}  {path} ({source})\n")
        for module_name in sorted(design.chained):
            chained, total = design.coverage(module_name)
            report.write(f"{module_name}: {chained} of {total} scan flops on the chains\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
    print(Path(arguments.report).read_text(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
