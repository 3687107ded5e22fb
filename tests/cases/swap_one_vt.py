#!/usr/bin/env python3
"""Writes a copy of a DEF with its first hold buffer swapped to its twin in another Vt library."""

import re
import sys

source, target, lef = sys.argv[1], sys.argv[2], sys.argv[3]
twins = {re.sub(r"_ASAP7_75t_\w+$", "", name): name
         for name in re.findall(r"^MACRO\s+(\S+)", open(lef).read(), re.M)}
swapped = None
in_components = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and swapped is None:
            match = re.match(r"(\s*-\s+hold\d+\s+)(\w+)_ASAP7_75t_(R|L|SL)\b", line)
            if match and match.group(2) in twins:
                swapped = twins[match.group(2)]
                line = match.group(1) + swapped + line[match.end():]
        out.write(line)
if swapped is None:
    sys.exit(f"swap_one_vt: no hold buffer with a twin in {lef} in {source}")
print(f"swap_one_vt: one hold buffer now {swapped}")
