"""Reading a flat gate-level netlist and evaluating it on many patterns at once, for the metal-only ECO.

Each net's value over N patterns is one Python integer, bit k for pattern k. Registers, macro outputs
and input ports are free variables; every other cell is evaluated from its Liberty function.
"""

import glob
import gzip
import os
import random
import re


class NetlistError(Exception):
    pass


# Liberty: cells, their pins' directions and the functions of their outputs

LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LIB_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LIB_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
LIB_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
LIB_SEQUENTIAL = re.compile(r"^\s*(ff|latch|clock_gating_integrated_cell)\b")


def read_liberty(paths):
    """{cell: {"pins": {pin: direction}, "functions": {pin: text}, "sequential": bool}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIB_CELL.match(line)
                if match:
                    cell = {"pins": {}, "functions": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                if LIB_SEQUENTIAL.match(line):
                    cell["sequential"] = True
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = match.group(1)
                    cell["pins"].setdefault(pin, "")
                    continue
                if pin is None:
                    continue
                match = LIB_DIRECTION.match(line)
                if match:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = LIB_FUNCTION.match(line)
                if match:
                    cell["functions"][pin] = match.group(1)
    if not cells:
        raise NetlistError("no Liberty cells read")
    return cells


def kit_liberty(flow_home):
    """The kit's typical-corner Liberty files of the three threshold flavours"""
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavour in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_TT_*")))
    paths = [path for path in paths if "FAKE" not in path]
    paths += sorted(glob.glob(os.path.join(folder, "fakeregfile_*.lib")))
    if not paths:
        raise NetlistError(f"no Liberty files under {folder}")
    return paths


def compile_function(text):
    """A Liberty function as a Python function of a dict of pin values (integers)"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*+^()&|]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = ("or", left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = ("xor", left, right)
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = parse_not()
            left = ("and", left, right)
        return left

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"unread function {text!r}")
        return ("pin", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise NetlistError(f"unread function {text!r}")

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return ~evaluate(node[1], values, mask) & mask
        left = evaluate(node[1], values, mask)
        right = evaluate(node[2], values, mask)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    pins = sorted({node for node in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)})
    return (lambda values, mask: evaluate(tree, values, mask)), pins


# Structural Verilog

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)\s*;\s*$",
                      re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;\s*$", re.S)


def plain(name):
    """A Verilog name without its escape"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    """{"inputs": [...], "outputs": [...], "instances": {name: (cell, {pin: net})}}"""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    inputs, outputs, instances = [], [], {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        match = PORT.match(statement + ";")
        if match:
            names = [plain(name) for name in match.group(4).split(",")]
            bits = []
            for name in names:
                if match.group(2) is None:
                    bits.append(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            (inputs if match.group(1) == "input" else outputs).extend(bits)
            continue
        if statement.startswith("assign"):
            raise NetlistError(f"{path} has an assign statement, which this reader does not take")
        match = INSTANCE.match(statement + ";")
        if match is None:
            raise NetlistError(f"unread statement in {path}: {statement[:80]}")
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                # A bus, most significant bit first
                members = [plain(member) for member in net[1:-1].split(",")]
                for index, member in enumerate(reversed(members)):
                    pins[f"{pin}[{index}]"] = member
            else:
                pins[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise NetlistError(f"no instances in {path}")
    return {"inputs": inputs, "outputs": outputs, "instances": instances}


def register_name(instance):
    """The RTL register of a flop instance: the name before synthesis's $ suffix"""
    return instance.split("$")[0]


class Evaluator:
    """Bit-parallel values of every net, given values of the registers and input ports."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.free_outputs = []
        self.gates = []
        compiled = {}
        for name, (cell, pins) in netlist["instances"].items():
            if cell not in library and not pins:
                continue
            if cell not in library:
                raise NetlistError(f"cell {cell} of {name} is not in the Liberty read")
            info = library[cell]
            for pin, net in pins.items():
                direction = info["pins"].get(pin.split("[")[0], "")
                if direction == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            outputs = [pin for pin in pins if info["pins"].get(pin.split("[")[0]) == "output"]
            if info["sequential"] or not info["functions"]:
                for pin in outputs:
                    self.free_outputs.append((name, pin, pins[pin]))
                if info["sequential"]:
                    self.registers[name] = (cell, pins)
                continue
            for pin in outputs:
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(info["functions"][pin])
                function, inputs = compiled[key]
                self.gates.append((name, pins[pin], function, [(p, pins.get(p)) for p in inputs]))
        self.order = self._order()

    def _order(self):
        produced = {gate[1]: gate for gate in self.gates}
        order, state = [], {}
        for gate in self.gates:
            stack = [(gate, False)]
            while stack:
                current, done = stack.pop()
                net = current[1]
                if done:
                    if state.get(net) != 2:
                        state[net] = 2
                        order.append(current)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise NetlistError(f"combinational loop through {net}")
                state[net] = 1
                stack.append((current, True))
                for _, source in current[3]:
                    if source in produced and state.get(source) != 2:
                        if state.get(source) == 1:
                            raise NetlistError(f"combinational loop through {source}")
                        stack.append((produced[source], False))
        return order

    def run(self, values, count):
        """values: {net: int} for the free nets; returns {net: int} for every net"""
        mask = (1 << count) - 1
        nets = dict(values)
        for name, pin, net in self.free_outputs:
            if net not in nets:
                raise NetlistError(f"no value given for {net}, output {pin} of {name}")
        for _, net, function, inputs in self.order:
            pins = {}
            for pin, source in inputs:
                if source is None or source not in nets:
                    raise NetlistError(f"input {pin} of the gate driving {net} reads {source}, which has no value")
                pins[pin] = nets[source]
            nets[net] = function(pins, mask)
        return nets


def pack(patterns, names):
    """{name: int} from a list of {name: 0 or 1} patterns"""
    packed = {}
    for name in names:
        word = 0
        for index, pattern in enumerate(patterns):
            if pattern[name]:
                word |= 1 << index
        packed[name] = word
    return packed


def seeded(seed):
    return random.Random(seed)
