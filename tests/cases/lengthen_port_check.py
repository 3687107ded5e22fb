#!/usr/bin/env python3
"""Copies a Liberty view of the block with one pin's checks of one kind made longer by a few ps."""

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


def lengthen(values, extra):
    numbers = [float(value) + extra for value in values.split(",")]
    return ",".join("%g" % value for value in numbers)


source, target, name, kind, extra = sys.argv[1:6]
with open(source) as model:
    text = model.read()
pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(name), text)
if pin is None:
    sys.exit("lengthen_port_check: no pin %s in %s" % (name, source))
end = group_end(text, pin.start())
body = text[pin.start():end]
changed = 0
position = 0
while True:
    timing = re.compile(r"\n\s*timing\(\)\s*\{").search(body, position)
    if timing is None:
        break
    close = group_end(body, timing.start())
    group = body[timing.start():close]
    if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(kind), group):
        group = re.sub(r'"([-0-9.,e ]+)"', lambda row: '"%s"' % lengthen(row.group(1), float(extra)), group)
        body = body[:timing.start()] + group + body[close:]
        changed += 1
    position = timing.start() + len(group)
if changed == 0:
    sys.exit("lengthen_port_check: %s has no %s check in %s" % (name, kind, source))
with open(target, "w") as model:
    model.write(text[:pin.start()] + body + text[end:])
print("lengthen_port_check: %d %s checks of %s made %s ps longer" % (changed, kind, name, extra))
