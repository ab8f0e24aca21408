"""Flat gate-level netlists of the top, with cell functions from the kit's Liberty"""

import gzip
import re


class NetlistError(Exception):
    pass


SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = {"TIEHIx1_ASAP7_75t_R": ("H", -1), "TIELOx1_ASAP7_75t_R": ("L", 0)}


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty_functions(paths):
    """Output pin functions of combinational cells, and pin directions of every cell"""
    functions = {}
    directions = {}
    for path in paths:
        cell = pin = None
        with _open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, directions


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Expression:
    """A Liberty function as a Python lambda over integer bit vectors"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
        self.position = 0
        self.inputs = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})
        code = self._or()
        if self.position != len(self.tokens):
            raise NetlistError(f"cannot parse function {text}")
        self.code = code
        self.evaluate = eval(f"lambda v, m: ({code}) & m")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        left = self._xor()
        while self._peek() in ("+", "|"):
            self._take()
            left = f"({left} | {self._xor()})"
        return left

    def _xor(self):
        left = self._and()
        while self._peek() == "^":
            self._take()
            left = f"({left} ^ {self._and()})"
        return left

    def _and(self):
        left = self._not()
        while self._peek() in ("*", "&") or (self._peek() is not None and self._peek() not in ("+", "|", "^", ")")):
            if self._peek() in ("*", "&"):
                self._take()
            left = f"({left} & {self._not()})"
        return left

    def _not(self):
        if self._peek() == "!":
            self._take()
            value = f"(~{self._not()} & m)"
        else:
            value = self._atom()
        while self._peek() == "'":
            self._take()
            value = f"(~{value} & m)"
        return value

    def _atom(self):
        token = self._take()
        if token == "(":
            value = self._or()
            if self._take() != ")":
                raise NetlistError("unbalanced parentheses")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "m"
        if token and re.match(r"[A-Za-z_]", token):
            return f"v[{token!r}]"
        raise NetlistError(f"unexpected token {token}")


def _split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def _bus_bits(pin, width):
    return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]


class Netlist:
    """Instances, ports and bit-level connections of one flat module"""

    def __init__(self, path, directions):
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
            direction, _, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for index in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{index}]"] = direction
        if re.search(r"^\s*assign\b", text, re.M):
            raise NetlistError(f"{path} has assign statements, which this reader does not take")
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            name = name[1:] if name.startswith("\\") else name
            if master not in directions:
                raise NetlistError(f"no pin directions for {master} ({name})")
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
                bits = [bit[1:] if bit.startswith("\\") else bit for bit in _split_connection(connection)]
                if len(bits) == 1 and pin in directions[master]:
                    pins[pin] = bits[0]
                else:
                    for bit_pin, bit in zip(_bus_bits(pin, len(bits)), bits):
                        pins[bit_pin] = bit
            self.instances[name] = {"master": master, "pins": pins}
            for pin, bit in pins.items():
                direction = directions[master].get(pin) or directions[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin}")
                if direction == "output":
                    if bit in self.drivers:
                        raise NetlistError(f"{bit} has two drivers")
                    self.drivers[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))
        if not self.instances:
            raise NetlistError(f"{path} holds no instances")

    def is_boundary(self, master, functions):
        return master not in functions or bool(SEQUENTIAL.match(master))

    def registers(self):
        return sorted(name for name, instance in self.instances.items()
                      if re.match(r"^(DFF|SDF)", instance["master"]))
