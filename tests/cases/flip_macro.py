#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one macro mirrored the other way (N <-> FN).

The floorplan check must reject the copy: that macro's pins then face away from its channel.
Usage: flip_macro.py PLACED.def OUT.def INSTANCE
"""
import re
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

# A DEF escapes the brackets of a name that synthesis kept as written.
def_name = name.replace("[", "\\[").replace("]", "\\]")
pattern = re.compile(r"(- %s \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) (F?N) " % re.escape(def_name))
text, count = pattern.subn(lambda match: "%s %s " % (match.group(1), "N" if match.group(2) == "FN" else "FN"), text)
if count != 1:
    sys.exit("flip_macro: %d components named %s in %s" % (count, name, source))
with open(target, "w") as handle:
    handle.write(text)
print("flip_macro: %s mirrored the other way" % name)
