#!/usr/bin/env python3
"""Compares the wiring of two routed DEFs net by net and layer by layer.

A net is rerouted when its pins or its wiring differ. Each wire, via and patch is counted on its
layers (a via on its cut layer and both metals), and the comparison fails when a layer outside the
allowed list has changed.
"""

import argparse
import re
import sys
from collections import Counter

ELEMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\s+NEW\s|\s*;\s*$|\s+\+\s|$)", re.S)


def section_lines(path, name):
    """The lines of a DEF's section NAME, between its opening statement and END NAME"""
    with open(path) as handle:
        for line in handle:
            if line.startswith(name + " "):
                break
        for line in handle:
            if line.startswith("END " + name):
                return
            yield line


def via_layers(lef_paths, def_path):
    """{via: [layers]} from the technology LEF's VIA statements and the DEF's VIAS section"""
    layers = {}
    for path in lef_paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    layers[via] = []
                elif via and words and words[0] == "LAYER":
                    layers[via].append(words[1].rstrip(";"))
                elif via and words[:2] == ["END", via]:
                    via = None
    for line in section_lines(def_path, "VIAS"):
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            via = match.group(1)
            layers[via] = []
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            layers[via] += list(found.groups())
        for rect in re.findall(r"\+ RECT (\S+)", line):
            layers[via].append(rect)
    return layers


def read_nets(path):
    """{net: (pins, [(layer, text)])}: the connections and each routing element of the NETS section"""
    nets = {}
    statement = []
    for line in section_lines(path, "NETS"):
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            head, _, rest = text.partition(" + ")
            pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
            elements = [(layer, " ".join(body.split())) for layer, body in ELEMENT.findall(" + " + rest)]
            nets[name] = (pins, elements)
    if not nets:
        raise ValueError(f"no nets in {path}")
    return nets


def element_layers(layer, text, vias):
    """Layers that one routing element draws on: its metal, and a via's cut and metals"""
    layers = {layer}
    words = text.replace("(", " ").replace(")", " ").split()
    for word in words:
        if word in vias:
            layers.update(vias[word])
    return layers


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_length(elements, units):
    """Length in um of a net's wires, from the points of each element (a RECT patch has none)"""
    total = 0
    for layer, text in elements:
        body = text.split(" RECT ")[0]
        points = POINT.findall(body)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total / units


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise ValueError(f"no units in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the technology LEF")
    parser.add_argument("--allowed", required=True, help="layers that may change, separated by spaces")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    vias = via_layers(args.lef, args.before)
    vias.update(via_layers(args.lef, args.after))
    before = read_nets(args.before)
    after = read_nets(args.after)
    allowed = set(args.allowed.split())

    rerouted = []
    changes = Counter()
    for name in sorted(set(before) | set(after)):
        old = before.get(name, ((), []))
        new = after.get(name, ((), []))
        if old == new:
            continue
        rerouted.append(name)
        removed = Counter(old[1]) - Counter(new[1])
        added = Counter(new[1]) - Counter(old[1])
        for (layer, text), count in list(removed.items()) + list(added.items()):
            for drawn in element_layers(layer, text, vias):
                changes[drawn] += count

    lines = [f"eco_layers: {len(rerouted)} nets rerouted or reconnected between {args.before} and {args.after}"]
    lines += [f"eco_layers: layer {layer} {count} elements added or removed" for layer, count in
              sorted(changes.items(), key=lambda item: (item[0][0], int(re.sub(r"\D", "", item[0]) or 0)))]
    outside = sorted(layer for layer in changes if layer not in allowed)
    units = def_units(args.after)
    lines += [f"eco_layers: net {name} {len(after.get(name, ((), []))[0])} pins, "
              f"{wire_length(before.get(name, ((), []))[1], units):.2f} um before, "
              f"{wire_length(after.get(name, ((), []))[1], units):.2f} um after" for name in rerouted]
    if outside:
        lines.append(f"ECO_LAYERS FAIL layers outside the plan changed: {' '.join(outside)}")
    else:
        lines.append(f"ECO_LAYERS PASS changed layers {' '.join(sorted(changes)) or 'none'}, "
                     f"all in the plan")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("eco_layers: net "):
            print(line)
    return 1 if outside else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"eco_layers: can't run: {error}")
        print("ECO_LAYERS FAIL")
        sys.exit(1)
