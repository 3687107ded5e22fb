#!/usr/bin/env python3
"""Writes a copy of a netlist in which the first scan flop on a chain has lost its clock."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
# Spare flops are on no chain, and their clock pin is tied already.
flop = next((match for match in re.finditer(r"\n\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S)
             if not match.group(1).lstrip("\\").startswith("spare_")), None)
if flop is None:
    sys.exit(f"cut_scan_clock: no scan flop in {source}")
connections, count = re.subn(r"\.CLK\(\s*[^)]*\)", ".CLK(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"cut_scan_clock: {flop.group(1)} has no CLK connection")
with open(target, "w") as out:
    out.write(text[:flop.start(2)] + connections + text[flop.end(2):])
print(f"cut_scan_clock: {flop.group(1)} has no clock")
