#!/usr/bin/env python3
"""Moves one revision bit's output net to the other tie cell of its pair, as a metal-only ECO would.

Both cells stay in the netlist. The cell that drove the net takes the other cell's open net.
"""

import argparse
import re
import sys

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def tie_cells(text, bit):
    """The bit's tie-high and tie-low statements by kind, as matches with master, pin and net."""
    statement = re.compile(
        r"^\s*(?P<master>TIE(?:HI|LO)x\w+)\s+"
        r"(?P<name>\\\S*g_revision\[" + str(bit) + r"\]\.u_revision_bit\.u_tie_(?:high|low))\s+"
        r"\(\s*\.(?P<pin>[HL])\(\s*(?P<net>[^()\s]*)\s*\)\s*\)\s*;", re.M)
    cells = {}
    for match in statement.finditer(text):
        kind = "high" if match.group("name").endswith("u_tie_high") else "low"
        if kind in cells:
            raise ValueError(f"two {kind} cells for revision bit {bit}")
        cells[kind] = match
    for kind in ("high", "low"):
        if kind not in cells:
            raise ValueError(f"no tie-{kind} cell of revision bit {bit}")
    return cells


def uses(text, net, skip):
    """How often NET appears outside its declaration and the statements in SKIP."""
    if not net:
        return 0
    count = 0
    position = 0
    for match in sorted(skip, key=lambda m: m.start()):
        count += usage_in(text[position:match.start()], net)
        position = match.end()
    count += usage_in(text[position:], net)
    return count


def usage_in(part, net):
    count = 0
    declaration = False
    for token in IDENTIFIER.finditer(part):
        word = token.group(0).rstrip()
        if word == "wire":
            declaration = True
            continue
        if word == net and not declaration:
            count += 1
        declaration = False
    return count


def loaded_cell(text, cells, bit):
    """The kind of the pair's cell whose net has a load, or None where neither has one."""
    skip = list(cells.values())
    loaded = [kind for kind in ("high", "low") if uses(text, cells[kind].group("net"), skip) > 0]
    if len(loaded) > 1:
        raise ValueError(f"revision bit {bit}: both cells of the pair have a load")
    return loaded[0] if loaded else None


def wrapper_net(text, bit):
    """The cells of the bit and the kind that drives the net into the logic."""
    cells = tie_cells(text, bit)
    driver = loaded_cell(text, cells, bit)
    if driver is None:
        raise ValueError(f"revision bit {bit}: neither cell of the pair has a load")
    return cells, driver


def reconnect(match, net):
    """The statement of MATCH with its output pin on NET."""
    start = match.start("net") - match.start()
    end = match.end("net") - match.start()
    original = match.group(0)
    # An escaped name ends at white space.
    if net.startswith("\\"):
        net += " "
    return original[:start] + net + original[end:]


def main():
    parser = argparse.ArgumentParser(description="Moves a revision bit's net to the other tie cell.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("bit", type=int, choices=range(8))
    parser.add_argument("--from", dest="driver", choices=("high", "low"),
                        help="the cell that drives the net now, needed where the net has no load")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    bit = arguments.bit
    try:
        cells = tie_cells(text, bit)
        driver = loaded_cell(text, cells, bit)
    except ValueError as error:
        print(f"move: {error}")
        return 1
    if driver is None and arguments.driver is None:
        print(f"move: revision bit {bit} has no load on either cell, and --from is not given")
        return 1
    if driver is None:
        print(f"move: revision bit {bit} has no load on either cell")
        driver = arguments.driver
    elif arguments.driver is not None and arguments.driver != driver:
        print(f"move: revision bit {bit} is driven from the tie-{driver} cell, not tie-{arguments.driver}")
        return 1
    other = "low" if driver == "high" else "high"
    moved_net = cells[driver].group("net")
    open_net = cells[other].group("net")

    # Swap the two connections, later statement first so that the earlier offsets hold
    edits = sorted([(cells[driver], open_net), (cells[other], moved_net)],
                   key=lambda edit: edit[0].start(), reverse=True)
    for match, net in edits:
        text = text[:match.start()] + reconnect(match, net) + text[match.end():]
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"move: revision bit {bit}, net {moved_net} from {cells[driver].group('master')} "
          f"to {cells[other].group('master')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
