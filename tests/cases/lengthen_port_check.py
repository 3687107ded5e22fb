#!/usr/bin/env python3
"""Copies a Liberty view of the block with one pin's checks of one kind made longer by a few ps."""

import re
import sys

from liberty_pin import TIMING, group_end, read_pin


def lengthen(values, extra):
    numbers = [float(value) + extra for value in values.split(",")]
    return ",".join("%g" % value for value in numbers)


source, target, name, kind, extra = sys.argv[1:6]
text, start, end = read_pin(source, name, "lengthen_port_check")
body = text[start:end]
changed = 0
position = 0
while True:
    timing = TIMING.search(body, position)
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
    model.write(text[:start] + body + text[end:])
print("lengthen_port_check: %d %s checks of %s made %s ps longer" % (changed, kind, name, extra))
