#!/usr/bin/env python3
"""Writes a copy of the reset synchronizer whose logic copy is the port copy, so that it falls with the pin."""

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
select = "    .B1 (aligned),\n"
if text.count(select) != 1:
    sys.exit(f"async_logic_reset: the logic copy's select input is not found once in {source}")
with open(target, "w") as out:
    out.write(text.replace(select, "    .B1 (stage2),\n"))
print(f"async_logic_reset: {target} takes the logic copy from the asynchronous second stage")
