#!/usr/bin/env python3
"""Standard-cell power of sign-off's workload run, by unit and by kind of cell, with the clock gates' share and activity."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GENERATOR = "scripts/power_breakdown.py"
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
VTS = ["R", "L", "SL"]
HOLD_PATHS = 15
# A register's clock pin and its gate's GCLK carry the same edges through the buffers between them.
CLOCK_AGREEMENT = 0.01
# Sums of the table and sign-off's figures differ by rounding only.
AGREEMENT_MW = 0.01

# Groups that the recovery plan puts behind clock gates. Each pattern names the array and the
# first index of a register; a gate serves the registers that give one key: the array and its
# index ("index"), eight bits of a byte-wide configuration array ("byte"), the whole array
# ("array") or the whole group ("group"). Arrays that load together share a gate, under the
# name given in SHARED. A group whose load depends on the same cycle's grant may have to be gated
# by a registered superset of its load ("superset") instead of the load itself ("exact"), and
# both are estimated; the last field is the plan's choice.
GATED_GROUPS = [
    ("enqueue entry state", r"u_enqueue\.(entry_timestamp|entry_length|entry_first|entry_kind|entry_wrap|next_entry)\[(\d+)\]", "index", "exact"),
    ("enqueue list heads", r"u_enqueue\.(head_info|second_info|head_entry|second_entry|tail_entry)\[(\d+)\]", "index", "superset"),
    ("arbiter deficits", r"u_arbiter\.(deficit)\[(\d+)\]", "index", "superset"),
    ("idle and in-flight credits", r"u_credit_mgr\.(idle|inflight)\[(\d+)\]", "index", "superset"),
    ("reallocation state", r"u_credit_mgr\.u_realloc\.(weighted|delay_snapshot|group_low|group_high)\[(\d+)\]", "array", "exact"),
    ("region map", r"u_region_map\.(active_map)\[(\d+)\]", "group", "exact"),
    ("configuration registers", r"u_cfg\.(weight_stored|pending_stored|ratio_stored|epoch_stored)\[(\d+)\]", "byte", "exact"),
]
SHARED = {"entry_timestamp": "entry", "entry_length": "entry", "entry_first": "entry", "entry_kind": "entry",
          "entry_wrap": "entry", "head_info": "head", "second_info": "head", "head_entry": "head", "second_entry": "head"}
# Cells that compute a register's next value rather than choose it
ARITHMETIC = re.compile(r"(XOR|XNOR|FA|HA|MAJ)")


def gate_key(match, scope):
    array = SHARED.get(match[1], match[1])
    if scope == "index":
        return (array, int(match[2]))
    if scope == "byte":
        return (array, int(match[2]) // 8)
    if scope == "array":
        return (array,)
    return ()


class Fault(Exception):
    pass


def mw(watts):
    return watts * 1e3


def read_lefs(paths):
    """{master: (class, {pin: direction}, area um2)}; a bus pin is kept under its base name."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = ["", {}, 0.0]
            elif name and words[0] == "CLASS" and not masters[name][0]:
                masters[name][0] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4 and pin is None:
                masters[name][2] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN" and len(words) == 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif name and pin and words[0] == "DIRECTION":
                masters[name][1][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = pin = None
    if not masters:
        raise Fault("no MACRO in the LEF files")
    return masters


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, masters):
    """{instance: (master, [(pin, direction, net)])}, {net: driver (instance, pin)}, {net: [(instance, pin)]}."""
    text = Path(path).read_text()
    body = text.split(");", 1)[1] if ");" in text else ""
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    statement_start = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s)|[^()\s]*)\s*\)", re.S)
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("wire", "input", "output", "inout", "endmodule", "assign"):
            if words and words[0] == "assign":
                raise Fault(f"the netlist has an assign, which this script does not follow: {statement.strip()[:80]}")
            continue
        match = statement_start.match(statement)
        if not match:
            raise Fault(f"can't read the netlist statement '{statement.strip()[:80]}'")
        master, name = match[1], net_name(match[2])
        if master not in masters:
            raise Fault(f"no LEF master {master} for instance {name}")
        directions = masters[master][1]
        pins = []
        for pin, expression in pin_pattern.findall(match[3]):
            if pin not in directions:
                raise Fault(f"{master} has no pin {pin} (instance {name})")
            parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            for part in parts:
                net = net_name(part)
                if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                    continue
                pins.append((pin, directions[pin], net))
                if directions[pin] == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        instances[name] = (master, pins)
    if not instances:
        raise Fault(f"no instance in {path}")
    ports = set()
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        ports.add(names)
    return instances, drivers, loads, ports


def read_table(path):
    """{instance: (cell, internal, switching, leakage, total)} in W; any unreadable line stops."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise Fault(f"{path}: the header is {header}, not {TABLE_COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS):
                raise Fault(f"{path} line {number}: {len(fields)} columns, not {len(TABLE_COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Fault(f"{path} line {number}: a power that is not a number: {line.strip()[:80]}")
            if any(value != value or value < 0 for value in values):
                raise Fault(f"{path} line {number}: a power below zero or not a number")
            if fields[0] in rows:
                raise Fault(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Fault(f"{path} has no rows")
    return rows


def read_figures(path):
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Fault(f"{path} lacks the figures {', '.join(missing)}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise Fault(f"{path}: sign-off's power check is {status or 'missing'}, not pass")
    return {name: figures[name] for name in FIGURES}


def read_groups(path):
    """Sign-off's power groups: {instance: 'clock' or 'sequential'} and {clock port: (period s, registers)}."""
    groups = {}
    clocks = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("GROUP "):
            words = line.split()
            if len(words) != 3:
                raise Fault(f"{path}: can't read '{line}'")
            groups[words[2]] = words[1]
        elif line.startswith("CLOCK "):
            words = line.split()
            if len(words) != 4:
                raise Fault(f"{path}: can't read '{line}'")
            clocks[words[1]] = (float(words[2]), int(words[3]))
    if "SCRIPT FINISHED" not in Path(path).read_text() or not groups or not clocks:
        raise Fault(f"{path} has no finished list of groups and clocks")
    return groups, clocks


def read_activity(path):
    """{pin or port: transitions per second}, from the settings ahead of the loop that applies them."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        match = pattern.match(line)
        if not match:
            raise Fault(f"{path} line {number}: can't read '{line[:80]}'")
        rates[match[1].replace("\\", "")] = float(match[2])
    else:
        raise Fault(f"{path} ends before the lines that apply the activity, so it may be cut short")
    if not rates:
        raise Fault(f"{path} sets no activity")
    return rates


def is_port(net, ports):
    return re.sub(r"\[\d+\]$", "", net) in ports


def unit_of(name):
    match = re.match(r"(u_\w+?)[./]", name)
    return match[1] if match else None


def is_flop(master):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master) is not None


def is_buffer(masters, master):
    directions = [direction for pin, direction in masters[master][1].items() if pin not in ("VDD", "VSS")]
    return sorted(directions) == ["INPUT", "OUTPUT"]


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise Fault(f"can't read the Vt of master {master}")
    return match[1]


def output_nets(instance):
    return [net for pin, direction, net in instance[1] if direction == "OUTPUT"]


def input_nets(instance, skip=()):
    return [net for pin, direction, net in instance[1] if direction == "INPUT" and pin not in skip]


def pin_net(instance, wanted):
    return next((net for pin, direction, net in instance[1] if pin == wanted), None)


def enable_cells(flop_name, instances, drivers, loads, hold):
    """Cells of the flop's D cone that are private to it and carry its own QN back to D.

    A cell is private when every load of its output is the flop's D or another private cell. Of
    those, a cell is enable logic when the flop's own value (QN, or QN through inverters and
    buffers, hold buffers and shared cells included) reaches one of its inputs directly or through
    private enable cells.
    Adders and parity cells compute a next value, so they are neither enable logic nor pass the
    value on. Hold buffers keep their own kind."""
    flop = instances[flop_name]
    d_net = pin_net(flop, "D")
    qn_net = pin_net(flop, "QN")
    if d_net is None or qn_net is None or d_net not in drivers:
        return set()
    private = set()
    frontier = [drivers[d_net][0]]
    while frontier:
        name = frontier.pop()
        if name in private or name not in instances or is_flop(instances[name][0]):
            continue
        outputs = output_nets(instances[name])
        if len(outputs) != 1:
            continue
        if all((load == flop_name and pin == "D") or load in private for load, pin in loads[outputs[0]]):
            private.add(name)
            for net in input_nets(instances[name]):
                if net in drivers:
                    frontier.append(drivers[net][0])
            frontier.extend(load for load, _ in loads[outputs[0]] if load != flop_name)
        if len(private) > 64:
            break
    # The register's own value: QN and the outputs of inverters and buffers that it drives, hold
    # buffers included
    own = {qn_net}
    chain = [qn_net]
    while chain:
        for load, _ in loads[chain.pop()]:
            if load in instances and re.match(r"(INV|BUF)", instances[load][0]):
                for net in output_nets(instances[load]):
                    if net not in own:
                        own.add(net)
                        chain.append(net)
    feedback = set()
    changed = True
    while changed:
        changed = False
        for name in private - feedback:
            if ARITHMETIC.match(instances[name][0]):
                continue
            nets = input_nets(instances[name])
            if own & set(nets) or any(drivers.get(net, ("",))[0] in feedback for net in nets):
                feedback.add(name)
                changed = True
    return {name for name in feedback if name not in hold}


def clock_source(name, instances, drivers, groups, ports):
    """The port or the unit-level cell where a clock-network cell's clock comes from."""
    seen = set()
    while name not in seen:
        seen.add(name)
        master, pins = instances[name]
        clock_pin = "CLK" if any(pin == "CLK" for pin, _, _ in pins) else None
        nets = [net for pin, direction, net in pins if direction == "INPUT" and (clock_pin is None or pin == clock_pin)]
        clock_nets = [net for net in nets if net in ports or groups.get(drivers.get(net, ("",))[0]) == "clock"]
        if not clock_nets:
            return unit_of(name) or name
        net = clock_nets[0]
        if net in ports:
            return net
        driver = drivers[net][0]
        if unit_of(driver):
            return unit_of(driver)
        name = driver
    return name


def trace_clock(net, instances, drivers, ports, masters):
    """The gate nearest a clock pin, the buffers and inverters between them, and the clock's root.

    The walk goes back through buffers, inverters and gates (from GCLK to CLK) and ends at a port
    or at the first other cell (a clock select or a divider), which is the root."""
    gate = None
    between = []
    seen = set()
    while net not in seen:
        seen.add(net)
        if is_port(net, ports):
            return gate, between, net
        driver = drivers.get(net)
        if driver is None:
            return gate, between, None
        name = driver[0]
        master = instances[name][0]
        if master.startswith("ICG"):
            gate = gate or name
            net = pin_net(instances[name], "CLK")
        elif is_buffer(masters, master):
            if gate is None:
                between.append(name)
            net = input_nets(instances[name])[0]
        else:
            return gate, between, name
    raise Fault(f"the clock net {net} lies on a loop")


def gate_group(gate):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_cell$", "", gate))


def fit_line(points):
    """Least squares of y on x: (intercept, slope)."""
    count = len(points)
    if count < 2:
        raise Fault("too few flops to fit the clock-pin power")
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        raise Fault("the flops' output activity does not vary, so the clock-pin power can't be fitted")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    return mean_y - slope * mean_x, slope


def breakdown(grade, folder, instances, drivers, loads, ports, masters):
    table = read_table(folder / "power" / "instances.tsv")
    figures = read_figures(folder / "report.json")
    groups, clocks = read_groups(folder / "power" / "clocks.log")
    activity = read_activity(folder / "activity" / "activity.tcl")

    # The netlist leaves out fill and taps, which the layout and the table hold.
    only_netlist = sorted(set(instances) - set(table))
    if only_netlist:
        raise Fault(f"{grade}: the table lacks {len(only_netlist)} instances of the netlist, such as {only_netlist[:3]}")
    for name in set(table) - set(instances):
        master = table[name][0]
        if master not in masters or masters[master][0] not in ("CORE WELLTAP", "CORE SPACER"):
            raise Fault(f"{grade}: {name} ({master}) is in the table but not in the netlist")
    for name, (master, _) in instances.items():
        if table[name][0] != master:
            raise Fault(f"{grade}: {name} is {table[name][0]} in the table and {master} in the netlist")

    kind = {}
    hold = set()
    cells = {}
    for name, (master, _) in instances.items():
        cell_class = masters[master][0]
        if cell_class.startswith("BLOCK"):
            kind[name] = "macro"
            continue
        if cell_class in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if cell_class not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            raise Fault(f"no rule for {name}, master {master} of class {cell_class}")
        cells[name] = vt_of(master)
        if re.fullmatch(r"hold\d+", name):
            if not is_buffer(masters, master):
                raise Fault(f"{name} is named as a hold buffer, but {master} is no buffer")
            hold.add(name)

    # Kinds
    enable_of = {}
    for name in cells:
        master = instances[name][0]
        group = groups.get(name, "combinational")
        if name.startswith("spare_"):
            kind[name] = "spare and tie cells"
        elif group == "clock":
            kind[name] = "clock gates" if master.startswith("ICG") else \
                "clock dividers and muxes" if is_flop(master) or not is_buffer(masters, master) else "clock-tree buffers"
        elif group == "sequential" and is_flop(master):
            found = enable_cells(name, instances, drivers, loads, hold)
            enable_of[name] = found
            kind[name] = "registers with a load enable" if found else "registers, other"
        elif is_flop(master):
            raise Fault(f"{grade}: {name} ({master}) is in neither the sequential nor the clock group of sign-off")
        elif name in hold:
            kind[name] = "hold buffers"
        elif master.startswith("TIE"):
            kind[name] = "spare and tie cells"
        else:
            kind[name] = "other logic"
    for found in enable_of.values():
        for name in found:
            kind[name] = "enable logic"

    # Units: a cell without a unit prefix takes the unit of what it feeds; a clock-network cell is
    # named by the source of its clock
    unit = {}
    for name in cells:
        if kind[name] in ("clock-tree buffers", "clock gates", "clock dividers and muxes") and not unit_of(name):
            unit[name] = "clock tree from " + clock_source(name, instances, drivers, groups, ports)
        elif unit_of(name):
            unit[name] = unit_of(name)
    for name in [name for name in instances if kind.get(name) == "macro"]:
        unit[name] = unit_of(name) or name
    fed = {}

    def feeds(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in fed:
                continue
            net_loads = [load for net in output_nets(instances[name]) for load, _ in loads[net]]
            out_ports = {net for net in output_nets(instances[name]) if is_port(net, ports)}
            pending = [load for load in net_loads if load not in unit and load not in fed and load in instances]
            if pending and not done:
                stack.append((name, True))
                stack.extend((load, False) for load in pending)
                continue
            reached = set()
            for load in net_loads:
                if load in unit:
                    reached.add(unit[load])
                elif load in fed:
                    reached |= fed[load]
            if out_ports:
                reached.add("ports")
            fed[name] = reached

    for name in cells:
        if name not in unit:
            feeds(name)
            reached = fed[name] - {"ports"} or fed[name]
            unit[name] = next(iter(reached)) if len(reached) == 1 else "between units" if reached else "no load"

    # Sums
    def blank():
        return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}

    by_kind = defaultdict(blank)
    by_unit = defaultdict(blank)
    by_vt = defaultdict(blank)
    for name in cells:
        _, internal, switching, leakage, total = table[name]
        for key, sums in ((kind[name], by_kind), (unit[name], by_unit), (cells[name], by_vt)):
            row = sums[key]
            row["cells"] += 1
            row["internal"] += internal
            row["switching"] += switching
            row["leakage"] += leakage
            row["total"] += total
    macro = blank()
    for name in instances:
        if kind.get(name) == "macro":
            for index, key in enumerate(("internal", "switching", "leakage", "total"), 1):
                macro[key] += table[name][index]
            macro["cells"] += 1
    standard = sum(row["total"] for row in by_kind.values())

    # Against sign-off's own figures
    stated = figures["macro_power_mw"] - mw(macro["total"])
    if stated < -AGREEMENT_MW:
        raise Fault(f"{grade}: sign-off's macro power {figures['macro_power_mw']:.4f} mW is below the table's {mw(macro['total']):.4f} mW")
    checks = [
        ("standard cells", mw(standard), figures["power_mw"] - figures["macro_power_mw"]),
        ("leakage", mw(sum(row[3] for row in table.values())), figures["leakage_power_mw"]),
    ]
    for group, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw")):
        ours = sum(table[name][4] for name in cells if groups.get(name, "combinational") == group)
        checks.append((f"{group} group", mw(ours), figures[figure]))
    for label, ours, theirs in checks:
        if abs(ours - theirs) > AGREEMENT_MW:
            raise Fault(f"{grade}: {label} sums to {ours:.4f} mW, and sign-off gives {theirs:.4f} mW")

    # Clock pins: flop power against its output's transitions per clock cycle, one master at a time
    link_period = clocks.get("clk_link", (None,))[0]
    if not link_period:
        raise Fault(f"{grade}: no clk_link period in the clock list")
    cycles = 1.0 / link_period
    rate = {}
    for name in cells:
        if kind[name].startswith("registers"):
            key = f"{name}.QN"
            if key not in activity:
                raise Fault(f"{grade}: no activity for {key}")
            rate[name] = activity[key] / cycles

    # Registers behind clock gates, and the edges that reach them per 1000 clk_link cycles
    def edges(pin):
        if pin not in activity:
            raise Fault(f"{grade}: no activity for {pin}, so its clock edges are unknown")
        return activity[pin] / 2.0 * link_period * 1000.0

    gate_of = {}
    behind = defaultdict(list)
    gate_buffers = set()
    for name in rate:
        net = pin_net(instances[name], "CLK")
        gate, between, root = trace_clock(net, instances, drivers, ports, masters) if net else (None, [], None)
        if root is None:
            raise Fault(f"{grade}: the clock of register {name} can't be traced to a port or a clock source")
        gate_of[name] = gate
        if gate:
            behind[gate].append(name)
            gate_buffers.update(between)
    gates = sorted(name for name in cells if instances[name][0].startswith("ICG"))
    for gate in gates:
        if kind[gate] != "clock gates":
            raise Fault(f"{grade}: the gate {gate} is not in sign-off's clock group")
    gating = {}
    for gate in gates:
        opened, source = edges(f"{gate}.GCLK"), edges(f"{gate}.CLK")
        if source <= 0:
            raise Fault(f"{grade}: the clock of gate {gate} does not toggle on the workload")
        for name in behind[gate]:
            # An annotation that names the wrong pins shows up here first.
            if abs(edges(f"{name}.CLK") - opened) > CLOCK_AGREEMENT * max(opened, 1.0):
                raise Fault(f"{grade}: {name} sees {edges(name + '.CLK'):.1f} clock edges per 1000 cycles, "
                            f"its gate {gate} passes {opened:.1f}")
        gating[gate] = {"edges": opened, "source": source, "open": opened / source, "registers": behind[gate], "power": table[gate][1:]}
    ungated_edges = [edges(f"{name}.CLK") for name in rate if not gate_of[name]]
    gated_edges = [edges(f"{name}.CLK") for name in rate if gate_of[name]]
    planned_gated = sorted({label for label, pattern, _, _ in GATED_GROUPS for name in rate
                            if gate_of[name] and re.match(pattern, name)})
    fits = {}
    for master in sorted({instances[name][0] for name in rate}):
        points = [(rate[name], table[name][1]) for name in rate if instances[name][0] == master]
        if len(points) >= 50:
            fits[master] = fit_line(points)
    main_master = max(fits, key=lambda master: sum(1 for name in rate if instances[name][0] == master))
    clock_pin = fits[main_master][0]

    # Leaf clock cost per register: clock-tree buffers that drive register clock pins
    leaf_power = 0.0
    leaf_sinks = 0
    leaf_cells = 0
    for name in cells:
        if kind[name] != "clock-tree buffers":
            continue
        sinks = [load for net in output_nets(instances[name]) for load, pin in loads[net]
                 if pin == "CLK" and load in kind and kind[load].startswith("registers")]
        if sinks:
            leaf_power += table[name][4]
            leaf_sinks += len(sinks)
            leaf_cells += 1
    # Every leaf driver more (a gate in place of part of a leaf buffer) loads the tree above the
    # leaves, which is charged at its power per leaf buffer today.
    upper = sum(table[name][4] for name in cells if kind[name] == "clock-tree buffers") - leaf_power
    upper_share = upper / leaf_cells
    gate_cost = sum(table[name][1] for name in gates) / len(gates) if gates else 0.0

    # Gating estimate per planned group, for a layout that gates none of them yet
    estimates = []
    claimed = set()
    for label, pattern, scope, enable in [] if planned_gated else GATED_GROUPS:
        members = defaultdict(list)
        for name in rate:
            match = re.match(pattern, name)
            if match and name not in claimed:
                members[gate_key(match, scope)].append(name)
                claimed.add(name)
        flops = [name for names in members.values() for name in names]
        if not flops:
            raise Fault(f"{grade}: the group '{label}' matches no register")
        enables = set().union(*(enable_of.get(name, set()) for name in flops))
        enable_power = sum(table[name][4] for name in enables)
        leaf_buffers = len(flops) * leaf_cells / leaf_sinks
        gate_power = gate_cost * len(members) + upper_share * (len(members) - leaf_buffers)
        # A register with a synchronous clear keeps one gate for it.
        clears = sum(1 for name in flops if re.search(r"\$_SDFF", name))
        saving = {"exact": enable_power - gate_power, "superset": -gate_power}
        open_sum = {"exact": 0.0, "superset": 0.0}
        for names in members.values():
            busiest = max(rate[name] for name in names)
            for way, opening in (("exact", min(1.0, 2.0 * busiest)), ("superset", 1.0 if busiest > 0 else 0.0)):
                open_sum[way] += opening * len(names)
                saving[way] += len(names) * (clock_pin + leaf_power / leaf_sinks) * (1.0 - opening)
        removed = {"exact": max(0, len(enables) - clears), "superset": 0}
        estimates.append({
            "group": label, "flops": len(flops), "gates": len(members), "enable": enable,
            "flop_power": sum(table[name][4] for name in flops), "enable_cells": len(enables), "enable_power": enable_power,
            "leaf_buffers": leaf_buffers, "open": {way: total / len(flops) for way, total in open_sum.items()},
            "saving": saving, "cells": {way: len(members) - leaf_buffers - count for way, count in removed.items()},
        })

    # Hold buffers by the path they sit on: from the chain's start (the cell that drives its first
    # buffer) to its end (the first pin after its last buffer). A port or macro pin counts when only
    # buffers and inverters stand between it and the chain; clocks count through any logic.
    domain = {}

    def domain_of(flop):
        if flop not in domain:
            net = pin_net(instances[flop], "CLK")
            driver = drivers.get(net, (net,))[0] if net else None
            source = "none"
            if driver in ports:
                source = driver
            elif groups.get(driver) == "clock":
                _, _, root = trace_clock(net, instances, drivers, ports, masters)
                source = "none" if root is None else root if is_port(root, ports) else unit_of(root) or root
            domain[flop] = {"u_clock_div": "clk_cfg"}.get(source, source)
        return domain[flop]

    def passes(name, logic):
        return logic or re.match(r"(INV|BUF)", instances[name][0]) is not None

    def launches(net, logic):
        found = set()
        stack = [net]
        seen = set()
        while stack and len(seen) < 4000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if is_port(net, ports):
                found.add("port")
                continue
            driver = drivers.get(net)
            if not driver:
                continue
            master = instances[driver[0]][0]
            if kind.get(driver[0]) == "macro":
                found.add("macro")
            elif is_flop(master):
                found.add(domain_of(driver[0]))
            elif master.startswith("TIE") or not passes(driver[0], logic):
                continue
            else:
                stack.extend(input_nets(instances[driver[0]]))
        return found

    def captures(ends, logic):
        found = set()
        stack = list(ends)
        seen = set()
        while stack and len(seen) < 4000:
            load, pin, master = stack.pop()
            if load in seen or load == "port":
                continue
            seen.add(load)
            if is_flop(master):
                if pin == "D":
                    found.add(domain_of(load))
            elif kind.get(load) == "macro":
                found.add("macro")
            elif passes(load, logic):
                for net in output_nets(instances[load]):
                    if is_port(net, ports):
                        found.add("port")
                    stack.extend((next_load, next_pin, instances[next_load][0]) for next_load, next_pin in loads[net])
        return found

    def array_of(name):
        return re.sub(r"\[\d+\]", "", name.split("$")[0])

    def named_start(net):
        while True:
            if is_port(net, ports):
                return re.sub(r"\[\d+\]$", "", net)
            driver = drivers.get(net)
            if not driver:
                return "no driver"
            master = instances[driver[0]][0]
            if kind.get(driver[0]) == "macro":
                return f"{master} {driver[1]}"
            if is_flop(master):
                return array_of(driver[0])
            if not re.match(r"(INV|BUF)", master):
                return "logic"
            net = input_nets(instances[driver[0]])[0]

    def named_ends(ends):
        found = set()
        stack = list(ends)
        while stack:
            load, pin, master = stack.pop()
            if load == "port":
                found.add("port")
            elif kind.get(load) == "macro":
                found.add(f"{master} {pin}")
            elif is_flop(master):
                found.add(f"{array_of(load)} {pin}")
            elif re.match(r"(INV|BUF)", master):
                for net in output_nets(instances[load]):
                    if is_port(net, ports):
                        found.add(re.sub(r"\[\d+\]$", "", net))
                    stack.extend((next_load, next_pin, instances[next_load][0]) for next_load, next_pin in loads[net])
            else:
                found.add("logic")
        return ", ".join(sorted(found - {"port"}) or sorted(found))

    hold_classes = defaultdict(lambda: [0, 0.0, 0.0])
    hold_paths = defaultdict(lambda: [0, 0.0])
    for name in hold:
        net = input_nets(instances[name])[0]
        while drivers.get(net, ("",))[0] in hold:
            net = input_nets(instances[drivers[net][0]])[0]
        start = net
        ends = []
        chain = [name]
        while chain:
            for output in output_nets(instances[chain.pop()]):
                if is_port(output, ports):
                    ends.append(("port", "", ""))
                for load, pin in loads[output]:
                    if load in hold:
                        chain.append(load)
                    else:
                        ends.append((load, pin, instances[load][0]))
        near = launches(start, False) | captures(ends, False)
        if any(pin == "SI" for _, pin, _ in ends):
            label = "scan output to scan input"
        elif "port" in near or any(load == "port" for load, _, _ in ends):
            label = "port inputs and outputs"
        elif "macro" in near:
            label = "macro pins"
        else:
            clocks_met = (launches(start, True) | captures(ends, True)) - {"none", "port", "macro"}
            if len(clocks_met) > 1:
                label = "paths between clock domains"
            else:
                label = "leaf cluster to leaf cluster"
        hold_classes[label][0] += 1
        hold_classes[label][1] += masters[instances[name][0]][2]
        hold_classes[label][2] += table[name][4]
        path = (label, named_start(start), named_ends(ends))
        hold_paths[path][0] += 1
        hold_paths[path][1] += masters[instances[name][0]][2]
    cell_area = sum(masters[instances[name][0]][2] for name in cells)

    def clock_classes():
        members = {
            "clock gates": gates,
            "clock-tree buffers behind gates": [name for name in gate_buffers if kind[name] == "clock-tree buffers"],
            "registers behind gates": [name for name in rate if gate_of[name]],
            "other clock-tree buffers": [name for name in cells if kind[name] == "clock-tree buffers" and name not in gate_buffers],
            "registers not behind a gate": [name for name in rate if not gate_of[name]],
        }
        return {label: (len(names), *[sum(table[name][index] for name in names) for index in range(1, 5)])
                for label, names in members.items()}

    named_enable = sum(1 for name in rate if re.search(r"\$_(S?DFFC?E|DFFSRE|ALDFFE)_", name))
    rule_enable = sum(1 for name in rate if kind[name] == "registers with a load enable")
    both = sum(1 for name in rate if kind[name] == "registers with a load enable" and re.search(r"\$_(S?DFFC?E|DFFSRE|ALDFFE)_", name))
    return {
        "grade": grade, "figures": figures, "by_kind": by_kind, "by_unit": by_unit, "by_vt": by_vt,
        "macro": macro, "stated": stated, "standard": standard, "hold": len(hold), "cells": len(cells),
        "clock_pin": clock_pin, "fit": fits[main_master], "fit_master": main_master,
        "leaf": (leaf_power, leaf_sinks, leaf_cells), "gate_cost": gate_cost, "upper_share": upper_share, "estimates": estimates,
        "enable_check": (named_enable, rule_enable, both),
        "period_ps": link_period * 1e12, "hold_classes": dict(hold_classes), "cell_area": cell_area,
        "hold_paths": dict(hold_paths),
        "gating": gating, "gate_of": gate_of, "planned_gated": planned_gated,
        "gated_edges": gated_edges, "ungated_edges": ungated_edges,
        "clock_classes": clock_classes(),
    }


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def gating_section(results):
    first = results[0]
    gate_of = first["gate_of"]
    registers = len(gate_of)
    gated = sum(1 for gate in gate_of.values() if gate)
    lines = ["Clock gating", "------------", "",
             "A register is gated when its clock pin is reached from a gate's GCLK through clock buffers and",
             "inverters only, as the routed netlist connects them. The gates are the ICG cells of the layout.",
             f"Of the layout's {registers:,} registers (spares left out), {gated:,} ({100.0 * gated / registers:.2f}%)",
             f"sit behind {len(first['gating'])} gates.", ""]
    units = defaultdict(lambda: [0, 0, set()])
    for name, gate in gate_of.items():
        row = units[unit_of(name) or "top level"]
        row[0] += 1
        if gate:
            row[1] += 1
            row[2].add(gate)
    rows = [[unit, f"{count:,}", f"{count_gated:,}", f"{100.0 * count_gated / count:.1f}%", f"{len(unit_gates)}"]
            for unit, (count, count_gated, unit_gates) in sorted(units.items(), key=lambda item: -item[1][0])]
    rows.append(["all units", f"{registers:,}", f"{gated:,}", f"{100.0 * gated / registers:.1f}%", f"{len(first['gating'])}"])
    lines += list_table(["Unit", "Registers", "Behind a gate", "Share", "Gates"], rows, [34, 14, 14, 14, 14])
    if not first["gating"]:
        return lines

    lines += ["The activity of a gate is the number of rising edges on its GCLK per 1000 clk_link cycles of",
              "the workload, from sign-off's activity annotation, and its open share is that number over the",
              "edges on its CLK. A clk_cfg gate sees at most the divided clock's edges. Every gated register's",
              "clock pin is checked to carry the edges of its gate's GCLK. Gates are grouped by their instance",
              "name with the indices left out, and the mean and the maximum are taken over the gates of a group.", ""]
    for result in results:
        groups = defaultdict(list)
        for gate, figures in result["gating"].items():
            groups[gate_group(gate)].append(figures)
        rows = []
        for group, members in sorted(groups.items(), key=lambda item: -sum(len(f["registers"]) for f in item[1])) + \
                [("all gates", list(result["gating"].values()))]:
            count = sum(len(f["registers"]) for f in members)
            rows.append([group, f"{len(members)}", f"{count:,}",
                         f"{sum(f['edges'] for f in members) / len(members):.1f}", f"{max(f['edges'] for f in members):.1f}",
                         f"{sum(f['open'] for f in members) / len(members):.3f}",
                         f"{mw(sum(f['power'][3] for f in members)):.4f}"])
        gated_edges, ungated_edges = result["gated_edges"], result["ungated_edges"]
        delivered = sum(gated_edges) + sum(ungated_edges)
        full = sum(result["gating"][gate]["source"] for gate in result["gate_of"].values() if gate) \
            + sum(ungated_edges)
        lines += [f"At {result['period_ps']:.0f} ps ({result['grade']}), a gated register sees "
                  f"{sum(gated_edges) / max(len(gated_edges), 1):.1f} clock edges per 1000 clk_link cycles on average and "
                  f"an ungated one {sum(ungated_edges) / max(len(ungated_edges), 1):.1f}. All register clock pins together "
                  f"receive {100.0 * delivered / full:.1f}% of the edges that they would receive without the gates.", ""]
        lines += list_table(["Gate group", "Gates", "Registers", "Mean edges", "Max edges", "Mean open share", "Gates mW"],
                            rows, [40, 8, 10, 10, 10, 10, 10])

    lines += ["The power of the gates, of the registers behind them and of the clock-tree buffers between a",
              "gate and its registers, against the registers and clock-tree buffers that no gate serves:", ""]
    for result in results:
        rows = [[label, f"{count:,}", f"{mw(internal):.3f}", f"{mw(switching):.3f}", f"{mw(leakage):.4f}", f"{mw(total):.3f}",
                 f"{total / count * 1e6:.3f}" if count else ""]
                for label, (count, internal, switching, leakage, total) in result["clock_classes"].items()]
        lines += [f"At {result['period_ps']:.0f} ps ({result['grade']}), in mW and uW per cell:", ""]
        lines += list_table(["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "uW per cell"],
                            rows, [34, 10, 10, 10, 10, 10, 10])
    return lines


def document(run, results):
    grades = " and ".join(f"``{result['grade']}``" for result in results)
    lines = [
        f".. Generated by {GENERATOR} (make power-breakdown POWER_RUN={run}) from sign-off's power tables of run "
        f"{run} and its routed netlist; rerun it, do not edit this file.",
        "",
        "Trevally-VCS power breakdown",
        "============================",
        "",
        f"These tables sum sign-off's power of the workload run (run {run}, grades {grades}) by kind of",
        "cell and by unit. Figures are in mW at the TT corner in functional mode. The macros' power is",
        "what their typical Liberty gives plus the power stated for each macro in the sign-off limits,",
        "so it is an estimate.",
        "",
    ]
    kinds = ["registers with a load enable", "registers, other", "clock-tree buffers", "clock gates",
             "clock dividers and muxes", "enable logic", "hold buffers", "other logic", "spare and tie cells"]
    for result in results:
        for kind in result["by_kind"]:
            if kind not in kinds:
                raise Fault(f"kind {kind} has no place in the document")
    header = ["Kind"] + [f"{result['grade']} cells" for result in results[:1]] + \
        [f"{result['grade']} mW" for result in results]
    rows = []
    for kind in kinds:
        row = [kind, f"{results[0]['by_kind'][kind]['cells']:,}"]
        row += [f"{mw(result['by_kind'][kind]['total']):.3f}" for result in results]
        rows.append(row)
    rows.append(["standard cells", f"{results[0]['cells']:,}"] + [f"{mw(result['standard']):.3f}" for result in results])
    rows.append(["macros (table and stated)", f"{results[0]['macro']['cells']}"] +
                [f"{mw(result['macro']['total']):.3f} + {result['stated']:.3f}" for result in results])
    rows.append(["sign-off power_mw", ""] + [f"{result['figures']['power_mw']:.3f}" for result in results])
    lines += ["By kind", "-------", "",
              "A register with a load enable is one whose D cone holds enable logic: cells that serve only",
              "that register and carry its own QN back to its D, which is the multiplexer that holds the",
              "register's value when it does not load. Clock-tree buffers, gates, dividers and muxes are the",
              "cells that sign-off counts in its clock group, registers those of its sequential group. A hold",
              "buffer is a buffer named hold and a number, as the cell census counts it.", ""]
    lines += list_table(header, rows, [34, 14] + [14] * len(results))

    for result in results:
        split = [[kind, f"{mw(result['by_kind'][kind]['internal']):.3f}", f"{mw(result['by_kind'][kind]['switching']):.3f}",
                  f"{mw(result['by_kind'][kind]['leakage']):.4f}"] for kind in kinds]
        lines += [f"Internal, switching and leakage power at {result['period_ps']:.0f} ps ({result['grade']}):", ""]
        lines += list_table(["Kind", "Internal", "Switching", "Leakage"], split, [40, 20, 20, 20])

    lines += ["By unit", "-------", "",
              "A cell with a unit prefix belongs to that unit. A clock-network cell without one is named by",
              "the port or unit that its clock comes from. Any other cell without a prefix (synthesis's own",
              "names, hold and repair buffers, port buffers) belongs to the unit of the cells that it feeds,",
              "through other such cells, or to 'between units' when it feeds more than one. Macros are left",
              "out here.", ""]
    units = sorted(results[0]["by_unit"], key=lambda key: -results[0]["by_unit"][key]["total"])
    rows = [[name, f"{results[0]['by_unit'][name]['cells']:,}"] +
            [f"{mw(result['by_unit'][name]['total']):.3f}" for result in results] for name in units]
    lines += list_table(["Unit", "Cells"] + [f"{result['grade']} mW" for result in results], rows, [40, 14] + [14] * len(results))

    lines += ["Leakage by Vt", "-------------", ""]
    rows = []
    for vt in VTS:
        rows.append([vt, f"{results[0]['by_vt'][vt]['cells']:,}", f"{100.0 * results[0]['by_vt'][vt]['cells'] / results[0]['cells']:.2f}%"] +
                    [f"{mw(result['by_vt'][vt]['leakage']):.4f}" for result in results])
    rows.append(["macros", f"{results[0]['macro']['cells']}", ""] + [f"{mw(result['macro']['leakage']):.4f}" for result in results])
    lines += list_table(["Vt", "Cells", "Share"] + [f"{result['grade']} mW" for result in results], rows, [16, 14, 14] + [14] * len(results))

    lines += ["Hold buffers by path", "--------------------", "",
              "A hold buffer's chain runs from the cell that drives its first buffer to the pins after its",
              "last. The classes are taken in this order: a chain that ends on a scan input; one that starts",
              "at an input port or ends at an output port; one at a macro pin; one whose launching and",
              "capturing registers are clocked from more than one clock source (clk_link, clk_fab and the",
              "divider's clk_cfg; the TX register's gated tree counts as clk_link); and the rest, between",
              "registers of one tree. The launching registers are those found back through logic from the",
              "chain's start, the capturing ones forward from its end.", ""]
    result = results[0]
    rows = []
    for label in ("scan output to scan input", "port inputs and outputs", "macro pins", "paths between clock domains",
                  "leaf cluster to leaf cluster", None):
        if label:
            count, area, _ = result["hold_classes"].get(label, (0, 0.0, 0.0))
            powers = [mw(other["hold_classes"].get(label, (0, 0.0, 0.0))[2]) for other in results]
        else:
            count = sum(value[0] for value in result["hold_classes"].values())
            area = sum(value[1] for value in result["hold_classes"].values())
            powers = [mw(sum(value[2] for value in other["hold_classes"].values())) for other in results]
        rows.append([label or "all hold buffers", f"{count:,}", f"{area:.1f}", f"{100.0 * area / result['cell_area']:.2f}%"] +
                    [f"{power:.3f}" for power in powers])
    lines += list_table(["Class", "Buffers", "um2", "Share of cell area"] + [f"{other['grade']} mW" for other in results],
                        rows, [32, 12, 12, 12] + [12] * len(results))

    lines += ["The paths with the most hold buffers, named by the register array, port or macro pin at each",
              "end of the chain through buffers and inverters ('logic' where a logic cell stands between):", ""]
    paths = sorted(result["hold_paths"].items(), key=lambda item: -item[1][0])[:HOLD_PATHS]
    rows = [[label, start, end, f"{count:,}", f"{area:.1f}"] for (label, start, end), (count, area) in paths]
    lines += list_table(["Class", "From", "To", "Buffers", "um2"], rows, [22, 28, 30, 10, 10])

    lines += gating_section(results)

    if not all(result["estimates"] for result in results):
        planned = sorted({label for result in results for label in result["planned_gated"]})
        lines += ["Clock gating estimate", "---------------------", "",
                  "No estimate is made, because registers of the planned groups already sit behind gates in",
                  f"this layout ({', '.join(planned)}). The measured figures are those of the section above.", ""]
        return "\n".join(lines)

    lines += ["Clock gating estimate", "---------------------", "",
              "A register's clock-pin power is the intercept of a straight line fitted to its internal power",
              "against its QN transitions per clk_link cycle, over every register of the most common master.",
              "A leaf buffer's power is shared out over the register clock pins it drives. Behind a gate, both",
              "fall to the share of cycles in which the gate opens, taken here as twice the transitions per",
              "cycle of the busiest register behind that gate (at most 1) for a gate on the exact load",
              "condition. A gate on a registered superset of the load opens in every cycle if any register",
              "behind it loads on the workload, and its registers keep their enable logic. The enable",
              "column gives the plan's choice, which the last row sums. The gate costs the internal power",
              "of the block's own gates, and each leaf driver that the gates add costs the tree above the",
              "leaves its power per leaf buffer today. The enable logic goes away, all but one cell per",
              "register with a synchronous clear, and the cells column adds the gates and takes off that",
              "logic and the leaf buffers that the gated registers no longer load.", ""]
    for result in results:
        intercept, slope = result["fit"]
        leaf_power, leaf_sinks, leaf_cells = result["leaf"]
        named, ruled, both = result["enable_check"]
        lines += [
            f"At {result['period_ps']:.0f} ps ({result['grade']}), a {result['fit_master']} register draws "
            f"{intercept * 1e6:.3f} uW on its clock pin and {slope * 1e6:.3f} uW more per transition a cycle, "
            f"{leaf_cells} leaf buffers draw {mw(leaf_power):.3f} mW for {leaf_sinks:,} register clock pins "
            f"({leaf_power / leaf_sinks * 1e6:.3f} uW each), the tree above them {result['upper_share'] * 1e6:.3f} uW "
            f"per leaf driver, and a gate draws {result['gate_cost'] * 1e6:.3f} uW. "
            f"Synthesis named {named:,} registers as enable registers, the rule finds enable logic in front of "
            f"{ruled:,}, and {both:,} are both.", ""]
        rows = []
        for estimate in result["estimates"] + [None]:
            chosen = (lambda e, key: e[key][e["enable"]])
            if estimate:
                rows.append([estimate["group"], estimate["enable"], f"{estimate['flops']:,}", f"{estimate['gates']}",
                             f"{mw(estimate['flop_power']):.3f}", f"{estimate['enable_cells']:,}", f"{estimate['leaf_buffers']:.0f}",
                             f"{estimate['open']['exact']:.3f}", f"{estimate['cells']['exact']:+,.0f}", f"{mw(estimate['saving']['exact']):.3f}",
                             f"{estimate['open']['superset']:.3f}", f"{mw(estimate['saving']['superset']):.3f}"])
            else:
                every = result["estimates"]
                rows.append(["all groups, as planned", "", f"{sum(e['flops'] for e in every):,}", f"{sum(e['gates'] for e in every)}",
                             f"{mw(sum(e['flop_power'] for e in every)):.3f}", f"{sum(e['enable_cells'] for e in every):,}",
                             f"{sum(e['leaf_buffers'] for e in every):.0f}", "",
                             f"{sum(chosen(e, 'cells') for e in every):+,.0f}", f"{mw(sum(chosen(e, 'saving') for e in every)):.3f}", "", ""])
        lines += list_table(["Group", "Enable", "Registers", "Gates", "Register mW", "Enable cells", "Leaf buffers",
                             "Open share, exact", "Cells, exact", "Saving mW, exact", "Open share, superset", "Saving mW, superset"],
                            rows, [16, 8, 8, 6, 8, 8, 8, 8, 8, 8, 8, 8])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the sign-off run, as the document gives it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--grade", action="append", required=True, help="NAME=FOLDER of a grade's sign-off run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        masters = read_lefs(arguments.lef)
        instances, drivers, loads, ports = read_netlist(arguments.netlist, masters)
        results = []
        for grade in arguments.grade:
            name, _, folder = grade.partition("=")
            if not folder:
                raise Fault(f"--grade {grade} is not NAME=FOLDER")
            results.append(breakdown(name, Path(folder), instances, drivers, loads, ports, masters))
        text = document(arguments.run, results)
    except (Fault, OSError, json.JSONDecodeError) as problem:
        print(f"power: can't break down: {problem}")
        print("POWER FAIL")
        return 1
    Path(arguments.out).write_text(text)
    for result in results:
        gated = sum(1 for gate in result["gate_of"].values() if gate)
        print(f"power: {result['grade']} standard cells {mw(result['standard']):.3f} mW, macros "
              f"{result['figures']['macro_power_mw']:.3f} mW, hold buffers {result['hold']}, gated registers "
              f"{gated:,} of {len(result['gate_of']):,} behind {len(result['gating'])} gates")
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
