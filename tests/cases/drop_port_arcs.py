#!/usr/bin/env python3
"""Copies a Liberty view of the block without any timing of one pin."""

import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced group")


source, target, name = sys.argv[1:4]
with open(source) as model:
    text = model.read()
pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(name), text)
if pin is None:
    sys.exit("drop_port_arcs: no pin %s in %s" % (name, source))
end = group_end(text, pin.start())
body = text[pin.start():end]
removed = 0
while True:
    timing = re.search(r"\n\s*timing\(\)\s*\{", body)
    if timing is None:
        break
    body = body[:timing.start()] + body[group_end(body, timing.start()):]
    removed += 1
if removed == 0:
    sys.exit("drop_port_arcs: %s has no arc in %s" % (name, source))
with open(target, "w") as model:
    model.write(text[:pin.start()] + body + text[end:])
print("drop_port_arcs: %d arcs of %s removed" % (removed, name))
