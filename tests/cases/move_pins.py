#!/usr/bin/env python3
"""Copies a LEF or DEF of the block with two pins' places swapped, or with one pin moved by one
track of its layer along its edge, or by a share of one.

Usage: move_pins.py SOURCE TARGET swap PIN PIN
       move_pins.py SOURCE TARGET shift PIN TECH_LEF [SHARE]
"""

import re
import sys
from decimal import Decimal


def pin_geometry(text, name, is_def):
    """The span of the pin's text that holds its shapes and placement."""
    if is_def:
        pin = re.search(r"\n\s*- %s \+ NET .*?;" % re.escape(name), text, re.S)
        if pin is None:
            sys.exit("move_pins: no pin %s" % name)
        start = pin.group(0).find("+ PORT")
        if start < 0:
            start = pin.group(0).find("+ LAYER")
        return pin.start() + start, pin.end() - 1
    pin = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(name), re.escape(name)), text, re.S)
    if pin is None:
        sys.exit("move_pins: no pin %s" % name)
    start = pin.group(0).find("PORT")
    end = pin.group(0).rfind("\n  END ")
    return pin.start() + start, pin.start() + end


def track(tech_lef, layer):
    """Pitch of a layer, and whether it runs horizontally."""
    with open(tech_lef) as handle:
        text = handle.read()
    found = re.search(r"\nLAYER %s\n(.*?)\nEND %s" % (layer, layer), text, re.S)
    pitch = re.search(r"\bPITCH\s+([\d.]+)", found.group(1)) if found else None
    direction = re.search(r"\bDIRECTION\s+(\w+)", found.group(1)) if found else None
    if pitch is None or direction is None:
        sys.exit("move_pins: no pitch or direction of %s in %s" % (layer, tech_lef))
    return Decimal(pitch.group(1)), direction.group(1) == "HORIZONTAL"


def shifted(text, geometry, is_def, tech_lef, share):
    """The pin moved by a share of a track: along y on a horizontal layer, along x on a vertical one."""
    layer = re.search(r"LAYER (\S+)", geometry).group(1)
    pitch, horizontal = track(tech_lef, layer)
    pitch *= share
    if is_def:
        # The shapes are relative to the placement point, which alone moves.
        units = int(pitch * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)))

        def move(point):
            x, y = int(point.group(2)), int(point.group(3))
            x, y = (x, y + units) if horizontal else (x + units, y)
            return "%s( %d %d )" % (point.group(1), x, y)

        return re.sub(r"((?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", move, geometry), layer, pitch

    def move_rect(rect):
        x1, y1, x2, y2 = (Decimal(value) for value in rect.groups())
        if horizontal:
            y1, y2 = y1 + pitch, y2 + pitch
        else:
            x1, x2 = x1 + pitch, x2 + pitch
        return "RECT %s %s %s %s ;" % (x1, y1, x2, y2)

    number = r"\s+(-?[\d.]+)"
    return re.sub(r"RECT%s%s%s%s\s*;" % (number, number, number, number), move_rect, geometry), layer, pitch


source, target, action = sys.argv[1:4]
is_def = source.endswith(".def")
with open(source) as handle:
    text = handle.read()
original = text
if action == "swap":
    first, second = sys.argv[4:6]
    spans = sorted([pin_geometry(text, first, is_def), pin_geometry(text, second, is_def)])
    (start_a, end_a), (start_b, end_b) = spans
    text = text[:start_a] + text[start_b:end_b] + text[end_a:start_b] + text[start_a:end_a] + text[end_b:]
    message = "%s and %s swapped" % (first, second)
elif action == "shift":
    name, tech_lef = sys.argv[4:6]
    share = Decimal(sys.argv[6]) if len(sys.argv) > 6 else Decimal(1)
    start, end = pin_geometry(text, name, is_def)
    geometry, layer, pitch = shifted(text, text[start:end], is_def, tech_lef, share)
    text = text[:start] + geometry + text[end:]
    message = "%s moved by %s of a %s track (%s um)" % (name, share, layer, pitch)
else:
    sys.exit("move_pins: the action is swap or shift")
if text == original:
    sys.exit("move_pins: %s leaves %s unchanged" % (action, source))
with open(target, "w") as handle:
    handle.write(text)
print("move_pins: %s in %s" % (message, target))
