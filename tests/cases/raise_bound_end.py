#!/usr/bin/env python3
"""Copies a views session's measurements with the setup slack of one end of a bounded port made
larger, as if the session had timed that path faster than sign-off did.

Usage: raise_bound_end.py SOURCE TARGET PORT END PS
"""

import sys

source, target, port, end, amount = sys.argv[1:6]
raised = 0
with open(source) as measured, open(target, "w") as out:
    for line in measured:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "bound_end" and fields[1] == port and fields[3] == end:
            fields[4] = "%.6f" % (float(fields[4]) + float(amount))
            raised += 1
        out.write("\t".join(fields) + "\n")
if raised != 1:
    sys.exit("raise_bound_end: %d bound ends of %s at %s in %s" % (raised, port, end, source))
print("raise_bound_end: %s at %s %s ps more slack" % (port, end, amount))
