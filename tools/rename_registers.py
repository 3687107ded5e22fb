#!/usr/bin/env python3
"""Copy a gate netlist with its register instances named after the words of a reference.

usage: rename_registers.py REFERENCE [OLD=NEW ..] < netlist.v > copy.v

A packed array in the netlist names its bits over the whole array (entry_length[505]), where the
reference of an unpacked one has a word for each element (entry_length[126], 4 bits). Such bits get
the element and bit (entry_length[126][1]), so that the checker pairs them by name. OLD=NEW moves a
name, with each * standing for one index (g_deficit[*].deficit[*]=deficit[*][*]). Only instance
names change, never a net or a connection.
"""
import re
import sys
from collections import defaultdict


def reference_words(path):
    widths = defaultdict(set)
    declaration = re.compile(r"\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?\\(\S+)\[\d+\]\s*;")
    with open(path) as text:
        for line in text:
            found = declaration.match(line)
            if found:
                high, low, array = found.groups()
                widths[array].add(abs(int(high) - int(low)) + 1 if high else 1)
    return {array: width.pop() for array, width in widths.items() if len(width) == 1 and min(width) > 1}


def parse_move(move):
    old, new = move.split("=")
    pattern = re.compile(r"(\d+)".join(re.escape(part) for part in old.split("*")))
    return pattern, new


def main():
    words = reference_words(sys.argv[1])
    moves = [parse_move(move) for move in sys.argv[2:]]
    instance = re.compile(r"^(\s*\S+\s+)\\(\S+)\[(\d+)\](\$\S+\s+\(.*)$", re.S)
    renamed = 0

    for line in sys.stdin:
        found = instance.match(line)
        if found:
            head, array, index, tail = found.groups()
            name = None
            for pattern, new in moves:
                moved = pattern.fullmatch(f"{array}[{index}]")
                if moved:
                    name = new
                    for part in moved.groups():
                        name = name.replace("*", part, 1)
                    break
            width = words.get(array)
            if name is None and width:
                name = f"{array}[{int(index) // width}][{int(index) % width}]"
            if name:
                line = f"{head}\\{name}{tail}"
                renamed += 1
        sys.stdout.write(line)

    if moves and renamed == 0:
        sys.exit("no register instance was renamed")
    print(f"renamed {renamed} register bits", file=sys.stderr)


main()
