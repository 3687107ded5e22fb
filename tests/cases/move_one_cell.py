#!/usr/bin/env python3
"""Writes a copy of a DEF with its first placed logic cell (neither fill nor tap) moved one site east.

Usage: move_one_cell.py DEF OUT.def
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.MULTILINE)
components = re.search(r"^COMPONENTS \d+ ;", text, re.MULTILINE)
if row is None or components is None:
    sys.exit("move_one_cell: no row or components in " + source)
placed = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+)( -?\d+ \) \w+)", re.MULTILINE)
match = placed.search(text, components.end())
while match is not None and match.group(3).startswith(("FILLER", "TAPCELL")):
    match = placed.search(text, match.end())
if match is None:
    sys.exit("move_one_cell: no placed component in " + source)
moved = int(match.group(4)) + int(row.group(1))
text = text[:match.start()] + match.group(1) + str(moved) + match.group(5) + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"move_one_cell: {match.group(2)} ({match.group(3)}) moved from x {match.group(4)} to {moved}")
