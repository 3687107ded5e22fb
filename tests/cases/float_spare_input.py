#!/usr/bin/env python3
"""Writes a copy of a DEF with the D input of the first control group's first spare scan flop cut from
its tie net.

Usage: float_spare_input.py DEF OUT.def
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
match = re.search(r"\(\s*(spare_c\d+_sdfh_0)\s+D\s*\)\s*", text)
if match is None:
    sys.exit("float_spare_input: no spare scan flop input in " + source)
text = text[:match.start()] + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"float_spare_input: {match.group(1)}/D taken off its net")
