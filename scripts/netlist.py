# ==============================================================================
# netlist.py
# Reader for flat gate-level netlists and cell LEF
# ==============================================================================

import gzip
import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

@dataclass
class Master:
    name: str
    kind: str = ""
    pins: dict = field(default_factory=dict)

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items()
                if way == direction and use not in ("POWER", "GROUND")]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["", "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    master.pins[pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        master.pins[pin] = tuple(master.pins[pin])
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise NetlistError("no MACRO in " + " ".join(map(str, paths)))
    return masters


def bus_bits(pin):
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict


@dataclass
class Netlist:
    module: str
    ports: dict
    vectors: dict
    instances: list
    assigns: list

    def port_bits(self, direction=None):
        bits = []
        for port, way in self.ports.items():
            if direction and way != direction:
                continue
            if port in self.vectors:
                high, low = self.vectors[port]
                step = -1 if high >= low else 1
                bits += [f"{port}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(port)
        return bits


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", ""))
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r}")
        return token

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    # One connection gives a list of bit names, most significant first.
    def expression(self, vectors):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(vectors)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            digits = value.split("'")
            width = int(digits[0])
            number = digits[1][1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[digits[1][0].lower()]
            number = int(number, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in vectors:
            high, low = vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [value]


def read_verilog(path):
    with open(path) as file:
        parser = Parser(file.read())
    module = None
    ports = {}
    vectors = {}
    instances = []
    assigns = []
    while True:
        kind, word = parser.take()
        if kind == "end":
            break
        if word == "module":
            module = parser.take()[1]
            while parser.take()[1] != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            width = parser.range() if parser.peek()[1] == "[" else None
            while True:
                name = parser.take()[1]
                if width:
                    vectors[name] = width
                if word != "wire":
                    ports[name] = word
                if parser.take()[1] == ";":
                    break
        elif word == "assign":
            target = parser.expression(vectors)
            parser.take("=")
            source = parser.expression(vectors)
            parser.take(";")
            assigns += list(zip(target, source))
        elif word == "endmodule":
            break
        elif kind in ("name", "escaped"):
            name = parser.take()[1]
            pins = {}
            parser.take("(")
            while parser.peek()[1] != ")":
                parser.take(".")
                pin = parser.take()[1]
                parser.take("(")
                bits = parser.expression(vectors) if parser.peek()[1] != ")" else []
                parser.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            instances.append(Instance(name, word, pins))
        else:
            raise NetlistError(f"{path}: unexpected {word!r}")
    if module is None:
        raise NetlistError(f"{path}: no module")
    return Netlist(module, ports, vectors, instances, assigns)


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

def pin_direction(masters, cell, pin):
    master = masters.get(cell)
    if master is None:
        raise NetlistError(f"cell {cell} is in no LEF")
    if pin in master.pins:
        return master.pins[pin][0]
    raise NetlistError(f"cell {cell} has no pin {pin}")


def drivers(netlist, masters):
    driver = {}
    for port in netlist.port_bits("input"):
        driver[port] = ("port", port)
    for instance in netlist.instances:
        for pin, net in instance.pins.items():
            if pin_direction(masters, instance.cell, pin) == "OUTPUT":
                driver[net] = (instance, pin)
    for target, source in netlist.assigns:
        driver[target] = ("assign", source)
    return driver


def loads(netlist, masters):
    found = {}
    for instance in netlist.instances:
        for pin, net in instance.pins.items():
            if pin_direction(masters, instance.cell, pin) != "OUTPUT":
                found.setdefault(net, []).append((instance, pin))
    return found
