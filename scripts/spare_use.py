"""Spare cells that metal-only changes have used: found in a layout, and listed in the spare map."""

import re

from spare_layout import spare_parts


def used_spares(layout, masters, settings):
    """Spare cells that a change has wired up: an input off its group's tie nets, or an output with a load"""
    components = layout["components"]
    nets = layout["nets"]
    pins = layout["pins"]
    prefix = settings["prefix"]
    groups = {}
    for name in components:
        parts = spare_parts(name, prefix)
        if parts is not None:
            groups.setdefault(parts[0], []).append(name)
    used = set()
    for group, names in groups.items():
        ties = {pins.get((name, pin)) for name in names if components[name][0].startswith("TIE")
                for pin, (direction, use) in masters[components[name][0]]["pins"].items() if direction == "OUTPUT"}
        ties.discard(None)
        for name in names:
            master = components[name][0]
            if master.startswith("TIE"):
                continue
            for pin, (direction, use) in masters[master]["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                net = pins.get((name, pin))
                if direction == "INPUT" and net is not None and net not in ties:
                    used.add(name)
                if direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                    used.add(name)
    return used


USED_ROW = re.compile(r"^(\S+)\s+(\d+\.\d+)\s")


def read_used(path):
    """{cell: release} of the spare map's table of used spares"""
    used = {}
    section = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and lines[index + 1] and set(lines[index + 1]) == {"-"} and line:
            section = line.strip()
        match = USED_ROW.match(line)
        if section == "Used spares" and match:
            used[match.group(1)] = match.group(2)
    return used
