#!/usr/bin/env python3
"""Checks the spare cells and the revision field of a routed DEF against the flow's settings.

With --distances it measures only the distances to the spare flops and buffers, as the placement
stage does on its legal placement.
"""

import argparse
import fnmatch
import sys

from spare_layout import LayoutError, Nearest, cell_table, center, control_register_test, plain, read_def, \
    read_lefs, read_settings, spare_parts, tcl_words
from spare_use import read_used, used_spares

failures = 0


def verdict(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True, help="settings files, shared first")
    parser.add_argument("--distances", action="store_true", help="measure the two distances alone")
    parser.add_argument("--map", help="the spare map, whose used spares this layout must have")
    parser.add_argument("--release", help="the layout's release, with --map")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefix = settings["prefix"]
    tables = {"control": cell_table(settings["control_cells"]), "datapath": cell_table(settings["datapath_cells"])}
    flop_functions = set(tcl_words(settings["flop_functions"]))
    buffer_functions = set(tcl_words(settings["buffer_functions"]))
    tie_high_pins = set(tcl_words(settings["tie_high_pins"]))
    is_control_register = control_register_test(settings)
    low_share, high_share = (float(value) for value in tcl_words(settings["share"]))
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    components = layout["components"]
    nets = layout["nets"]
    pins = layout["pins"]
    scale = layout["units"]

    for name, component in components.items():
        if component[0] not in masters or masters[component[0]]["size"] is None:
            raise LayoutError(f"no LEF size for {component[0]} of {name}")

    def signal_pins(master, direction):
        return [pin for pin, (pin_direction, use) in masters[master]["pins"].items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    def tie_function(kind, level):
        for function, (master, count) in tables[kind].items():
            if master.startswith("TIELO" if level == "low" else "TIEHI"):
                return function
        return None

    # Spares by group
    groups = {}
    for name, component in components.items():
        parts = spare_parts(name, prefix)
        if parts is None:
            if plain(name).startswith(prefix):
                verdict(False, f"{plain(name)} starts with {prefix} but is not named as a spare cell")
            continue
        group, kind, function, index = parts
        groups.setdefault(group, {"kind": kind, "cells": {}})["cells"][(function, index)] = name
    if not groups:
        raise LayoutError(f"no spare cells named {prefix}* in {args.def_file}")

    spare_names = {name for entry in groups.values() for name in entry["cells"].values()}

    # Spares that a metal-only change has used count as logic, and the rest must stay free.
    used = used_spares(layout, masters, settings)
    if args.map and not args.distances:
        release = tuple(int(part) for part in args.release.split("."))
        listed = {cell for cell, made in read_used(args.map).items()
                  if tuple(int(part) for part in made.split(".")) <= release}
        found = {plain(name) for name in used}
        verdict(found == listed, f"{len(found)} spares used, as the map lists for release {args.release}"
                + (f", not {sorted(found ^ listed)[0]}" if found != listed else ""))
    elif used and not args.distances:
        verdict(False, f"{len(used)} spares are wired up, such as {plain(sorted(used)[0])}, and no map names them")
    if not args.distances:
        wrong_cells = []
        for group, entry in sorted(groups.items()):
            expected = {(function, index): master for function, (master, count) in tables[entry["kind"]].items()
                        for index in range(count)}
            found = {key: components[name][0] for key, name in entry["cells"].items()}
            if found != expected:
                wrong_cells.append(group)
        verdict(not wrong_cells, f"every group holds the cells of its kind"
                + (f", not {len(wrong_cells)} such as {wrong_cells[0]}" if wrong_cells else ""))

        unfixed = sorted(plain(name) for name in spare_names if components[name][4] != "FIXED")
        verdict(not unfixed, "every spare cell is fixed" + (f", not {unfixed[0]}" if unfixed else ""))

        def_groups = {plain(name): sorted(plain(member) for member in members)
                      for name, members in layout["groups"].items()}
        unlisted = [group for group, entry in sorted(groups.items())
                    if def_groups.get(group) != sorted(plain(name) for name in entry["cells"].values())]
        verdict(not unlisted, f"the DEF's GROUPS list every spare group with its cells"
                + (f", not {len(unlisted)} such as {unlisted[0]}" if unlisted else ""))

        control_groups = sorted(group for group, entry in groups.items() if entry["kind"] == "control")
        datapath_groups = sorted(group for group, entry in groups.items() if entry["kind"] == "datapath")
        print(f"spares: {len(control_groups)} control groups, {len(datapath_groups)} datapath groups, "
              f"{len(spare_names)} cells")
        for kind, kind_groups in (("control", control_groups), ("datapath", datapath_groups)):
            counts = {}
            for group in kind_groups:
                for name in groups[group]["cells"].values():
                    counts[components[name][0]] = counts.get(components[name][0], 0) + 1
            if counts:
                print(f"spares: {kind} cells: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))

    # Area
    revision_wrapper = settings["revision_wrapper"]
    revision_ties = tcl_words(settings["revision_ties"])
    revision_bits = int(settings["revision_bits"])
    cell_area = 0.0
    cells = []
    for name, component in components.items():
        lef_class = masters[component[0]]["class"]
        if name in spare_names or lef_class.startswith("BLOCK") or lef_class in ("CORE WELLTAP", "CORE SPACER") \
                or lef_class.startswith("CORE ENDCAP"):
            continue
        cell_area += area(component[0])
        cells.append(name)
    spare_area = sum(area(components[name][0]) for name in spare_names)
    tie_area = sum(area(components[name][0]) for name in spare_names if components[name][0].startswith("TIE"))
    share = 100.0 * spare_area / cell_area
    if not args.distances:
        print(f"spares: {spare_area:.1f} um2 with the ties, {spare_area - tie_area:.1f} um2 without, "
              f"against {cell_area:.1f} um2 of standard cells (taps, fill and spares aside)")
        verdict(low_share <= share <= high_share,
                f"spare area {share:.2f}% of the standard cells with the ties, "
                f"{100.0 * (spare_area - tie_area) / cell_area:.2f}% without "
                f"(bounds {low_share}% to {high_share}%, with the ties)")

    # Distances
    def points(names):
        return [(*center(components[name], masters, scale), name) for name in names]

    flops = points(name for entry in groups.values() for (function, _), name in entry["cells"].items()
                   if function in flop_functions and name not in used)
    buffers = points(name for entry in groups.values() for (function, _), name in entry["cells"].items()
                     if function in buffer_functions and name not in used)
    registers = [name for name in cells if is_control_register(name, components[name][0])]
    if not registers or not flops or not buffers:
        raise LayoutError("no control-unit registers, spare flops or spare buffers to measure")
    for label, targets, sources, bar in (("a control-unit register", flops, registers, float(settings["flop_bar"])),
                                         ("a standard cell", buffers, cells, float(settings["buffer_bar"]))):
        nearest = Nearest(targets)
        worst = (0.0, None, None)
        for name in sources:
            x, y = center(components[name], masters, scale)
            distance, point = nearest.find(x, y)
            if distance > worst[0]:
                worst = (distance, name, point[2])
        kind = "flop" if targets is flops else "buffer"
        verdict(worst[0] <= bar, f"at most {worst[0]:.2f} um from {label} to a spare {kind}, "
                f"{plain(worst[1])} to {plain(worst[2])} (bar {bar:.0f} um, {len(sources)} cells)")

    if args.distances:
        return finish()

    # Connections
    floating = []
    wrong_tie = []
    open_outputs = []
    driven = []
    spare_nets = set()
    spare_pins = 0
    for group, entry in sorted(groups.items()):
        names = set(entry["cells"].values())
        ties = {}
        for level in ("low", "high"):
            function = tie_function(entry["kind"], level)
            if function is not None and (function, 0) in entry["cells"]:
                tie = entry["cells"][(function, 0)]
                output = signal_pins(components[tie][0], "OUTPUT")[0]
                ties[level] = pins.get((tie, output))
        for name in sorted(names):
            master = components[name][0]
            spare_pins += len(signal_pins(master, "INPUT")) + len(signal_pins(master, "OUTPUT"))
            for pin in signal_pins(master, "INPUT"):
                net = pins.get((name, pin))
                level = "high" if pin in tie_high_pins else "low"
                if net is None:
                    floating.append(f"{plain(name)}/{pin}")
                elif name in used:
                    continue
                elif net != ties.get(level):
                    wrong_tie.append(f"{plain(name)}/{pin}")
                else:
                    spare_nets.add(net)
            if master.startswith("TIE") or name in used:
                continue
            for pin in signal_pins(master, "OUTPUT"):
                net = pins.get((name, pin))
                if net is not None and len(nets[net]) > 1:
                    open_outputs.append(f"{plain(name)}/{pin}")
        for level, net in ties.items():
            if net is None:
                continue
            strangers = [member for member in nets[net] if member[0] not in names]
            if strangers:
                driven.append(f"{plain(net)} reaches {plain(strangers[0][0])}/{strangers[0][1]}")
    verdict(not floating, "every spare input is connected" + (f", not {len(floating)} such as {floating[0]}" if floating else ""))
    verdict(not wrong_tie, "every spare input is on its group's tie net of the right level"
            + (f", not {len(wrong_tie)} such as {wrong_tie[0]}" if wrong_tie else ""))
    verdict(not open_outputs, "every spare output is open"
            + (f", not {len(open_outputs)} such as {open_outputs[0]}" if open_outputs else ""))
    verdict(not driven, "every tie net of a group stays inside the group" + (f", not {driven[0]}" if driven else ""))

    # Scan chains: the nets of the design's scan flops' SI, SE and QN pins and of the scan ports
    chain_nets = set()
    for name, component in components.items():
        if name in spare_names or not component[0].startswith("SDFH"):
            continue
        for pin in ("SI", "SE", "QN"):
            if (name, pin) in pins:
                chain_nets.add(pins[(name, pin)])
    for net, members in nets.items():
        if any(inst == "PIN" and plain(pin).startswith("scan_") for inst, pin in members):
            chain_nets.add(net)
    shared = sorted(spare_nets & chain_nets)
    spare_flop_nets = {pins[(name, pin)] for name in spare_names for pin in ("SI", "SE", "QN")
                       if (name, pin) in pins}
    verdict(not shared and not (spare_flop_nets & chain_nets),
            f"no spare pin is on a scan chain's nets ({len(chain_nets)} nets)" + (f", not {plain(shared[0])}" if shared else ""))

    # Revision field
    revision_pattern = revision_wrapper.replace("[", "[[]").replace("%d", "*") + ".*"
    found = sorted(name for name in components if fnmatch.fnmatchcase(plain(name), revision_pattern))
    expected = revision_bits * len(revision_ties) // 2
    revision_open = 0
    if not found:
        print(f"spares: no revision field in this layout (no cell matches {revision_pattern})")
    elif len(found) != expected:
        verdict(False, f"revision field: {len(found)} cells match {revision_pattern}, {expected} expected")
    else:
        problems = []
        by_plain = {plain(name): name for name in found}
        group_members = set(def_groups.get(settings["revision_group"], []))
        for bit in range(revision_bits):
            pair = []
            for cell, master in zip(revision_ties[0::2], revision_ties[1::2]):
                name = by_plain.get(f"{revision_wrapper % bit}.{cell}")
                if name is None or components[name][0] != master:
                    problems.append(f"bit {bit} has no {master} {cell}")
                    continue
                if components[name][4] != "FIXED" or plain(name) not in group_members:
                    problems.append(f"{plain(name)} is not fixed in group {settings['revision_group']}")
                pair.append(name)
            if len(pair) != 2:
                continue
            connected = 0
            for name in pair:
                output = signal_pins(components[name][0], "OUTPUT")[0]
                net = pins.get((name, output))
                if net is not None and len(nets[net]) > 1:
                    connected += 1
                else:
                    revision_open += 1
            if connected != 1:
                problems.append(f"bit {bit} has {connected} tie cells driving the field")
            (first, second) = sorted(pair, key=lambda name: components[name][1])
            width = masters[components[first][0]]["size"][0]
            if components[first][2] != components[second][2] or \
                    abs(components[second][1] - components[first][1] - width * scale) > 0.5:
                problems.append(f"the tie cells of bit {bit} are not side by side")
        xs = [center(components[name], masters, scale)[0] for name in found]
        ys = [center(components[name], masters, scale)[1] for name in found]
        print(f"spares: revision field of {revision_bits} bits, {len(found)} tie cells in "
              f"{min(xs):.2f} to {max(xs):.2f} um by {min(ys):.2f} to {max(ys):.2f} um")
        verdict(not problems, "revision field fixed, grouped, one tie of each bit driving it and each pair side by side"
                + (f", not: {problems[0]}" if problems else ""))

    # Faults that no test can reach: both stuck-at values on every spare pin and on the open output
    # of each revision bit's unused tie cell
    faults = 2 * spare_pins + 2 * revision_open
    print(f"spares: {faults} untested stuck-at faults, {2 * spare_pins} on {spare_pins} spare pins "
          f"and {2 * revision_open} on {revision_open} open revision tie outputs")

    return finish()


def finish():
    if failures:
        print(f"spare_check: {failures} FAILED")
        return 1
    print("spare_check: all passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"spare_check: can't run: {error}")
        print("spare_check: FAILED")
        sys.exit(1)
