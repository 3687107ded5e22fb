#!/usr/bin/env python3
"""Pin tables of the block: every signal pin's direction, layer, rectangle, edge and order along that
edge, read from a DEF's PINS section or a LEF macro, and compared against a committed table."""

import argparse
import re
import sys
from decimal import Decimal

COLUMNS = ("kind", "name", "direction", "layer", "x1_um", "y1_um", "x2_um", "y2_um", "edge", "order")
EDGES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")

# Coordinates are held as whole steps of 0.1 nm, fine enough for any DEF unit or LEF grid here
STEP = Decimal("0.0001")


class TableError(Exception):
    pass


def steps(value):
    return int((Decimal(value) / STEP).to_integral_value())


def microns(value):
    text = "%.4f" % (value * STEP)
    return text[:-1] if text.endswith("0") else text


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.shapes = []
        self.edge = None
        self.order = None

    def centre(self):
        x1 = min(shape[1] for shape in self.shapes)
        y1 = min(shape[2] for shape in self.shapes)
        x2 = max(shape[3] for shape in self.shapes)
        y2 = max(shape[4] for shape in self.shapes)
        return (x1 + x2) / 2, (y1 + y2) / 2


class Table:
    def __init__(self, name, width, height, source):
        self.name = name
        self.width = width
        self.height = height
        self.source = source
        self.pins = {}

    def add_shape(self, pin, layer, x1, y1, x2, y2):
        pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def place(self):
        """Edge of each pin from the outline, and its order along that edge: south to north on the
        west and east edges, west to east on the north and south edges."""
        by_edge = {}
        for pin in self.pins.values():
            if not pin.shapes:
                raise TableError("%s: pin %s has no shape" % (self.source, pin.name))
            edges = set()
            for layer, x1, y1, x2, y2 in pin.shapes:
                if x1 <= 0:
                    edges.add("west")
                if x2 >= self.width:
                    edges.add("east")
                if y2 >= self.height:
                    edges.add("north")
                if y1 <= 0:
                    edges.add("south")
            if len(edges) != 1:
                raise TableError("%s: pin %s touches %s of the outline" % (
                    self.source, pin.name, " and ".join(sorted(edges)) or "no edge"))
            pin.edge = edges.pop()
            by_edge.setdefault(pin.edge, []).append(pin)
        for edge, pins in by_edge.items():
            along = 1 if edge in ("west", "east") else 0
            pins.sort(key=lambda pin: (pin.centre()[along], pin.shapes[0][0], pin.name))
            for index, pin in enumerate(pins, 1):
                pin.order = index

    def rows(self):
        yield ("outline", self.name, "-", "-", microns(0), microns(0), microns(self.width), microns(self.height), "-", "-")
        for edge in EDGES:
            for pin in sorted((pin for pin in self.pins.values() if pin.edge == edge), key=lambda pin: pin.order):
                for layer, x1, y1, x2, y2 in sorted(pin.shapes):
                    yield ("pin", pin.name, pin.direction, layer, microns(x1), microns(y1), microns(x2),
                           microns(y2), pin.edge, str(pin.order))

    def edge_counts(self):
        counts = {}
        for pin in self.pins.values():
            counts[pin.edge] = counts.get(pin.edge, 0) + 1
        return counts


def def_statements(text, section):
    start = re.search(r"^\s*%s\s+\d+\s*;" % section, text, re.M)
    end = re.search(r"^\s*END\s+%s\b" % section, text, re.M)
    if start is None or end is None or end.start() < start.end():
        raise TableError("no %s section" % section)
    for statement in text[start.end():end.start()].split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if units is None or design is None or die is None:
        raise TableError("%s has no UNITS, DESIGN or rectangular DIEAREA line" % path)
    dbu = Decimal(units.group(1))

    def to_steps(value):
        return steps(Decimal(value) / dbu)

    die_x1, die_y1, die_x2, die_y2 = (to_steps(value) for value in die.groups())
    table = Table(design.group(1), die_x2 - die_x1, die_y2 - die_y1, path)
    try:
        statements = list(def_statements(text, "PINS"))
    except TableError as error:
        raise TableError("%s: %s" % (path, error))
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise TableError("%s: unreadable pin statement %r" % (path, " ".join(words[:8])))
        name = words[1].replace("\\", "")
        fields = {}
        shapes = []
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise TableError("%s: pin %s: unexpected %r" % (path, name, word))
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                fields[key] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                if pending:
                    raise TableError("%s: pin %s: shapes without a placement" % (path, name))
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners = words[index:index + 8]
                if len(corners) != 8 or corners[0::4] != ["(", "("] or corners[3::4] != [")", ")"]:
                    raise TableError("%s: pin %s: unreadable LAYER shape" % (path, name))
                pending.append((layer, [int(value) for value in corners[1:3] + corners[5:7]]))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise TableError("%s: pin %s: unreadable placement" % (path, name))
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orient != "N":
                    raise TableError("%s: pin %s is placed in orientation %s, which this reader does not turn"
                                     % (path, name, orient))
                for layer, (x1, y1, x2, y2) in pending:
                    shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
                pending = []
                index += 7
            else:
                raise TableError("%s: pin %s: field + %s is not read" % (path, name, key))
        if pending:
            raise TableError("%s: pin %s has shapes but no placement" % (path, name))
        if fields.get("USE") in SUPPLY_USES:
            continue
        pin = Pin(name, fields.get("DIRECTION", "-").lower())
        for layer, x1, y1, x2, y2 in shapes:
            table.add_shape(pin, layer, steps(Decimal(x1) / dbu) - die_x1, steps(Decimal(y1) / dbu) - die_y1,
                            steps(Decimal(x2) / dbu) - die_x1, steps(Decimal(y2) / dbu) - die_y1)
        table.pins[name] = pin
    table.place()
    return table


def read_lef(path, macro=None):
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    table = None
    pin = None
    in_port = False
    layer = None
    depth = []
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        head = words[0]
        if head == "MACRO" and not depth:
            if macro is None or words[1] == macro:
                table = Table(words[1], None, None, path)
                depth.append(("MACRO", words[1]))
            else:
                depth.append(("OTHER", words[1]))
            continue
        if not depth or depth[0][0] != "MACRO":
            if depth and head == "END" and len(words) > 1 and words[1] == depth[0][1]:
                depth.pop()
            continue
        if head == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise TableError("%s:%d: unreadable SIZE" % (path, number))
            table.width, table.height = steps(words[1]), steps(words[3])
        elif head == "ORIGIN":
            if steps(words[1]) != 0 or steps(words[2]) != 0:
                raise TableError("%s:%d: an ORIGIN other than 0 0 is not read" % (path, number))
        elif head == "PIN":
            pin = Pin(words[1].replace("\\", ""), "-")
            depth.append(("PIN", words[1]))
        elif head == "OBS":
            depth.append(("OBS", ""))
        elif head == "PORT" and pin is not None:
            in_port = True
            layer = None
        elif head == "DIRECTION" and pin is not None and not in_port:
            pin.direction = words[1].lower()
        elif head == "USE" and pin is not None and not in_port:
            pin.use = words[1]
        elif head == "LAYER" and in_port:
            layer = words[1]
        elif head == "RECT" and in_port:
            values = [word for word in words[1:] if word not in ("MASK",)]
            if layer is None or len(values) != 4:
                raise TableError("%s:%d: unreadable RECT in pin %s" % (path, number, pin.name))
            table.add_shape(pin, layer, *(steps(value) for value in values))
        elif head in ("POLYGON", "VIA") and in_port:
            raise TableError("%s:%d: %s in pin %s is not read" % (path, number, head, pin.name))
        elif head == "END":
            if in_port and len(words) == 1:
                in_port = False
            elif depth[-1][0] == "PIN" and len(words) > 1 and words[1] == depth[-1][1]:
                if getattr(pin, "use", "SIGNAL") not in SUPPLY_USES:
                    table.pins[pin.name] = pin
                pin = None
                depth.pop()
            elif depth[-1][0] == "OBS" and len(words) == 1:
                depth.pop()
            elif depth[-1][0] == "MACRO" and len(words) > 1 and words[1] == depth[-1][1]:
                depth.pop()
                break
    if table is None:
        raise TableError("%s has no MACRO%s" % (path, " " + macro if macro else ""))
    if table.width is None:
        raise TableError("%s: MACRO %s has no SIZE" % (path, table.name))
    table.place()
    return table


def read_table(path):
    """A committed table, as written by this script."""
    table = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if tuple(fields) == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                raise TableError("%s:%d: %d fields, not %d" % (path, number, len(fields), len(COLUMNS)))
            kind, name, direction, layer, x1, y1, x2, y2, edge, order = fields
            if kind == "outline":
                table = Table(name, steps(x2), steps(y2), path)
            elif kind == "pin" and table is not None:
                pin = table.pins.setdefault(name, Pin(name, direction))
                pin.edge, pin.order = edge, int(order)
                table.add_shape(pin, layer, steps(x1), steps(y1), steps(x2), steps(y2))
            else:
                raise TableError("%s:%d: unreadable row" % (path, number))
    if table is None:
        raise TableError("%s has no outline row" % path)
    return table


def read_any(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".lef"):
        return read_lef(path)
    return read_table(path)


def first_difference(reference, candidate):
    """The first way in which the candidate differs from the reference, or None."""
    if (reference.width, reference.height) != (candidate.width, candidate.height):
        return "outline %s x %s um, %s x %s um in the reference" % (
            microns(candidate.width), microns(candidate.height), microns(reference.width), microns(reference.height))
    missing = sorted(set(reference.pins) - set(candidate.pins))
    if missing:
        return "pin %s is missing (%d of the reference's pins)" % (missing[0], len(missing))
    extra = sorted(set(candidate.pins) - set(reference.pins))
    if extra:
        return "pin %s is not in the reference (%d extra pins)" % (extra[0], len(extra))
    for edge in EDGES:
        wanted = sorted((pin for pin in reference.pins.values() if pin.edge == edge), key=lambda pin: pin.order)
        found = sorted((pin for pin in candidate.pins.values() if pin.edge == edge), key=lambda pin: pin.order)
        for position, (want, have) in enumerate(zip(wanted, found), 1):
            if want.name != have.name:
                return "%s edge, place %d: %s, where the reference has %s" % (edge, position, have.name, want.name)
        if len(wanted) != len(found):
            return "%s edge holds %d pins, the reference %d" % (edge, len(found), len(wanted))
    for edge in EDGES:
        for want in sorted((pin for pin in reference.pins.values() if pin.edge == edge), key=lambda pin: pin.order):
            have = candidate.pins[want.name]
            if have.direction != want.direction:
                return "pin %s is %s, %s in the reference" % (want.name, have.direction, want.direction)
            shapes, wanted_shapes = sorted(have.shapes), sorted(want.shapes)
            for shape, wanted_shape in zip(shapes, wanted_shapes):
                if shape != wanted_shape:
                    return "pin %s: %s %s, where the reference has %s %s" % (
                        want.name, shape[0], " ".join(microns(value) for value in shape[1:]), wanted_shape[0],
                        " ".join(microns(value) for value in wanted_shape[1:]))
            if len(shapes) != len(wanted_shapes):
                return "pin %s has %d shapes, %d in the reference" % (want.name, len(shapes), len(wanted_shapes))
    return None


def write_table(table, path, notes):
    with open(path, "w") as out:
        out.write("# Generated by scripts/pin_table.py; do not edit.\n")
        for note in notes:
            out.write("# %s\n" % note)
        out.write("\t".join(COLUMNS) + "\n")
        for row in table.rows():
            out.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="a DEF, a LEF, or a table written by this script")
    parser.add_argument("--out", help="write the source's table here")
    parser.add_argument("--note", action="append", default=[], help="a line for the table's header")
    parser.add_argument("--compare", metavar="REFERENCE", help="compare the source with this table")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.compare:
        parser.error("give --out, --compare or both")
    try:
        table = read_any(arguments.source)
        counts = table.edge_counts()
        summary = ", ".join("%d %s" % (counts.get(edge, 0), edge) for edge in EDGES)
        if arguments.out:
            write_table(table, arguments.out, arguments.note)
            print("pin_table: %s: %d pins (%s) written to %s" % (arguments.source, len(table.pins), summary,
                                                                 arguments.out))
        if arguments.compare:
            reference = read_table(arguments.compare)
            difference = first_difference(reference, table)
            if difference:
                print("pin_table: FAIL %s against %s: %s" % (arguments.source, arguments.compare, difference))
                sys.exit(1)
            print("pin_table: PASS %s: outline %s x %s um and %d pins (%s) with their directions, layers, shapes"
                  " and order along each edge as in %s" % (arguments.source, microns(table.width),
                                                            microns(table.height), len(table.pins), summary,
                                                            arguments.compare))
    except (TableError, OSError, ValueError, IndexError) as error:
        print("pin_table: FAIL %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
