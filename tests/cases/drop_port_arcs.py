#!/usr/bin/env python3
"""Copies a Liberty view of the block without any timing of one pin."""

import sys

from liberty_pin import TIMING, group_end, read_pin

source, target, name = sys.argv[1:4]
text, start, end = read_pin(source, name, "drop_port_arcs")
body = text[start:end]
removed = 0
while True:
    timing = TIMING.search(body)
    if timing is None:
        break
    body = body[:timing.start()] + body[group_end(body, timing.start()):]
    removed += 1
if removed == 0:
    sys.exit("drop_port_arcs: %s has no arc in %s" % (name, source))
with open(target, "w") as model:
    model.write(text[:start] + body + text[end:])
print("drop_port_arcs: %d arcs of %s removed" % (removed, name))
