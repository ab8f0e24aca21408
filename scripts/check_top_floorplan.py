#!/usr/bin/env python3
"""Holds the top's placed or routed DEF and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

# Targets of the plan (Top floorplan, Scan, Clock tree plan)
DIE_UM = (509.706, 254.610)
PARTITION_MASTER = "lane_group"
PARTITIONS = {
    "u_group0": (11.664, 11.340),
    "u_group1": (136.080, 11.340),
    "u_group2": (260.496, 11.340),
    "u_group3": (384.912, 11.340),
}
MEMORY_MASTER = "fakeram_256x64"
MEMORIES_UM = [(69.552, 211.680), (96.336, 211.680)]
MACRO_ORIENTATION = "N"
KEEPOUT_UM = (118.437, 181.170, 142.437, 205.170)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_SIGNAL_LAYER = "M7"
# The plan gives pin places to 0.1 um
PIN_TOLERANCE_UM = 0.05
TOP_CHAINS = {16: "link_clk", 17: "link_clk", 18: "fabric_clk", 19: "fabric_clk"}
PARTITION_CHAINS = 4
SLVT_LIMIT_PCT = 32.0

# Port table: name patterns, edge, span along the edge (um), layer
PORT_GROUPS = [
    ("pins_afe", r"afe_.*", "south", None, "M5"),
    ("pins_link_clk", r"link_clk", "south", (254.844, 254.844), "M5"),
    ("pins_link_rst_n", r"link_rst_n", "south", (252.924, 252.924), "M5"),
    ("pins_adapter", r"adapter_.*", "north", (127.4, 382.3), "M5"),
    ("pins_fabric", r"ahb_.*|fabric_clk|fabric_rst_n", "west", (205.7, 252.6), "M4"),
    ("pins_scan", r"scan_.*", "west", (183.2, 205.7), "M4"),
]

# Both synchronizer modules name their two flops stage1 and stage2, and
# synthesis keeps the register name ahead of its "$_DFF..." suffix. No other
# top register has such a name.
SYNCHRONIZER_FLOP = re.compile(r"(^|\.)stage[12](\\?\[\d+\\?\])?\$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def orient_rect(rect, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    (a, b), (c, d) = (turned(x, y) for x, y in corners)
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def split_statements(words):
    groups = []
    current = []
    for word in words:
        if word == ";":
            if current:
                groups.append(current)
            current = []
        else:
            current.append(word)
    if current:
        groups.append(current)
    return groups


# LEF

def strip_comments(text):
    kept = []
    quoted = False
    for line in text.split("\n"):
        if "#" in line or '"' in line:
            characters = []
            for character in line:
                if character == '"':
                    quoted = not quoted
                elif character == "#" and not quoted:
                    break
                characters.append(character)
            line = "".join(characters)
        kept.append(line)
    return "\n".join(kept)


class Tokens:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.words = re.findall(r'"[^"]*"|[^\s"]+', strip_comments(text))
        self.position = 0

    def peek(self, offset=0):
        if self.position + offset >= len(self.words):
            raise ParseError(f"{self.path}: ends early")
        return self.words[self.position + offset]

    def take(self, count=1):
        words = [self.peek(index) for index in range(count)]
        self.position += count
        return words

    def statement(self):
        try:
            end = self.words.index(";", self.position)
        except ValueError:
            raise ParseError(f"{self.path}: statement without ';' at {self.peek()}")
        words = self.words[self.position:end]
        self.position = end + 1
        return words

    def block(self, name):
        start = self.position
        while self.position < len(self.words) - 1:
            if self.words[self.position] == "END" and self.words[self.position + 1] == name:
                self.position += 2
                return self.words[start:self.position - 2]
            self.position += 1
        raise ParseError(f"{self.path}: no END {name}")

    def done(self):
        return self.position >= len(self.words)


class Lef:
    def __init__(self):
        self.layers = {}
        self.routing = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = Tokens(path)
        while not tokens.done():
            word = tokens.peek()
            if word == "END" and tokens.peek(1) == "LIBRARY":
                return
            if word == "LAYER":
                name = tokens.take(2)[1]
                self.read_layer(name, tokens.block(name))
            elif word == "VIA":
                name = tokens.take(2)[1]
                self.read_via(name, tokens.block(name))
            elif word == "MACRO":
                name = tokens.take(2)[1]
                self.read_macro(tokens, name)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                tokens.block(tokens.take(2)[1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                tokens.take()
                tokens.block(word)
            else:
                tokens.statement()
        raise ParseError(f"{path}: no END LIBRARY")

    def read_layer(self, name, words):
        layer = {"type": None, "width": None}
        for group in split_statements(words):
            if group[0] == "TYPE":
                layer["type"] = group[1]
            elif group[0] == "WIDTH" and len(group) == 2 and layer["width"] is None:
                layer["width"] = round(float(group[1]) * 1000)
        self.layers[name] = layer
        if layer["type"] == "ROUTING":
            self.routing.append(name)

    def read_via(self, name, words):
        shapes = []
        layer = None
        for group in split_statements(words):
            if group[0] in ("DEFAULT", "Default"):
                group = group[1:]
                if not group:
                    continue
            if group[0] == "LAYER":
                layer = group[1]
            elif group[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in group[1:5])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif group[0] != "RESISTANCE":
                # A via by rule or polygon; only fatal where a net uses it
                shapes = None
                break
        self.vias[name] = shapes

    def read_macro(self, tokens, name):
        macro = {"class": None, "size": None, "origin": (0, 0), "pins": {}}
        while True:
            word = tokens.peek()
            if word == "END":
                end = tokens.take(2)[1]
                if end != name:
                    raise ParseError(f"{tokens.path}: macro {name} closed as {end}")
                break
            if word == "PIN":
                pin_name = tokens.take(2)[1]
                macro["pins"][pin_name] = self.read_pin(tokens, pin_name)
            elif word == "OBS":
                tokens.take()
                while tokens.peek() != "END":
                    tokens.statement()
                tokens.take()
            else:
                words = tokens.statement()
                if words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
        if macro["size"] is None:
            raise ParseError(f"{tokens.path}: macro {name} has no SIZE")
        self.macros[name] = macro

    def read_pin(self, tokens, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            word = tokens.peek()
            if word == "END":
                end = tokens.take(2)[1]
                if end != name:
                    raise ParseError(f"{tokens.path}: pin {name} closed as {end}")
                return pin
            if word == "PORT":
                tokens.take()
                layer = None
                while tokens.peek() != "END":
                    words = tokens.statement()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                        pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                tokens.take()
                continue
            words = tokens.statement()
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]


# DEF, read in one pass

class Design:
    def __init__(self, lef, keepout):
        self.lef = lef
        self.keepout = keepout
        self.units = None
        self.die = None
        self.def_vias = {}
        self.ndr_widths = {}
        self.instances = {}
        self.component_count = 0
        self.unplaced = []
        self.over_keepout = []
        self.cell_flavours = Counter()
        self.ports = {}
        self.blockages = []
        self.special_high = []
        self.special_count = 0
        self.nets = {}
        self.wired_nets = 0
        self.wire_shapes = 0
        self.keepout_wires = []
        self.high_wires = []
        self.vertical_in_range = defaultdict(list)
        self.level = {name: index + 1 for index, name in enumerate(lef.routing)}

    def read(self, path):
        section = None
        pending = []
        handlers = {
            "VIAS": self.via_statement, "NONDEFAULTRULES": self.ndr_statement,
            "COMPONENTS": self.component_statement, "PINS": self.pin_statement,
            "BLOCKAGES": self.blockage_statement, "SPECIALNETS": self.special_statement,
            "NETS": self.net_statement,
        }
        skipped = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES"}
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not pending and words[0] == "END":
                    if len(words) != 2:
                        raise ParseError(f"line {number}: {line.strip()}")
                    if words[1] == "DESIGN":
                        ended = True
                        break
                    if words[1] != section:
                        raise ParseError(f"line {number}: END {words[1]} inside {section}")
                    section = None
                    continue
                pending.extend(words)
                if words[-1] != ";":
                    if ";" in words:
                        raise ParseError(f"line {number}: text after ';'")
                    continue
                if ";" in words[:-1]:
                    raise ParseError(f"line {number}: two statements on a line")
                statement = pending
                pending = []
                try:
                    if section is None:
                        keyword = statement[0]
                        if keyword in handlers or keyword in skipped:
                            section = keyword
                        else:
                            self.header_statement(statement)
                    elif section in handlers:
                        handlers[section](statement)
                except (IndexError, ValueError, KeyError, TypeError) as error:
                    raise ParseError(f"line {number}: cannot read '{' '.join(statement[:12])}' ({error!r})")
        if not ended:
            raise ParseError("no END DESIGN, the DEF is cut short")
        if pending:
            raise ParseError("statement left open at END DESIGN")
        if self.units is None or self.die is None:
            raise ParseError("no UNITS or DIEAREA")

    def header_statement(self, words):
        keyword = words[0]
        if keyword == "UNITS":
            self.units = int(words[3])
        elif keyword == "DIEAREA":
            numbers = [int(word) for word in words[1:-1] if word not in "()"]
            if len(numbers) != 4:
                raise ParseError("DIEAREA is not a rectangle")
            self.die = tuple(numbers)
        elif keyword not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "TRACKS",
                             "GCELLGRID", "TECHNOLOGY", "HISTORY"):
            raise ParseError(f"unknown DEF statement {keyword}")

    def via_statement(self, words):
        if words[0] != "-":
            return
        name = words[1]
        shapes = []
        index = 2
        rule = {}
        while words[index] != ";":
            if words[index] != "+":
                raise ParseError(f"via {name}: {words[index]}")
            keyword = words[index + 1]
            if keyword == "RECT":
                layer = words[index + 2]
                numbers = [int(word) for word in words[index + 3:index + 11] if word not in "()"]
                x1, y1, x2, y2 = numbers
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
                continue
            if keyword in ("VIARULE", "PATTERN"):
                rule[keyword] = words[index + 2]
                index += 3
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = (int(words[index + 2]), int(words[index + 3]))
                index += 4
            elif keyword == "LAYERS":
                rule[keyword] = words[index + 2:index + 5]
                index += 5
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = [int(word) for word in words[index + 2:index + 6]]
                index += 6
            else:
                raise ParseError(f"via {name}: + {keyword}")
        if rule:
            columns = rule["ROWCOL"][1]
            rows = rule["ROWCOL"][0]
            width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
            height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
            bottom, cut, top = rule["LAYERS"]
            enclosure = rule["ENCLOSURE"]
            offset = rule.get("OFFSET", [0, 0, 0, 0])
            origin = rule.get("ORIGIN", (0, 0))
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (cut, (0, 0), (0, 0)),
                                              (top, enclosure[2:4], offset[2:4])):
                shapes.append((layer, (origin[0] + dx - width // 2 - ex, origin[1] + dy - height // 2 - ey,
                                       origin[0] + dx + width // 2 + ex, origin[1] + dy + height // 2 + ey)))
        self.def_vias[name] = shapes

    def ndr_statement(self, words):
        if words[0] != "-":
            return
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.ndr_widths[words[1]] = widths

    def component_statement(self, words):
        if words[0] != "-":
            return
        self.component_count += 1
        name, master = words[1], words[2]
        macro = self.lef.macros.get(master)
        if macro is None:
            raise ParseError(f"component {name}: no LEF for {master}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        if place is None:
            self.unplaced.append(name)
            return
        status, x, y, orientation = place
        if orientation not in ORIENTATIONS:
            raise ParseError(f"component {name}: orientation {orientation}")
        width, height = macro["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if overlaps(box, self.keepout):
            self.over_keepout.append(name)
        if macro["class"] and macro["class"].startswith("CORE") and not master.startswith(NOT_COUNTED):
            match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
            self.cell_flavours[match.group(1) if match else "other"] += 1
        if any(pin["use"] not in ("POWER", "GROUND") for pin in macro["pins"].values()):
            self.instances[name] = {"master": master, "status": status, "x": x, "y": y,
                                    "orientation": orientation, "box": box, "pins": {}}

    def pin_statement(self, words):
        if words[0] != "-":
            return
        port = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
        layer_rects = []
        index = 2
        while words[index] != ";":
            if words[index] != "+":
                raise ParseError(f"pin {words[1]}: {words[index]}")
            keyword = words[index + 1]
            if keyword == "NET":
                port["net"] = words[index + 2]
                index += 3
            elif keyword in ("DIRECTION", "USE"):
                port[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                self.place_port_shapes(port, layer_rects, None)
                layer_rects = []
                index += 2
            elif keyword == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                numbers = [int(word) for word in words[index:index + 8] if word not in "()"]
                layer_rects.append((layer, tuple(numbers)))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 3]), int(words[index + 4]))
                self.place_port_shapes(port, layer_rects, (origin, words[index + 6]))
                layer_rects = []
                index += 7
            else:
                raise ParseError(f"pin {words[1]}: + {keyword}")
        if layer_rects:
            raise ParseError(f"pin {words[1]}: shapes without a place")
        self.ports[words[1]] = port

    @staticmethod
    def place_port_shapes(port, layer_rects, place):
        if place is None:
            return
        (x, y), orientation = place
        for layer, rect in layer_rects:
            moved = orient_rect(rect, orientation)
            port["shapes"].append((layer, (moved[0] + x, moved[1] + y, moved[2] + x, moved[3] + y)))

    def blockage_statement(self, words):
        if words[0] != "-":
            return
        kind = words[1]
        index = 2
        layer = None
        if kind == "LAYER":
            layer = words[2]
            index = 3
        elif kind != "PLACEMENT":
            raise ParseError(f"blockage {kind}")
        options = []
        while words[index] == "+":
            options.append(words[index + 1])
            index += 3 if words[index + 1] in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL") else 2
        while words[index] != ";":
            if words[index] != "RECT":
                raise ParseError(f"blockage shape {words[index]}")
            x1, y1, x2, y2 = (int(word) for word in words[index + 1:index + 9] if word not in "()")
            self.blockages.append((kind, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), tuple(options)))
            index += 9

    def special_statement(self, words):
        if words[0] != "-":
            return
        self.special_count += 1
        name = words[1]
        use = None
        layers = set()
        for index, word in enumerate(words):
            if word == "USE" and words[index - 1] == "+":
                use = words[index + 1]
            elif word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "POLYGON", "RECT"):
                candidate = words[index + 1] if word != "SHIELD" else words[index + 2]
                if candidate in self.level:
                    layers.add(candidate)
            elif word in self.def_vias or word in self.lef.vias:
                shapes = self.def_vias.get(word) or self.lef.vias.get(word) or []
                layers.update(layer for layer, _ in shapes if layer in self.level)
        high = sorted(layer for layer in layers if self.level[layer] > self.level[TOP_SIGNAL_LAYER])
        if high and use not in ("POWER", "GROUND"):
            self.special_high.append(f"{name} ({use}) on {'/'.join(high)}")

    def net_statement(self, words):
        if words[0] != "-":
            return
        name = words[1]
        net = {"pins": [], "ports": [], "use": "SIGNAL", "ndr": None}
        index = 2
        while words[index] == "(":
            close = words.index(")", index)
            inner = words[index + 1:close]
            if inner[0] == "PIN":
                net["ports"].append(inner[1])
            elif inner[0] != "*":
                net["pins"].append((inner[0], inner[1]))
            index = close + 1
        routes = []
        while words[index] != ";":
            if words[index] != "+":
                raise ParseError(f"net {name}: {words[index]}")
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                start = index + 2
                index = start
                while words[index] not in (";", "+"):
                    index += 1
                routes.append(words[start:index])
            elif keyword == "USE":
                net["use"] = words[index + 2]
                index += 3
            elif keyword == "NONDEFAULTRULE":
                net["ndr"] = words[index + 2]
                index += 3
            elif keyword in ("SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP"):
                index += 3
            elif keyword == "PROPERTY":
                index += 4
            elif keyword in ("FIXEDBUMP",):
                index += 2
            else:
                raise ParseError(f"net {name}: + {keyword}")
        self.nets[name] = net
        for instance, pin in net["pins"]:
            if instance not in self.instances:
                raise ParseError(f"net {name} meets {instance}, which has no signal pin or no component")
            self.instances[instance]["pins"][pin] = name
        if routes:
            self.wired_nets += 1
            widths = self.ndr_widths.get(net["ndr"], {}) if net["ndr"] else {}
            for route in routes:
                self.read_route(name, route, widths)

    def width(self, layer, widths):
        if layer in widths:
            return widths[layer]
        value = self.lef.layers.get(layer, {}).get("width")
        if value is None:
            raise ParseError(f"no width for layer {layer}")
        return value

    def via_shapes(self, name):
        shapes = self.def_vias.get(name)
        if shapes is None:
            shapes = self.lef.vias.get(name)
        return shapes

    def read_route(self, net, words, widths):
        index = 0
        layer = None
        point = None
        while index < len(words):
            word = words[index]
            if word == "NEW" or layer is None:
                if word == "NEW":
                    index += 1
                layer = words[index]
                if layer not in self.level:
                    raise ParseError(f"net {net}: routing layer {layer}")
                index += 1
                point = None
                while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    index += 1 if words[index] == "TAPER" else 2
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None:
                    self.add_segment(net, layer, point, (x, y), self.width(layer, widths), extension)
                point = (x, y)
                index = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]))
                index = close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                self.add_shape(net, layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            elif word == "MASK":
                index += 2
            else:
                shapes = self.via_shapes(word)
                if shapes is None:
                    raise ParseError(f"net {net}: via {word} unknown or not made of rectangles")
                index += 1
                orientation = "N"
                if index < len(words) and words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                metals = []
                for via_layer, rect in shapes:
                    moved = orient_rect(rect, orientation)
                    if via_layer in self.level:
                        metals.append(via_layer)
                        self.add_shape(net, via_layer, (moved[0] + point[0], moved[1] + point[1],
                                                         moved[2] + point[0], moved[3] + point[1]))
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]

    def add_segment(self, net, layer, start, end, width, extension):
        half = width // 2
        reach = half if extension is None else extension
        (x1, y1), (x2, y2) = start, end
        if x1 == x2:
            rect = (x1 - half, min(y1, y2) - reach, x1 + half, max(y1, y2) + reach)
            if self.keepout[0] < rect[2] and rect[0] < self.keepout[2]:
                self.vertical_in_range[net].append((layer, rect))
        elif y1 == y2:
            rect = (min(x1, x2) - reach, y1 - half, max(x1, x2) + reach, y1 + half)
        else:
            raise ParseError(f"net {net}: diagonal wire on {layer}")
        self.add_shape(net, layer, rect)

    def add_shape(self, net, layer, rect):
        self.wire_shapes += 1
        level = self.level[layer]
        if level > self.level[TOP_SIGNAL_LAYER]:
            self.high_wires.append((net, layer))
        elif overlaps(rect, self.keepout):
            self.keepout_wires.append((net, layer, rect))


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def listed(items, count=5):
    items = list(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


class Checker:
    def __init__(self, design, report):
        self.design = design
        self.report = report
        self.units = design.units

    def um(self, value):
        return value / self.units

    def dbu(self, value):
        return round(value * self.units)

    def master(self, instance):
        return self.design.instances[instance]["master"]

    def direction(self, instance, pin):
        master = self.master(instance)
        pin_data = self.design.lef.macros[master]["pins"].get(pin)
        if pin_data is None:
            raise ParseError(f"{instance} ({master}) has no pin {pin}")
        return pin_data["direction"]

    def loads(self, net_name):
        net = self.design.nets[net_name]
        found = [(instance, pin) for instance, pin in net["pins"] if self.direction(instance, pin) != "OUTPUT"]
        ports = [port for port in net["ports"] if self.design.ports.get(port, {}).get("direction") == "OUTPUT"]
        return found, ports

    def driver(self, net_name):
        net = self.design.nets[net_name]
        drivers = [(instance, pin) for instance, pin in net["pins"] if self.direction(instance, pin) == "OUTPUT"]
        drivers += [("PIN", port) for port in net["ports"] if self.design.ports.get(port, {}).get("direction") == "INPUT"]
        return drivers

    def outputs(self, instance):
        pins = self.design.instances[instance]["pins"]
        return [net for pin, net in pins.items() if self.direction(instance, pin) == "OUTPUT"]

    # Die

    def die(self):
        x1, y1, x2, y2 = self.design.die
        target = tuple(self.dbu(value) for value in DIE_UM)
        self.report.verdict("die", (x1, y1) == (0, 0) and (x2 - x1, y2 - y1) == target,
                            f"{self.um(x2 - x1):.3f} x {self.um(y2 - y1):.3f} um, target {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f}")

    # Partitions and memories

    def partitions(self):
        faults = []
        found = sorted(name for name, instance in self.design.instances.items() if instance["master"] == PARTITION_MASTER)
        if found != sorted(PARTITIONS):
            faults.append(f"{PARTITION_MASTER} instances {found}")
        for name, (x, y) in PARTITIONS.items():
            instance = self.design.instances.get(name)
            if instance is None or instance["master"] != PARTITION_MASTER:
                faults.append(f"{name} missing")
                continue
            if (instance["x"], instance["y"]) != (self.dbu(x), self.dbu(y)):
                faults.append(f"{name} at {self.um(instance['x']):.3f}, {self.um(instance['y']):.3f}")
            if instance["orientation"] != MACRO_ORIENTATION:
                faults.append(f"{name} in {instance['orientation']}")
            if instance["status"] not in ("FIXED", "COVER"):
                faults.append(f"{name} {instance['status']}, not fixed")
        self.report.verdict("partitions", not faults, listed(faults) if faults else
                            "u_group0..3 at " + "; ".join(f"{x:.3f}, {y:.3f}" for x, y in PARTITIONS.values())
                            + f", all {MACRO_ORIENTATION} (R0) and fixed")

    def memories(self):
        faults = []
        memories = sorted(name for name, instance in self.design.instances.items() if instance["master"] == MEMORY_MASTER)
        if len(memories) != len(MEMORIES_UM):
            faults.append(f"{len(memories)} {MEMORY_MASTER} instances")
        orientations = sorted({self.design.instances[name]["orientation"] for name in memories})
        if orientations != [MACRO_ORIENTATION]:
            faults.append(f"orientations {orientations}, the flow places them R0 ({MACRO_ORIENTATION})")
        for name, (x, y) in zip(memories, MEMORIES_UM):
            instance = self.design.instances[name]
            if (instance["x"], instance["y"]) != (self.dbu(x), self.dbu(y)):
                faults.append(f"{name} at {self.um(instance['x']):.3f}, {self.um(instance['y']):.3f}, not {x:.3f}, {y:.3f}")
        self.report.verdict("memories", not faults, listed(faults) if faults else
                            f"{listed(memories)} at " + "; ".join(f"{x:.3f}, {y:.3f}" for x, y in MEMORIES_UM)
                            + f", both {MACRO_ORIENTATION} (R0)")

    # Monitor keep-out

    def keepout(self, clock_leaves):
        box = self.design.keepout
        faults = []
        placement = [blockage for blockage in self.design.blockages if blockage[0] == "PLACEMENT"]
        if not any(rect == box and not options for _, _, rect, options in placement):
            faults.append("no hard placement blockage on the keep-out")
        for layer in KEEPOUT_LAYERS:
            if not any(kind == "LAYER" and on == layer and rect == box
                       for kind, on, rect, _ in self.design.blockages):
                faults.append(f"no {layer} routing blockage on the keep-out")
        strays = [f"{on} {self.box_text(rect)}" for kind, on, rect, _ in self.design.blockages
                  if kind == "LAYER" and overlaps(rect, box) and (on not in KEEPOUT_LAYERS or rect != box)]
        if strays:
            faults.append(f"other routing blockages over it: {listed(strays)}")
        if self.design.over_keepout:
            faults.append(f"{len(self.design.over_keepout)} components over it: {listed(self.design.over_keepout)}")
        parts = ["placement and M1-M7 blockages on exactly " + self.box_text(box),
                 f"none of {self.design.component_count} components over it"]
        if self.design.wired_nets:
            if self.design.keepout_wires:
                sample = [f"{net} {layer} {self.box_text(rect)}" for net, layer, rect in self.design.keepout_wires]
                faults.append(f"{len(self.design.keepout_wires)} net shapes on M1-M7 inside it: {listed(sample, 3)}")
            parts.append(f"no wire or via of the {self.design.wired_nets} wired nets on M1-M7 in it "
                         f"({self.design.wire_shapes} shapes read)")
            parts.append(self.leaf_drops(clock_leaves, faults))
        else:
            parts.append("wires and clock leaves not checked, no net has wires in this DEF")
        self.report.verdict("keepout", not faults, listed(faults, 6) if faults else ", ".join(parts))

    def box_text(self, rect):
        return "(" + " ".join(f"{self.um(value):.3f}" for value in rect) + ")"

    # A drop is a vertical leaf wire over the keep-out's x range that reaches
    # below its north edge. Short jogs north of it, such as the west node's
    # pin, are no drop.
    def leaf_drops(self, clock_leaves, faults):
        if clock_leaves is None:
            faults.append("routed, but no H-tree leaf found above the partition clock pins")
            return ""
        nets, text = clock_leaves
        drops = []
        for net in nets:
            for layer, rect in self.design.vertical_in_range.get(net, []):
                if rect[1] < self.design.keepout[3]:
                    drops.append(f"{net} {layer} x {self.um((rect[0] + rect[2]) / 2):.3f} from y {self.um(rect[1]):.3f}")
        x_range = f"{self.um(self.design.keepout[0]):.3f} to {self.um(self.design.keepout[2]):.3f}"
        if drops:
            faults.append(f"H-tree leaf wires dropping within x {x_range}: {listed(drops, 3)}")
        return f"no leaf wire of {text} drops within x {x_range}"

    # Nets from each partition clock pin up to the node that feeds two leaves
    def clock_leaves(self):
        nets = set()
        for partition in PARTITIONS:
            net = self.design.instances.get(partition, {}).get("pins", {}).get("link_clk")
            if net is None:
                return None
            steps = 0
            while True:
                nets.add(net)
                drivers = self.driver(net)
                if len(drivers) != 1 or drivers[0][0] == "PIN":
                    return None
                instance = drivers[0][0]
                if not PASS_THROUGH.match(self.master(instance)):
                    return None
                inputs = [pin_net for pin, pin_net in self.design.instances[instance]["pins"].items()
                          if self.direction(instance, pin) == "INPUT"]
                net = inputs[0]
                steps += 1
                loads, _ = self.loads(net)
                if len(loads) > 1 or steps > 8:
                    nets.add(net)
                    break
        return sorted(nets), f"{len(nets)} nets ({listed(sorted(nets), 8)})"

    # Pins

    def pins(self):
        x1, y1, x2, y2 = self.design.die
        seen = set()
        for name, pattern, edge, span, layer in PORT_GROUPS:
            members = sorted(port for port in self.design.ports if re.fullmatch(pattern, port)
                             and self.design.ports[port]["use"] not in ("POWER", "GROUND"))
            seen.update(members)
            faults = []
            for port in members:
                shapes = self.design.ports[port]["shapes"]
                if not shapes:
                    faults.append(f"{port} unplaced")
                    continue
                on, rect = shapes[0]
                sides = []
                if rect[1] <= y1:
                    sides.append("south")
                if rect[3] >= y2:
                    sides.append("north")
                if rect[0] <= x1:
                    sides.append("west")
                if rect[2] >= x2:
                    sides.append("east")
                if sides != [edge]:
                    faults.append(f"{port} on {'/'.join(sides) or 'no'} edge")
                if on != layer:
                    faults.append(f"{port} on {on}")
                if span is not None:
                    along = (rect[0], rect[2]) if edge in ("north", "south") else (rect[1], rect[3])
                    low, high = span
                    middle = self.um(sum(along) / 2)
                    if low == high:
                        if abs(middle - low) > PIN_TOLERANCE_UM:
                            faults.append(f"{port} at {middle:.3f}")
                    elif middle < low - PIN_TOLERANCE_UM or middle > high + PIN_TOLERANCE_UM:
                        faults.append(f"{port} at {middle:.3f}")
            if not members:
                faults.append("no such port")
            where = "" if span is None else (f" at {span[0]:.3f}" if span[0] == span[1] else f" within {span[0]} to {span[1]} um")
            self.report.verdict(name, not faults, listed(faults) if faults else
                                f"{len(members)} port{'s' if len(members) > 1 else ''} on the {edge} edge{where}, {layer}")
        others = sorted(port for port, data in self.design.ports.items()
                        if port not in seen and data["use"] not in ("POWER", "GROUND"))
        self.report.verdict("pins_table", not others,
                            f"ports outside the table: {listed(others)}" if others else
                            f"every one of {len(seen)} signal ports has a row in the table")

    # Routing layers

    def routing_layers(self, flow_dir):
        faults = []
        if self.design.high_wires:
            nets = sorted({net for net, _ in self.design.high_wires})
            faults.append(f"{len(nets)} nets wired above {TOP_SIGNAL_LAYER}: {listed(nets)}")
        if self.design.special_high:
            faults.append(f"special nets other than supplies above {TOP_SIGNAL_LAYER}: {listed(self.design.special_high)}")
        if not self.design.special_count:
            faults.append("no special nets, so no supply grid")
        settings = []
        scripts = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
        if not scripts:
            faults.append(f"no flow scripts in {flow_dir}")
        top = self.design.level[TOP_SIGNAL_LAYER]
        for script in scripts:
            with open(script) as handle:
                text = handle.read()
            for match in re.finditer(r"set_routing_layers\s+([^\n]*)", text):
                settings.append(os.path.basename(script))
                for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", match.group(1)):
                    if high not in self.design.level or self.design.level[high] > top:
                        faults.append(f"{os.path.basename(script)}: {kind} up to {high}")
            for high in re.findall(r"-top_routing_layer\s+(\w+)", text):
                settings.append(os.path.basename(script))
                if high not in self.design.level or self.design.level[high] > top:
                    faults.append(f"{os.path.basename(script)}: router up to {high}")
        if not settings:
            faults.append("no routing layer setting in the flow scripts")
        wired = f"{self.design.wired_nets} wired nets" if self.design.wired_nets else "no net wired yet"
        self.report.verdict("routing_layers", not faults, listed(faults) if faults else
                            f"{wired}, none above {TOP_SIGNAL_LAYER}; M8 and M9 carry supplies only; "
                            f"flow settings up to {TOP_SIGNAL_LAYER} in {listed(sorted(set(settings)), 8)}")

    # Scan

    # Scan flops, partition pins and ports behind a net, through buffers and inverters
    def chain_loads(self, net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            loads, ports = self.loads(net)
            found += [("port", port) for port in ports]
            for instance, pin in loads:
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance))
                elif master == PARTITION_MASTER:
                    found.append(("partition", f"{instance}/{pin}"))
                elif PASS_THROUGH.match(master):
                    queue += self.outputs(instance)
        return found

    def clock_domain(self, port):
        flops = set()
        term = self.design.ports.get(port)
        if term is None or term["net"] not in self.design.nets:
            raise ParseError(f"no net on clock port {port}")
        queue = [term["net"]]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads(net)[0]:
                master = self.master(instance)
                if PASS_THROUGH.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                    queue += self.outputs(instance)
                elif pin == "CLK":
                    flops.add(instance)
        return flops

    def scan(self):
        faults = []
        on_chain = {}
        lengths = {}
        domains = {port: self.clock_domain(port) for port in sorted(set(TOP_CHAINS.values()))}
        for chain, clock in TOP_CHAINS.items():
            port = self.design.ports.get(f"scan_in[{chain}]")
            if port is None or port["net"] not in self.design.nets:
                faults.append(f"chain {chain} has no input")
                continue
            net = port["net"]
            length = 0
            last = "its input"
            while True:
                found = self.chain_loads(net)
                flops = [name for kind, name in found if kind == "flop"]
                if len(flops) > 1:
                    faults.append(f"chain {chain} forks after {last} into {listed(flops, 2)}")
                    break
                if flops:
                    flop = flops[0]
                    if flop in on_chain:
                        faults.append(f"chain {chain} meets {flop} again" if on_chain[flop] == chain
                                      else f"{flop} on chains {on_chain[flop]} and {chain}")
                        break
                    on_chain[flop] = chain
                    if flop not in domains[clock]:
                        faults.append(f"chain {chain} holds {flop}, not clocked by {clock}")
                    length += 1
                    last = flop
                    net = self.design.instances[flop]["pins"].get("QN")
                    if net is None:
                        faults.append(f"chain {chain} stops at {flop}, QN open")
                        break
                    continue
                ports = [name for kind, name in found if kind == "port"]
                if f"scan_out[{chain}]" not in ports:
                    faults.append(f"chain {chain} ends at {last} without reaching scan_out[{chain}]")
                elif length == 0:
                    faults.append(f"chain {chain} holds no flop")
                break
            lengths[chain] = length
        synchronizers = sorted(name for name, instance in self.design.instances.items()
                               if SYNCHRONIZER_FLOP.search(name) and "CLK" in self.design.lef.macros[instance["master"]]["pins"])
        on_chain_synchronizers = [name for name in synchronizers if name in on_chain]
        if not synchronizers:
            faults.append("no synchronizer flop found by name, the rule no longer matches the netlist")
        if on_chain_synchronizers:
            faults.append(f"synchronizer stages on a chain: {listed(on_chain_synchronizers)}")
        scan_flops = [name for name, instance in self.design.instances.items() if SCAN_FLOP.match(instance["master"])]
        missed = [name for name in scan_flops if name not in on_chain]
        if missed:
            faults.append(f"{len(missed)} scan flops on no chain, such as {missed[0]}")
        for first, second in ((16, 17), (18, 19)):
            if first in lengths and second in lengths and abs(lengths[first] - lengths[second]) > 1:
                faults.append(f"chains {first} and {second} unequal ({lengths[first]}, {lengths[second]})")
        counts = ", ".join(f"{chain}: {length}" for chain, length in lengths.items())
        self.report.verdict("scan_chains", not faults, listed(faults, 6) if faults else
                            f"chain lengths {counts} flops, {len(scan_flops)} scan flops each on one chain "
                            f"in its clock domain, none of {len(synchronizers)} synchronizer flops "
                            f"(name ends in stage1 or stage2) on a chain")

    def scan_partitions(self):
        faults = []
        partitions = sorted(PARTITIONS)
        for chain in range(PARTITION_CHAINS * len(partitions)):
            partition = partitions[chain // PARTITION_CHAINS]
            local = chain % PARTITION_CHAINS
            port = self.design.ports.get(f"scan_in[{chain}]")
            if port is None or port["net"] not in self.design.nets:
                faults.append(f"scan_in[{chain}] has no net")
            else:
                found = self.chain_loads(port["net"])
                reached = sorted(name for kind, name in found if kind != "port")
                if reached != [f"{partition}/scan_in[{local}]"]:
                    faults.append(f"scan_in[{chain}] reaches {listed(reached, 3) or 'nothing'}")
            port = self.design.ports.get(f"scan_out[{chain}]")
            if port is None or port["net"] not in self.design.nets:
                faults.append(f"scan_out[{chain}] has no net")
                continue
            source = self.trace_back(port["net"])
            if source != f"{partition}/scan_out[{local}]":
                faults.append(f"scan_out[{chain}] comes from {source}")
        self.report.verdict("scan_partitions", not faults, listed(faults) if faults else
                            f"scan_in and scan_out 0 to {PARTITION_CHAINS * len(partitions) - 1} meet the partitions' "
                            f"scan pins, {PARTITION_CHAINS} a partition in order")

    def trace_back(self, net):
        for _ in range(32):
            drivers = self.driver(net)
            if len(drivers) != 1:
                return f"{len(drivers)} drivers on {net}"
            instance, pin = drivers[0]
            if instance == "PIN":
                return f"port {pin}"
            master = self.master(instance)
            if master == PARTITION_MASTER:
                return f"{instance}/{pin}"
            if not PASS_THROUGH.match(master):
                return f"{instance} ({master})"
            inputs = [pin_net for name, pin_net in self.design.instances[instance]["pins"].items()
                      if self.direction(instance, name) == "INPUT"]
            if len(inputs) != 1:
                return f"{instance} with {len(inputs)} inputs"
            net = inputs[0]
        return f"a loop of buffers behind {net}"

    # Threshold flavours

    def slvt(self):
        counts = self.design.cell_flavours
        total = sum(counts.values())
        if not total:
            self.report.verdict("slvt_share", False, "no standard cells counted")
            return
        share = 100.0 * counts["SL"] / total
        self.report.verdict("slvt_share", share <= SLVT_LIMIT_PCT,
                            f"{counts['SL']} of {total} standard cells SLVT ({share:.1f}%), at most {SLVT_LIMIT_PCT:.0f}%; "
                            f"RVT {counts['R']}, LVT {counts['L']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--kit-lef-dir", help="default $FLOW_HOME/platforms/asap7/lef")
    parser.add_argument("--partition-lef", default=os.environ.get("LANE_GROUP_LEF", "build/lane_group/views/lane_group.lef"))
    parser.add_argument("--flow-dir", default="flow/canceller")
    arguments = parser.parse_args()

    report = Report()
    try:
        kit = arguments.kit_lef_dir
        if kit is None:
            if not os.environ.get("FLOW_HOME"):
                raise ParseError("no kit LEF folder: set FLOW_HOME or give --kit-lef-dir")
            kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
        lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
        lef_files += [os.path.join(kit, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
        lef_files += [os.path.join(kit, f"{MEMORY_MASTER}.lef"), arguments.partition_lef]
        lef = Lef()
        for path in lef_files:
            lef.read(path)
        if TOP_SIGNAL_LAYER not in lef.routing or not lef.vias:
            raise ParseError("the technology LEF gave no routing layers or vias")
        for master in (PARTITION_MASTER, MEMORY_MASTER):
            if master not in lef.macros:
                raise ParseError(f"no LEF macro {master}")

        # The keep-out in DEF units; the DEF in this flow is at 1000 per um
        design = Design(lef, tuple(round(value * 1000) for value in KEEPOUT_UM))
        design.read(arguments.def_file)
        if design.units != 1000:
            raise ParseError(f"DEF units {design.units} per um, the check expects 1000")
        if design.unplaced:
            raise ParseError(f"{len(design.unplaced)} components unplaced, such as {design.unplaced[0]}")
        if not design.instances or not design.ports or not design.nets:
            raise ParseError("the DEF lacks components, pins or nets")
        print(f"read {arguments.def_file}: {design.component_count} components, {len(design.ports)} pins, "
              f"{len(design.nets)} nets, {design.wired_nets} of them wired")

        checker = Checker(design, report)
        checker.die()
        checker.partitions()
        checker.memories()
        leaves = checker.clock_leaves()
        checker.keepout(leaves)
        checker.pins()
        checker.routing_layers(arguments.flow_dir)
        checker.scan()
        checker.scan_partitions()
        checker.slvt()
    except (OSError, ParseError) as error:
        print(f"FAIL input: {error}")
        print("top floorplan check: could not run")
        return 2
    except Exception as error:
        print(f"FAIL check: stopped on {error!r}")
        print("top floorplan check: could not run")
        raise
    if report.failures:
        print(f"top floorplan check: {report.failures} failed")
        return 1
    print("top floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
