#!/usr/bin/env python3
"""Cells, flops and power of a gate-level netlist, grouped by design unit."""

import argparse
import gzip
import re
from collections import defaultdict

# Units by instance path, in table order. A boundary unit (memories,
# partitions) is listed, but the logic around it is counted with its neighbours.
UNITS = {
    'lane_group': [
        ('LMS taps', r'g_wire\[\d+\]\.u_taps\.', False),
        ('replica trees', r'g_wire\[\d+\]\.u_replica\.', False),
        ('sample registers', r'sample_(port|late)\[', False),
        ('symbol history', r'u_symbol_history\.', False),
        ('floating windows', r'(g_window\[\d+\]\.u_window\.(?!u_memory\.)|u_row_pointer\.)', False),
        ('slicer and decoder', r'u_slicer\.', False),
        ('capture path', r'u_capture\.', False),
        ('coefficient readback', r'u_readback\.', False),
        ('configuration and leak timer',
         r'((step_code|freeze|echo_delay|float_delay|float_enable|ref_level|neighbour_enable'
         r'|capture_wire|leak_onehot)\[|u_leak_timer\.)', False),
        ('reset synchronizer and clock gates', r'(u_reset_synchronizer\.|g_(dense|window)_gate\[)', False),
        ('window memories', r'g_window\[\d+\]\.u_window\.u_memory\.', True),
    ],
    'canceller': [
        ('AHB target and register file', r'u_ahb_target\.', False),
        ('configuration crossing', r'u_config_crossing\.', False),
        ('readback crossing', r'u_readback_crossing\.', False),
        ('link-ready', r'u_link_ready\.', False),
        ('codeword encoder', r'u_codeword_encoder\.', False),
        ('training PRBS', r'u_training_prbs\.', False),
        ('group deskew', r'u_group_deskew\.', False),
        ('capture buffer', r'u_capture_buffer\.(?!u_ram\d\.)', False),
        ('reset synchronizers', r'u_(link|fabric)_reset_sync\.', False),
        ('capture memories', r'u_capture_buffer\.u_ram\d\.', True),
        ('partitions', r'u_group\d$', True),
    ],
}

# rows for cells that belong to no unit
CLOCK_TREE = 'clock tree'
SCAN = 'scan enable and chains'
PORTS = 'port feedthroughs and ties'
EXTRA_ROWS = [CLOCK_TREE, SCAN, PORTS]

# A cell counts as shared when no unit takes this much of its fanout.
SHARED_BELOW = 0.9

PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP|PHY_EDGE|fill|tap|decap)', re.IGNORECASE)


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.directions = {}
        self.clock_pins = set()
        self.test_pins = set()
        self.kind = 'logic'


HEADER = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^;"]*?)"?\s*;?\s*$')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    stack = []
    cell = None
    pin = None
    comment = False
    with opener(path, 'rt') as handle:
        for line in handle:
            if comment or '/*' in line:
                text = ('/*' if comment else '') + line
                comment = text.rfind('/*') > text.rfind('*/')
                line = re.sub(r'/\*.*?(\*/|$)', ' ', text.strip())
            header = HEADER.match(line)
            if header:
                group = header.group(1)
                name = header.group(2).split(',')[0].strip().strip('"')
                stack.append(group)
                if group == 'cell':
                    cell = LibraryCell(name)
                    cells[name] = cell
                elif cell and group in ('pin', 'bus') and stack.count('pin') + stack.count('bus') == 1:
                    pin = re.sub(r'\[.*', '', name)
                elif cell and group in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank') \
                        and cell.kind == 'logic':
                    cell.kind = 'register'
                elif cell and group == 'memory':
                    cell.kind = 'macro'
            elif '{' in line:
                stack.extend(['group'] * line.count('{'))
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == 'area' and stack[-1] == 'cell':
                        cell.area = float(value)
                    elif key == 'is_macro_cell' and value == 'true':
                        cell.kind = 'macro'
                    elif key == 'clock_gating_integrated_cell':
                        cell.kind = 'clock gate'
                    elif pin is not None and key == 'direction' and pin not in cell.directions:
                        cell.directions[pin] = value
                    elif pin is not None and key in ('clock', 'clock_gate_clock_pin') and value == 'true':
                        cell.clock_pins.add(pin)
                    elif pin is not None and value == 'true' and \
                            key in ('clock_gate_test_pin', 'test_scan_enable', 'test_scan_in'):
                        cell.test_pins.add(pin)
            for _ in range(line.count('}')):
                if not stack:
                    break
                group = stack.pop()
                if group == 'cell':
                    cell = None
                elif group in ('pin', 'bus') and 'pin' not in stack and 'bus' not in stack:
                    pin = None


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|'[01xXzZ]"
                   r"|\d+|[(){}\[\]:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise SystemExit(f'{self.source}: expected {expected!r}, found {word!r} at token {self.position}')
        self.position += 1
        return word

    def skip_balanced(self):
        depth = 0
        while True:
            word = self.take()
            if word == '(':
                depth += 1
            elif word == ')':
                depth -= 1
                if depth == 0:
                    return

    def range_or_none(self):
        if self.peek() != '[':
            return None
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return (msb, lsb)

    def expression(self):
        # a list of terms: (name, None) whole, (name, (msb, lsb)) a part, ('', bit) a constant
        word = self.peek()
        if word == '{':
            self.take('{')
            terms = []
            while True:
                terms.extend(self.expression())
                if self.take() == '}':
                    return terms
        if word is None:
            raise SystemExit(f'{self.source}: netlist ends inside an expression')
        if "'" in word:
            self.take()
            return constant_terms(word)
        name = self.take()
        if self.peek() == '[':
            self.take('[')
            msb = int(self.take())
            lsb = msb
            if self.peek() == ':':
                self.take(':')
                lsb = int(self.take())
            self.take(']')
            return [(name, (msb, lsb))]
        return [(name, None)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != 'module':
                continue
            module = Module(self.take())
            if self.peek() == '#':
                self.take('#')
                self.skip_balanced()
            if self.peek() == '(':
                self.take('(')
                while self.peek() != ')':
                    word = self.take()
                    if word != ',':
                        module.ports.append(word)
                self.take(')')
            self.take(';')
            self.items(module)
            found[module.name] = module
        return found

    def items(self, module):
        while True:
            word = self.take()
            if word == 'endmodule':
                return
            if word in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
                if self.peek() in ('wire', 'reg'):
                    self.take()
                bits = self.range_or_none()
                while True:
                    name = self.take()
                    if word in ('input', 'output', 'inout'):
                        module.directions[name] = word
                    if bits is not None:
                        module.ranges[name] = bits
                    if self.take() == ';':
                        break
            elif word == 'assign':
                while True:
                    left = self.expression()
                    self.take('=')
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take() == ';':
                        break
            else:
                cell_type = word
                if self.peek() == '#':
                    self.take('#')
                    self.skip_balanced()
                name = self.take()
                self.take('(')
                connections = {}
                while self.peek() != ')':
                    if self.peek() == ',':
                        self.take()
                        continue
                    if self.peek() != '.':
                        raise SystemExit(f'{self.source}: {cell_type} {name} is connected by position')
                    self.take('.')
                    pin = self.take()
                    self.take('(')
                    connections[pin] = [] if self.peek() == ')' else self.expression()
                    self.take(')')
                self.take(')')
                self.take(';')
                module.instances.append((cell_type, name, connections))


def constant_terms(word):
    if word.startswith("'"):
        return [('', word[1].lower())]
    size, value = word.split("'")
    base = value.lstrip('sS')[0].lower()
    digits = value.lstrip('sS')[1:].replace('_', '').lower()
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(character * 4 if character in 'xz' else format(int(character, 16), '04b')
                       for character in digits)
    else:
        bits = format(int(digits, 8 if base == 'o' else 10), 'b')
    bits = bits[-int(size):].rjust(int(size), bits[0] if bits[0] in 'xz' else '0')
    return [('', bit) for bit in bits]


def bit_names(terms, ranges):
    bits = []
    for name, part in terms:
        if name == '':
            bits.append('#' + part)
            continue
        if part is None:
            part = ranges.get(name)
            if part is None:
                bits.append(name)
                continue
        msb, lsb = part
        step = -1 if msb >= lsb else 1
        bits.extend(f'{name}[{index}]' for index in range(msb, lsb + step, step))
    return bits


class Design:
    def __init__(self):
        self.parent = {}
        self.cells = []
        self.pins = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith('#'):
                first, second = second, first
            self.parent[first] = second


def local(path, bit):
    if bit.startswith('#'):
        return bit
    return f'{path}/{bit}' if path else bit


def elaborate(modules, library, top):
    if top not in modules:
        raise SystemExit(f'the netlist has no module {top}')
    design = Design()
    missing = set()

    def walk(module, path, name_path):
        for left, right in module.assigns:
            left_bits = bit_names(left, module.ranges)
            right_bits = bit_names(right, module.ranges)
            for left_bit, right_bit in zip(left_bits, right_bits):
                design.join(local(path, left_bit), local(path, right_bit))
        for cell_type, name, connections in module.instances:
            plain = name.lstrip('\\')
            instance_path = f'{name_path}.{plain}' if name_path else plain
            if cell_type in modules:
                child = modules[cell_type]
                child_path = f'{path}/{name}' if path else name
                for port, terms in connections.items():
                    outer = bit_names(terms, module.ranges)
                    inner = bit_names([(port, None)], child.ranges)
                    for inner_bit, outer_bit in zip(inner, outer):
                        design.join(local(child_path, inner_bit), local(path, outer_bit))
                walk(child, child_path, instance_path)
                continue
            cell = library.get(cell_type)
            if cell is None:
                missing.add(cell_type)
                continue
            index = len(design.cells)
            design.cells.append((instance_path, cell))
            for pin, terms in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise SystemExit(f'{cell_type} has no pin {pin} in the Liberty read ({instance_path})')
                for bit in bit_names(terms, module.ranges):
                    design.pins.append((index, pin, direction, local(path, bit)))

    walk(modules[top], '', '')
    if missing:
        names = sorted(missing)
        if any(not PHYSICAL.match(name) for name in names):
            raise SystemExit('no Liberty for ' + ', '.join(names))

    top_module = modules[top]
    ports = []
    for port in top_module.ports:
        for bit in bit_names([(port, None)], top_module.ranges):
            ports.append((bit, top_module.directions.get(port, 'input')))
    return design, ports


# attribution

def pin_class(cell, pin):
    if pin in cell.clock_pins:
        return 'clock'
    if pin in cell.test_pins or (cell.kind == 'register' and pin in ('SE', 'SI')):
        return 'scan'
    return 'data'


def attribute(design, ports, units):
    # Registers, gates and memories keep their hierarchical names, most other cells do not.
    # Such a cell goes to the unit whose inputs it reaches most through other such cells,
    # or to the clock tree or scan where it reaches only those pins, else to its drivers' unit.
    patterns = [(name, re.compile(pattern), boundary) for name, pattern, boundary in units]
    boundary_units = {name for name, _, boundary in units if boundary}

    unit_of = []
    for path, cell in design.cells:
        unit = None
        for name, pattern, _ in patterns:
            if pattern.match(path):
                unit = name
                break
        unit_of.append(unit)

    drivers = defaultdict(list)
    sinks = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for index, pin, direction, net in design.pins:
        root = design.find(net)
        if root.startswith('#'):
            continue
        if direction == 'output':
            drivers[root].append(index)
            outputs[index].append(root)
        elif direction == 'input':
            sinks[root].append((index, pin_class(design.cells[index][1], pin)))
            inputs[index].append(root)
        else:
            drivers[root].append(index)
            sinks[root].append((index, 'data'))
    for bit, direction in ports:
        root = design.find(bit)
        if direction == 'input':
            drivers[root].append(-1)
        else:
            sinks[root].append((-1, 'data'))

    def is_open(index):
        cell = design.cells[index][1]
        return unit_of[index] is None and cell.kind == 'logic'

    def endpoint_key(index, kind, unit):
        if index < 0 or unit is None or unit in boundary_units:
            return ('boundary', None)
        return (kind, unit)

    def spread(start, neighbours, leaf_key):
        # Share of each (kind, unit) that an open cell reaches through other open cells, each
        # fanout (or fanin) pin weighing alike.
        memo = {}
        for origin in start:
            if origin in memo:
                continue
            stack = [(origin, False)]
            while stack:
                index, expanded = stack.pop()
                links = neighbours(index)
                if not expanded:
                    if index in memo:
                        continue
                    memo[index] = None
                    stack.append((index, True))
                    for other, _ in links:
                        if other >= 0 and is_open(other) and other not in memo:
                            stack.append((other, False))
                    continue
                shares = defaultdict(float)
                for other, kind in links:
                    weight = 1.0 / len(links)
                    if other >= 0 and is_open(other):
                        # a cell still open here closes a loop, and counts as a boundary
                        inner = memo.get(other) or {('boundary', None): 1.0}
                        for key, value in inner.items():
                            shares[key] += weight * value
                    else:
                        shares[leaf_key(other, kind)] += weight
                memo[index] = dict(shares) if shares else {('boundary', None): 1.0}
        return memo

    def fanout(index):
        return [link for net in outputs[index] for link in sinks[net]] if outputs[index] else []

    def fanin(index):
        return [(driver, 'data') for net in inputs[index] for driver in drivers[net]]

    open_cells = [index for index in range(len(design.cells)) if is_open(index)]
    def sink_key(other, kind):
        return endpoint_key(other, kind, unit_of[other] if other >= 0 else None)

    def driver_key(other, kind):
        return endpoint_key(other, 'data', unit_of[other] if other >= 0 else None)

    forward = spread(open_cells, fanout, sink_key)
    backward = spread(open_cells, fanin, driver_key)

    shared = set()
    for index in open_cells:
        unit = None
        for kind in ('data', 'clock', 'scan'):
            chosen = {key[1]: value for key, value in forward[index].items() if key[0] == kind}
            if chosen:
                if kind == 'data':
                    unit = max(chosen, key=chosen.get)
                else:
                    unit = CLOCK_TREE if kind == 'clock' else SCAN
                if kind == 'data' and chosen[unit] < SHARED_BELOW * sum(chosen.values()):
                    shared.add(index)
                break
        if unit is None:
            chosen = {key[1]: value for key, value in backward[index].items() if key[0] == 'data'}
            if chosen:
                unit = max(chosen, key=chosen.get)
                if chosen[unit] < SHARED_BELOW * sum(chosen.values()):
                    shared.add(index)
            else:
                unit = PORTS
        unit_of[index] = unit

    for index, (path, cell) in enumerate(design.cells):
        if unit_of[index] is None:
            raise SystemExit(f'{path} ({cell.name}) is in no unit: the unit table is out of date')
    return unit_of, shared


def read_power(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
            raise SystemExit(f'{path}: not a power table by instance')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            table[fields[0]] = dict(zip(header[2:], (float(value) for value in fields[2:])))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True, choices=sorted(UNITS))
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--power', help='power by instance, as sign-off writes it (instances.tsv)')
    parser.add_argument('--macro-mw', action='append', default=[], metavar='CELL=MW',
                        help='power stated for each instance of a macro on top of its Liberty')
    parser.add_argument('--tsv', help='also write the table as tab-separated values')
    arguments = parser.parse_args()

    library = {}
    for path in arguments.liberty:
        read_liberty(path, library)

    with open(arguments.netlist) as handle:
        modules = Parser(tokenize(handle.read()), arguments.netlist).modules()
    design, ports = elaborate(modules, library, arguments.top)
    units = UNITS[arguments.top]
    unit_of, shared = attribute(design, ports, units)

    rows = [name for name, _, _ in units] + EXTRA_ROWS
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    shared_count = defaultdict(int)
    for index, (path, cell) in enumerate(design.cells):
        unit = unit_of[index]
        cells[unit] += 1
        area[unit] += cell.area
        if cell.kind == 'register':
            flops[unit] += 1
        if index in shared:
            shared_count[unit] += 1

    # every unit must be found, with registers where it has them
    for name, _, boundary in units:
        if cells[name] == 0:
            raise SystemExit(f'unit "{name}" has no cell in {arguments.netlist}: '
                             f'not a {arguments.top} netlist?')
        if not boundary and flops[name] == 0:
            raise SystemExit(f'unit "{name}" has no register in {arguments.netlist}')

    power = defaultdict(lambda: defaultdict(float))
    if arguments.power:
        stated = {}
        for item in arguments.macro_mw:
            cell_name, value = item.split('=')
            stated[cell_name] = float(value) * 1e-3
            if not any(cell.name == cell_name for _, cell in design.cells):
                raise SystemExit(f'--macro-mw names {cell_name}, which the netlist does not hold')
        table = read_power(arguments.power)
        names = {path: index for index, (path, _) in enumerate(design.cells)}
        for instance, figures in table.items():
            index = names.get(instance)
            if index is None:
                if figures['total_w'] != 0.0:
                    raise SystemExit(f'{instance} draws power but is not in the netlist')
                continue
            unit = unit_of[index]
            for key, value in figures.items():
                power[unit][key] += value
            if design.cells[index][1].kind == 'register':
                power[unit]['flop_w'] += figures['total_w']
            extra = stated.get(design.cells[index][1].name, 0.0)
            power[unit]['stated_w'] += extra
            power[unit]['total_w'] += extra
        unmatched = [path for path in names if path not in table]
        if unmatched:
            raise SystemExit(f'{len(unmatched)} cells of the netlist have no power, such as {unmatched[0]}')

    columns = ['unit', 'cells', 'flops', 'area_um2', 'shared']
    if arguments.power:
        columns += ['internal_mw', 'switching_mw', 'leakage_mw', 'stated_mw', 'flops_mw', 'total_mw']
    lines = []
    for row in rows + ['total']:
        if row == 'total':
            values = [row, sum(cells.values()), sum(flops.values()), sum(area.values()), len(shared)]
        else:
            values = [row, cells[row], flops[row], area[row], shared_count[row]]
        if arguments.power:
            keys = ['internal_w', 'switching_w', 'leakage_w', 'stated_w', 'flop_w', 'total_w']
            if row == 'total':
                values += [1e3 * sum(power[unit][key] for unit in power) for key in keys]
            else:
                values += [1e3 * power[row][key] for key in keys]
        lines.append(values)

    def text(value):
        return f'{value:.3f}' if isinstance(value, float) else str(value)

    widths = [max(len(text(line[column])) for line in lines + [columns]) for column in range(len(columns))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(name.ljust(width) for name, width in zip(columns, widths)))
    print(rule)
    for line in lines:
        print('  '.join(text(value).ljust(width) if column == 0 else text(value).rjust(width)
                        for column, (value, width) in enumerate(zip(line, widths))))
    print(rule)

    if arguments.tsv:
        with open(arguments.tsv, 'w') as handle:
            handle.write('\t'.join(columns) + '\n')
            for line in lines:
                handle.write('\t'.join(text(value) for value in line) + '\n')


if __name__ == '__main__':
    main()
