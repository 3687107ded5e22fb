#!/usr/bin/env python3
"""Maps a gate-level change onto the spare cells of a routed layout.

Signals are found in the netlist by their function, simulated on random register states, and spares
are taken from the spare map by function and by distance to the nets they join. The change is then
simulated again on the edited netlist and compared with the patched RTL's next-state functions.
"""

import argparse
import fnmatch
import os
import random
import re
import sys

from eco_layers import read_nets
from eco_netlist import Evaluator, NetlistError, kit_liberty, read_liberty, read_verilog, register_name
from spare_layout import LayoutError, center, clock_leaves, plain, read_def, read_lefs, read_settings, \
    spare_parts, tcl_words
from spare_use import read_used, used_spares

PATTERNS = 2048
SEED = 13


# Register values of the configuration slave, as the RTL names them

def bits(values, base, low, high):
    return sum(values[f"{base}[{index}]"] << (index - low) for index in range(low, high + 1))


def write_word(values):
    return bits(values, "u_cfg.awaddr_q", 2, 11)


def reserve_refused(values):
    word = write_word(values)
    index = word & 15
    pending = bits(values, "u_cfg.pending_stored", index * 8, index * 8 + 7)
    new = bits(values, "u_cfg.wdata_q", 0, 7) if values["u_cfg.wstrb_q[0]"] else pending
    total = (bits(values, "u_cfg.pending_sum", 0, 8) - pending + new) % 512
    return (word >> 4) == 3 and total > 128


FUNCTIONS = {
    "write_execute": lambda v: v["u_cfg.write_execute"],
    "reserve_refused": reserve_refused,
    "write_status": lambda v: v["u_cfg.write_execute"] and write_word(v) == 2 and v["u_cfg.wstrb_q[0]"],
    "wdata_q6": lambda v: v["u_cfg.wdata_q[6]"],
    "cfg_reset_n": lambda v: v["u_reset_ctrl.u_cfg_reset_sync.stage2"],
    "read_accept": lambda v: v["u_cfg.read_accept"],
    "status_read": lambda v: bits(v, "u_cfg.araddr_q", 2, 11) == 2,
}

# Ports held in functional mode
HELD = {"scan_en": 0, "scan_mode": 0}


def draw_word(generator):
    """A register word address, weighted to STATUS, the RESERVE group and one unmapped word"""
    choice = generator.random()
    if choice < 0.3:
        return 2
    if choice < 0.6:
        return 0x30 + generator.randrange(16)
    if choice < 0.7:
        return 0x0B
    return generator.randrange(1024)


def draw_patterns(registers, generator):
    patterns = []
    for _ in range(PATTERNS):
        values = {name: generator.randrange(2) for name in registers}
        write, read = draw_word(generator), draw_word(generator)
        for bit in range(10):
            values[f"u_cfg.awaddr_q[{bit + 2}]"] = (write >> bit) & 1
            values[f"u_cfg.araddr_q[{bit + 2}]"] = (read >> bit) & 1
        # Small reserves for half the patterns, so that sums on both sides of 128 occur
        small = generator.random() < 0.5
        pending = [generator.randrange(17) if small else generator.randrange(256) for _ in range(16)]
        for vc in range(16):
            for bit in range(8):
                values[f"u_cfg.pending_stored[{vc * 8 + bit}]"] = (pending[vc] >> bit) & 1
        total = sum(pending) % 512 if generator.random() < 0.7 else generator.randrange(512)
        for bit in range(9):
            values[f"u_cfg.pending_sum[{bit}]"] = (total >> bit) & 1
        patterns.append(values)
    return patterns


def word_of(patterns, function):
    word = 0
    for index, values in enumerate(patterns):
        if function(values):
            word |= 1 << index
    return word


def net_random(net):
    """Random values of a free net, drawn from its name, so that an edit elsewhere leaves them alone"""
    return random.Random(f"{SEED}:{net}").getrandbits(PATTERNS)


def free_values(evaluator, netlist, patterns, extra=None):
    """Values of the free nets: register outputs from the patterns, the rest at random"""
    mask = (1 << PATTERNS) - 1
    values = {}
    for name, pin, net in evaluator.free_outputs:
        if extra and net in extra:
            values[net] = extra[net]
            continue
        if name in evaluator.registers and register_name(name) in patterns[0]:
            word = word_of(patterns, lambda v, register=register_name(name): v[register])
            values[net] = (~word & mask) if pin.startswith("QN") else word
        else:
            values[net] = net_random(net)
    for port in netlist["inputs"]:
        values[port] = (mask if HELD[port] else 0) if port in HELD else net_random(port)
    return values


# The change file

def read_change(path):
    change = {"signals": {}, "cells": [], "moves": [], "revision": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            kind = words[0]
            if kind == "signal" and len(words) == 4 and words[2] in ("is", "not", "pin"):
                change["signals"][words[1]] = (words[2], words[3])
            elif kind == "cell" and len(words) >= 4:
                pins = dict(word.split("=", 1) for word in words[3:])
                change["cells"].append({"name": words[1], "function": words[2], "pins": pins})
            elif kind == "move" and len(words) == 3:
                change["moves"].append((words[1], words[2]))
            elif kind == "revision" and len(words) == 3 and words[2] in ("high", "low"):
                change["revision"].append((int(words[1]), words[2]))
            else:
                raise NetlistError(f"{path}:{number}: unread line")
    return change


def find_pin(netlist, pattern):
    """(instance, pin) of INSTANCE*/PIN, which must match exactly one instance"""
    instance_pattern, pin = pattern.rsplit("/", 1)
    # * is the only wildcard, so brackets match themselves
    escaped = re.sub(r"([\[\]?])", r"[\1]", instance_pattern)
    found = [name for name in netlist["instances"] if fnmatch.fnmatchcase(name, escaped)]
    if len(found) != 1:
        raise NetlistError(f"{pattern} matches {len(found)} instances")
    if pin not in netlist["instances"][found[0]][1]:
        raise NetlistError(f"{found[0]} has no pin {pin}")
    return found[0], pin


def layer_number(layer):
    return int(layer[1:])


# The spare map

def read_map(path):
    """Groups of the map as {group: (kind, x, y)}, and its used cells as {cell: release}"""
    groups = {}
    section = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"-+", lines[index + 1]) and line:
            section = line.strip()
        words = line.split()
        if section == "Groups" and len(words) >= 4 and re.fullmatch(r"\S+[cd]\d+", words[0]) and \
                words[1] in ("control", "datapath"):
            groups[words[0]] = (words[1], float(words[2]), float(words[3]))
    if not groups:
        raise LayoutError(f"no groups in {path}")
    return groups, read_used(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed layout's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--map", required=True, help="the spare map")
    parser.add_argument("--change", required=True)
    parser.add_argument("--release", required=True, help="the release that the change makes")
    parser.add_argument("--top-layer", required=True, help="highest metal of the nets that the change joins")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--edits", required=True, help="Tcl list of the connections, for the layout stage")
    parser.add_argument("--record", required=True, help="table of the cells used")
    args = parser.parse_args()

    generator = random.Random(SEED)
    library = read_liberty(kit_liberty(args.flow_home))
    netlist = read_verilog(args.netlist)
    evaluator = Evaluator(netlist, library)
    change = read_change(args.change)
    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    components = layout["components"]
    units = layout["units"]
    prefix = settings["prefix"]

    # Signals by function
    registers = sorted({register_name(name) for name in evaluator.registers})
    patterns = draw_patterns(registers, generator)
    mask = (1 << PATTERNS) - 1
    nets = evaluator.run(free_values(evaluator, netlist, patterns), PATTERNS)
    targets = {name: word_of(patterns, function) for name, function in FUNCTIONS.items()}
    # Metal layers of each net's routing
    wires = {plain(name): {layer for layer, _ in elements if re.fullmatch(r"M\d+", layer)}
             for name, (_, elements) in read_nets(args.def_file).items()}
    top = layer_number(args.top_layer)
    candidates = {}
    for signal, (kind, what) in change["signals"].items():
        if kind == "pin":
            instance, pin = find_pin(netlist, what)
            net = netlist["instances"][instance][1][pin]
            # The net loses this pin and is routed again, so it must lie within the plan's layers.
            if any(layer_number(layer) > top for layer in wires.get(net, ())):
                raise NetlistError(f"{what} is on {net}, which is routed above {args.top_layer}")
            candidates[signal] = [net]
            continue
        if what not in targets:
            raise NetlistError(f"no function {what} for signal {signal}")
        word = targets[what] if kind == "is" else ~targets[what] & mask
        if word in (0, mask):
            raise NetlistError(f"{what} is constant on the patterns drawn")
        found = sorted(net for net, value in nets.items() if value == word and net in evaluator.drivers
                       and net not in netlist["outputs"])
        if not found:
            raise NetlistError(f"no net of the netlist is {kind} {what}")
        # The router may rework a joined net as a whole, so one whose wires reach above the plan's
        # layers is passed over.
        low = [net for net in found if all(layer_number(layer) <= top for layer in wires.get(net, ()))]
        if not low:
            raise NetlistError(f"every net that is {kind} {what} is routed above {args.top_layer}")
        found = low
        candidates[signal] = found
        print(f"eco_map: signal {signal} ({kind} {what}): {len(found)} nets, {' '.join(found[:6])}")

    # Places of the nets' cells, in um, from the layout
    def net_points(net):
        points = []
        for inst, pin in layout["nets"].get(net, ()):
            if inst != "PIN":
                points.append(center(components[inst], masters, units))
        return points

    def layout_net(net):
        """The DEF name of a netlist net"""
        for name in (net, net.replace("[", "\\[").replace("]", "\\]")):
            if name in layout["nets"]:
                return name
        raise LayoutError(f"net {net} is not in {args.def_file}")

    points = {signal: {net: net_points(layout_net(net)) for net in nets_found}
              for signal, nets_found in candidates.items()}

    def distance(x, y, signal):
        """(um, net) of the signal's nearest cell to (x, y)"""
        best = None
        for net, places in points[signal].items():
            for px, py in places:
                value = abs(px - x) + abs(py - y)
                if best is None or value < best[0]:
                    best = (value, net)
        if best is None:
            raise LayoutError(f"signal {signal} has no placed cell")
        return best

    # Clock leaves of clk_cfg without a gate
    spare_names = {name for name in components if spare_parts(name, prefix)}
    leaves = [(net, places) for net, gated, places in
              clock_leaves(layout, masters, settings, exclude=spare_names).get("clk_cfg", []) if not gated]
    if not leaves:
        raise LayoutError("no ungated clk_cfg leaf")

    def nearest_leaf(x, y):
        return min((min(abs(px - x) + abs(py - y) for px, py in places), net) for net, places in leaves)

    # Free spares of the map by group and function
    # A spare that an earlier release used, by the map or by its wiring in the start layout, is not free.
    groups, used = read_map(args.map)
    earlier = {cell for cell, release in used.items() if release != args.release}
    earlier |= {plain(name) for name in used_spares(layout, masters, settings)}
    free = {}
    for name in components:
        parts = spare_parts(name, prefix)
        if parts and parts[0] in groups and plain(name) not in earlier:
            free.setdefault(parts[0], {}).setdefault(parts[2], []).append(name)
    needed = {}
    for cell in change["cells"]:
        needed[cell["function"]] = needed.get(cell["function"], 0) + 1

    def group_cost(group):
        _, x, y = groups[group]
        cost = 0.0
        for cell in change["cells"]:
            for pin, signal in cell["pins"].items():
                if signal in candidates:
                    cost += distance(x, y, signal)[0]
                elif signal == "clock":
                    cost += nearest_leaf(x, y)[0]
        return cost

    usable = [group for group in sorted(free)
              if all(len(free[group].get(function, ())) >= count for function, count in needed.items())]
    if not usable:
        raise LayoutError("no group holds every function of the change")
    costs = sorted((group_cost(group), group) for group in usable)
    chosen = costs[0][1]
    print(f"eco_map: group {chosen}, {costs[0][0]:.1f} um to the nets it joins; next "
          + ", ".join(f"{group} {cost:.1f} um" for cost, group in costs[1:4]))

    # Cells by function in index order, and the net of each pin
    taken = {}
    internal = {pin_net for cell in change["cells"] for pin, pin_net in cell["pins"].items()
                if pin in ("Y", "QN", "Q")}
    edits, rows = [], []
    new_net = {signal: f"eco{args.release.replace('.', '')}_{signal}" for signal in internal}
    tie_high = f"{chosen}_tiehigh"
    for cell in change["cells"]:
        function = cell["function"]
        pool = sorted(free[chosen][function], key=lambda name: spare_parts(name, prefix)[3])
        instance = pool[taken.get(function, 0)]
        taken[function] = taken.get(function, 0) + 1
        cell["instance"] = instance
        x, y = center(components[instance], masters, units)
        for pin, signal in cell["pins"].items():
            if signal in new_net:
                net, um = new_net[signal], 0.0
            elif signal == "clock":
                um, net = nearest_leaf(x, y)
            elif signal == "high":
                net, um = tie_high, 0.0
            elif signal in candidates:
                um, net = distance(x, y, signal)
            else:
                raise NetlistError(f"signal {signal} of {cell['name']} is neither found nor made")
            edits.append((plain(instance), pin, net))
            rows.append((chosen, plain(instance), function, cell["name"], pin, net, f"{um:.2f}"))
    for pattern, signal in change["moves"]:
        instance, pin = find_pin(netlist, pattern)
        edits.append((instance, pin, new_net[signal]))
        rows.append(("-", instance, "-", "move", pin, new_net[signal], "-"))

    # Revision bits: the field net goes to the other cell of its pair, which leaves its open net
    for bit, level in change["revision"]:
        pair = {}
        for name, (cell, pins) in netlist["instances"].items():
            match = re.search(r"g_revision\[(\d+)\]\.u_revision_bit\.u_tie_(high|low)$", name)
            if match and int(match.group(1)) == bit:
                pair[match.group(2)] = (name, next(iter(pins)), next(iter(pins.values())))
        if set(pair) != {"high", "low"}:
            raise NetlistError(f"revision bit {bit} has no pair of tie cells")
        source = "low" if level == "high" else "high"
        field, open_net = pair[source][2], pair[level][2]
        if evaluator.loads.get(open_net) or not evaluator.loads.get(field):
            raise NetlistError(f"revision bit {bit} is not driven by its tie-{source} cell")
        edits.append((pair[level][0], pair[level][1], field))
        edits.append((pair[source][0], pair[source][1], open_net))
        rows.append(("-", pair[level][0], "tie", f"revision {bit}", pair[level][1], field, "-"))

    # The edited netlist against the patched RTL
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist["instances"].items()}
    for instance, pin, net in edits:
        instances[instance][1][pin] = net
    edited = dict(netlist, instances=instances)
    check = Evaluator(edited, library)
    flop = next(cell for cell in change["cells"] if cell["function"] == "sdfh")
    state = generator.getrandbits(PATTERNS)
    state_net = new_net[flop["pins"]["QN"]]
    values = free_values(check, edited, patterns, extra={state_net: ~state & mask})
    after = check.run(values, PATTERNS)
    before = evaluator.run(free_values(evaluator, netlist, patterns), PATTERNS)
    reset, refused, status_write = targets["cfg_reset_n"], targets["reserve_refused"], targets["write_status"]
    execute, data, read_accept, status_read = (targets[name] for name in
                                               ("write_execute", "wdata_q6", "read_accept", "status_read"))
    next_state = reset & ((execute & refused) | (state & ~(status_write & data)))
    failures = 0
    flop_d = instances[plain(flop["instance"])][1]["D"]
    if after[flop_d] != next_state & mask:
        print("eco_map: FAIL the new register's next state differs from the patched RTL's")
        failures += 1
    for pattern, signal in change["moves"]:
        instance, pin = find_pin(netlist, pattern)
        old = before[netlist["instances"][instance][1][pin]]
        if after[instances[instance][1][pin]] != (old | (read_accept & status_read & state)) & mask:
            print(f"eco_map: FAIL {instance}/{pin} differs from the patched RTL's")
            failures += 1
    for bit, level in change["revision"]:
        field = [net for instance, pin, net in edits if f"g_revision[{bit}]" in instance and
                 instance.endswith(f"u_tie_{level}")][0]
        if after[field] != (mask if level == "high" else 0):
            print(f"eco_map: FAIL revision bit {bit} is not {level}")
            failures += 1
    changed = [net for net in before if net in after and before[net] != after[net]]
    print(f"eco_map: {len(changed)} nets of release {args.release}'s start change value: {' '.join(sorted(changed))}")

    with open(args.edits, "w") as handle:
        handle.write(f"# Generated by scripts/eco_map.py from {args.change}: instance, pin, net\n")
        handle.write("set eco_edits {\n")
        for instance, pin, net in edits:
            handle.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    with open(args.record, "w") as handle:
        handle.write("group\tinstance\tfunction\trole\tpin\tnet\tum\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for row in rows:
        print("eco_map: " + "  ".join(row))
    if failures:
        print(f"ECO_MAP FAIL {failures}")
        return 1
    print(f"ECO_MAP PASS {len(change['cells'])} spare cells of {chosen}, {len(edits)} pin connections")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, LayoutError, OSError, ValueError, KeyError) as error:
        print(f"eco_map: can't run: {error}")
        print("ECO_MAP FAIL")
        sys.exit(1)
