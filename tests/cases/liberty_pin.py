"""Finding a pin's group and its timing groups in a Liberty view, for the bad-view generators."""

import re
import sys

TIMING = re.compile(r"\n\s*timing\(\)\s*\{")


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


def read_pin(source, name, tool):
    """The model's text and the start and end of pin NAME's group; stops when there is none."""
    with open(source) as model:
        text = model.read()
    pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(name), text)
    if pin is None:
        sys.exit("%s: no pin %s in %s" % (tool, name, source))
    return text, pin.start(), group_end(text, pin.start())
