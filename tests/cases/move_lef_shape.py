#!/usr/bin/env python3
"""Copies the block's LEF with one shape moved: the first rectangle on LAYER of a supply pin's port,
or of the obstructions.

Usage: move_lef_shape.py SOURCE TARGET supply PIN LAYER DX DY
       move_lef_shape.py SOURCE TARGET obstruction LAYER DX DY
"""

import re
import sys
from decimal import Decimal

source, target, kind = sys.argv[1:4]
if kind == "supply":
    name, layer, dx, dy = sys.argv[4:8]
    pattern = r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(name), re.escape(name))
elif kind == "obstruction":
    name = "OBS"
    layer, dx, dy = sys.argv[4:7]
    pattern = r"\n  OBS\n.*?\n  END\n"
else:
    sys.exit(__doc__)

with open(source) as lef:
    text = lef.read()
block = re.search(pattern, text, re.S)
if block is None:
    sys.exit("move_lef_shape: no %s in %s" % (name, source))
shape = re.search(r"LAYER %s ;\n\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;" % re.escape(layer), block.group(0))
if shape is None:
    sys.exit("move_lef_shape: %s has no rectangle on %s" % (name, layer))

x1, y1, x2, y2 = (Decimal(value) for value in shape.groups())
moved = "%s %s %s %s" % (x1 + Decimal(dx), y1 + Decimal(dy), x2 + Decimal(dx), y2 + Decimal(dy))
start = block.start() + shape.start(1)
end = block.start() + shape.end(4)
with open(target, "w") as lef:
    lef.write(text[:start] + moved + text[end:])
print("move_lef_shape: %s %s %s moved to %s" % (name, layer, " ".join(shape.groups()), moved))
