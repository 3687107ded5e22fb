#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change adds or changes, for the ECO stage."""
import argparse
import re
import sys
from collections import defaultdict

# Synthesis names a register after its RTL signal and appends the kind of cell it inferred, which
# may differ between two syntheses of the same register.
KIND_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE_VALUE = {"TIEHI": "1", "TIELO": "0"}
# Gates whose inputs may be swapped, all of them or within each group of like pins (A1, A2 and B1,
# B2 of an AO22)
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d")
# Buffers and inverter pairs, which layout repairs add and remove, are seen through.
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def plain(name):
    """Verilog name without its escape"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return KIND_SUFFIX.sub("", plain(name))


def database_name(name):
    """Instance name as the database keeps it, with escaped brackets"""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def master_kind(master):
    """DFFHQNx1_ASAP7_75t_R -> DFFHQN; the scan flop SDFH holds a DFFHQN"""
    kind = re.sub(r"x\d.*$", "", master)
    return "DFFHQN" if kind == "SDFH" else kind


def read_lef_pins(paths):
    """Pin directions of each cell, and the cells of class BLOCK (macros)"""
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        for direction, high, low, name in DECLARATION.findall(text):
            name = plain(name)
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master == "module":
                continue
            if master not in directions:
                sys.exit(f"eco cones: no LEF cell {master} for {plain(name)}")
            name = plain(name)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items()
                          if REGISTER_MASTER.match(master)}


def canonical(kind, inputs):
    """Inputs of a gate in an order that does not depend on which of its like pins each one took"""
    if SYMMETRIC.match(kind):
        return tuple(sorted(signature for _, signature in inputs))
    if AND_OR.match(kind):
        groups = defaultdict(list)
        for pin, signature in inputs:
            groups[pin[0]].append(signature)
        return tuple(sorted(tuple(sorted(group)) for group in groups.values()))
    return tuple(inputs)


class Signatures:
    """Structure of each net back to registers, macros, ports and constants, shared by two netlists,
    so that a gate of one netlist can be found in the other by what it computes from the same
    registers"""

    def __init__(self, directions, blocks):
        self.directions = directions
        self.blocks = blocks
        self.table = {}
        self.keys = []

    def of(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in netlist.driver:
                memo[current] = self.intern(("port", current))
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            kind = re.sub(r"x\d.*$", "", master)
            if kind in TIE_VALUE:
                memo[current] = self.intern(("constant", TIE_VALUE[kind]))
            elif master in self.blocks:
                memo[current] = self.intern(("instance", cell, pin))
            elif REGISTER_MASTER.match(master):
                memo[current] = self.intern(("register", register_key(cell), pin))
            else:
                inputs = sorted((input_pin, input_net) for input_pin, input_net in pins.items()
                                if self.directions[master].get(input_pin) != "OUTPUT")
                missing = [input_net for _, input_net in inputs if input_net not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                if BUFFER.match(kind):
                    memo[current] = memo[inputs[0][1]]
                elif INVERTER.match(kind):
                    inner = self.keys[memo[inputs[0][1]]]
                    memo[current] = inner[1] if inner[0] == "INV" else self.intern(("INV", memo[inputs[0][1]]))
                else:
                    memo[current] = self.intern((kind, pin) + canonical(kind, [(input_pin, memo[input_net])
                                                                     for input_pin, input_net in inputs]))
            stack.pop()
        return memo[net]

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]


def clock_pin(master):
    return "CLK" if REGISTER_MASTER.match(master) else None


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def braced(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="synthesized netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--changed", required=True, help="registers of the start whose next state changes")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_", help="start of the new gates' and nets' names")
    args = parser.parse_args()

    directions, blocks = read_lef_pins(args.lef)
    start = Netlist(args.start, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    changed = [line.split()[0] for line in open(args.changed)
               if line.strip() and not line.lstrip().startswith("#")]

    faults = []
    for key in changed:
        if key not in start.registers or key not in patched.registers:
            faults.append(f"changed register {key} is missing from the "
                          f"{'start' if key not in start.registers else 'patched'} netlist")
            continue
        old = master_kind(start.cells[start.registers[key]][0])
        new = master_kind(patched.cells[patched.registers[key]][0])
        if old != new:
            faults.append(f"changed register {key} is a {old} in the start and a {new} after the change")
    added = sorted(key for key in patched.registers if key not in start.registers)
    removed = sorted(key for key in start.registers if key not in patched.registers)
    if removed:
        faults.append(f"registers without a counterpart after the change: {' '.join(removed)}")
    targets = set(changed) | set(added)
    missing = sorted(key for key in start.registers if key not in layout.registers)
    if missing:
        faults.append(f"registers of the start missing from the layout: {' '.join(missing)}")

    # Gates of the layout by what they compute from registers, ports and constants. The layout's own
    # netlist is taken, not the start's synthesis, since its repairs moved inverters across gates.
    signatures = Signatures(directions, blocks)
    layout_memo = {}
    patched_memo = {}
    in_layout = {}
    for cell, (master, pins) in layout.cells.items():
        kind = re.sub(r"x\d.*$", "", master)
        if REGISTER_MASTER.match(master) or master in blocks or kind in TIE_VALUE:
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                in_layout.setdefault(signatures.of(layout, net, layout_memo), (cell, pin))

    # Each cone is traced back to registers, macros, ports, constants, gates that the layout already
    # holds, and nets that also feed an unchanged register, whose database net carries the same signal.
    gates = set()
    boundary = {}
    pending = []
    for key in sorted(targets):
        name = patched.registers[key]
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" or pin == clock_pin(master):
                continue
            if key in changed and pin != "D":
                continue
            pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in patched.driver:
            if patched.ports.get(net) == "input":
                boundary[net] = ("port", net)
            else:
                faults.append(f"net {net} has no driver")
            continue
        cell, pin = patched.driver[net]
        master, pins = patched.cells[cell]
        kind = re.sub(r"x\d.*$", "", master)
        if kind in TIE_VALUE:
            boundary[net] = ("constant", TIE_VALUE[kind])
            continue
        if master in blocks:
            boundary[net] = ("instance", database_name(cell), pin)
            continue
        if REGISTER_MASTER.match(master):
            key = register_key(cell)
            if key not in added:
                boundary[net] = ("register", database_name(layout.registers[key]), pin)
            continue
        match = in_layout.get(signatures.of(patched, net, patched_memo))
        if match:
            boundary[net] = ("instance", database_name(match[0]), match[1])
            continue
        shared = [(load, load_pin) for load, load_pin in patched.loads[net]
                  if REGISTER_MASTER.match(patched.cells[load][0])
                  and register_key(load) not in targets and register_key(load) in start.registers
                  and load_pin != clock_pin(patched.cells[load][0])]
        if shared:
            load, load_pin = sorted(shared)[0]
            boundary[net] = ("load", database_name(layout.registers[register_key(load)]), load_pin)
            continue
        gates.add(cell)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) != "OUTPUT":
                pending.append(input_net)

    # What a new register feeds may reach only the registers taken here. Any other register or
    # output that it reaches changes too, and is missing from the list.
    frontier = [pins[pin] for key in added
                for master, pins in [patched.cells[patched.registers[key]]]
                for pin in pins if directions[master].get(pin) == "OUTPUT"]
    reached = set()
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        if patched.ports.get(net) == "output":
            faults.append(f"output {net} reads a new register")
        for load, load_pin in patched.loads.get(net, []):
            master, pins = patched.cells[load]
            if REGISTER_MASTER.match(master) or master in blocks:
                if register_key(load) not in targets:
                    faults.append(f"{load}/{load_pin} reads a new register and is not listed as changed")
                continue
            frontier.extend(net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT")
    if faults:
        for fault in faults:
            print(f"eco cones: {fault}", file=sys.stderr)
        sys.exit(1)

    def new_net(net):
        return args.prefix + re.sub(r"[^A-Za-z0-9_.]", "_", net)

    def connection(net):
        return "{" + braced(new_net(net)) + "}" if net not in boundary else \
            "{" + " ".join(braced(word) for word in ("boundary",) + boundary[net]) + "}"

    lines = [f"# Generated by scripts/eco_cones.py from {args.patched}",
             f"# {len(added)} new registers, {len(changed)} changed, {len(gates)} gates, "
             f"{len(boundary)} boundary nets"]

    # New cells: name, master, then each pin with its net, the clock pin with the synthesized clock net
    cells = []
    for cell in sorted(gates) + [patched.registers[key] for key in added]:
        master, pins = patched.cells[cell]
        name = database_name(cell) if REGISTER_MASTER.match(master) else args.prefix + cell
        clock = clock_pin(master)
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == clock:
                connections.append(f"{pin} {{{{clock}} {braced(net)}}}")
            elif directions[master].get(pin) == "OUTPUT":
                connections.append(f"{pin} {{{braced(new_net(net))}}}")
            else:
                connections.append(f"{pin} {connection(net)}")
        cells.append(f"  {{{braced(name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("set eco_cells {\n" + "\n".join(cells) + "\n}")

    # Changed registers of the start: the data pin goes to the new cone
    rewired = []
    for key in changed:
        master, pins = patched.cells[patched.registers[key]]
        rewired.append(f"  {{{braced(database_name(layout.registers[key]))} D {connection(pins['D'])}}}")
    lines.append("set eco_rewired {\n" + "\n".join(rewired) + "\n}")

    # Unchanged registers of each clock net of a new register, nearest module first, to find a
    # leaf of the built clock tree next to the new register
    peers = []
    for key in added:
        master, pins = patched.cells[patched.registers[key]]
        clock_net = pins[clock_pin(master)]
        candidates = [register_key(load) for load, load_pin in patched.loads[clock_net]
                      if load_pin == "CLK" and register_key(load) not in targets
                      and register_key(load) in start.registers]
        module = key.rsplit(".", 1)[0] if "." in key else ""
        near = [name for name in candidates if name.startswith(module + ".")] if module else []
        chosen = sorted(near or candidates)
        if not chosen:
            sys.exit(f"eco cones: no unchanged register shares the clock of {key}")
        peers.append(f"  {braced(database_name(patched.registers[key]))} "
                     f"{tcl_list(braced(database_name(layout.registers[name])) for name in chosen)}")
    lines.append("set eco_clock_peers {\n" + "\n".join(peers) + "\n}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco cones: {len(added)} new registers, {len(changed)} changed, {len(gates)} gates, "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
