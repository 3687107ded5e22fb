#!/usr/bin/env python3
"""Writes a copy of the configuration RTL whose STATUS[6] register has lost its reset."""

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
reset_lines = ("    if (!cfg_reset_n) begin\n      reserve_refused_seen <= 1'b0;\n"
               "    end else if (write_execute && reserve_refused) begin\n")
if text.count(reset_lines) != 1:
    sys.exit(f"drop_status6_reset: the reset of reserve_refused_seen is not found once in {source}")
with open(target, "w") as out:
    out.write(text.replace(reset_lines, "    if (write_execute && reserve_refused) begin\n"))
print(f"drop_status6_reset: {target} has STATUS[6] without reset")
