#!/usr/bin/env python3
"""Copies the block's LEF with the first pin of a prefix moved from its layer onto another.

Usage: move_lef_pin.py SOURCE TARGET PREFIX LAYER
"""

import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
source, target, prefix, layer = sys.argv[1:5]
with open(source) as lef:
    text = lef.read()
pin = re.search(r"\n  PIN (%s\S*)\n.*?\n  END \1" % re.escape(prefix), text, re.S)
if pin is None:
    sys.exit("move_lef_pin: no %s pin in %s" % (prefix, source))
first = re.search(r"LAYER (\S+) ;", pin.group(0))
if first is None or first.group(1) == layer:
    sys.exit("move_lef_pin: %s is not on a layer other than %s" % (pin.group(1), layer))
moved = pin.group(0)[:first.start()] + "LAYER %s ;" % layer + pin.group(0)[first.end():]
with open(target, "w") as lef:
    lef.write(text[:pin.start()] + moved + text[pin.end():])
print("move_lef_pin: %s moved from %s onto %s" % (pin.group(1), first.group(1), layer))
