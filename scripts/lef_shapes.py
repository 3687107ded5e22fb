#!/usr/bin/env python3
"""Supply pins and obstructions of the block's LEF, or of the die's settings, written as a table, and
a LEF compared against such a table."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import SUPPLY_USES, microns, steps  # noqa: E402

COLUMNS = ("kind", "name", "direction", "use", "layer", "x1_um", "y1_um", "x2_um", "y2_um")


class ShapeError(Exception):
    pass


def box(values):
    x1, y1, x2, y2 = values
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def shape_text(shape):
    return "%s %s" % (shape[0], " ".join(microns(value) for value in shape[1:]))


class Abstract:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.size = None
        self.supplies = {}
        self.obstructions = set()
        self.rails = set()


def read_lef(path, macro=None):
    """The macro's size, supply pins with their direction, use and shapes, and its obstructions."""
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    abstract = None
    block = None
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        head = words[0]
        where = "%s:%d" % (path, number)
        if abstract is None:
            if head == "MACRO" and (macro is None or words[1] == macro):
                abstract = Abstract(words[1], path)
                block = "macro"
            continue
        if block == "macro":
            if head == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ShapeError("%s: unreadable SIZE" % where)
                abstract.size = (steps(words[1]), steps(words[3]))
            elif head == "ORIGIN" and (steps(words[1]), steps(words[2])) != (0, 0):
                raise ShapeError("%s: an ORIGIN other than 0 0 is not read" % where)
            elif head == "PIN":
                pin = {"name": words[1], "direction": "-", "use": "SIGNAL", "shapes": set()}
                block = "pin"
            elif head == "OBS":
                block = "obs"
                layer = None
            elif head == "END" and len(words) > 1 and words[1] == abstract.name:
                break
        elif block == "pin":
            if head == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif head == "USE":
                pin["use"] = words[1]
            elif head == "PORT":
                block = "port"
                layer = None
            elif head == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] in SUPPLY_USES:
                    if pin["name"] in abstract.supplies:
                        raise ShapeError("%s: supply pin %s is given twice" % (where, pin["name"]))
                    abstract.supplies[pin["name"]] = pin
                pin = None
                block = "macro"
            else:
                raise ShapeError("%s: %s in PIN %s is not read" % (where, head, pin["name"]))
        elif block in ("port", "obs"):
            if head == "END" and len(words) == 1:
                block = "pin" if block == "port" else "macro"
            elif head == "LAYER":
                if len(words) != 2:
                    raise ShapeError("%s: a LAYER with %s is not read" % (where, " ".join(words[2:])))
                layer = words[1]
            elif head == "RECT":
                values = words[1:]
                if len(values) != 4 or layer is None:
                    raise ShapeError("%s: unreadable RECT" % where)
                shape = (layer,) + box([steps(value) for value in values])
                if block == "obs":
                    abstract.obstructions.add(shape)
                elif pin["use"] in SUPPLY_USES:
                    pin["shapes"].add(shape)
            else:
                raise ShapeError("%s: %s in a %s is not read" % (where, head, "PORT" if block == "port" else "OBS"))
    if abstract is None:
        raise ShapeError("%s has no MACRO%s" % (path, " " + macro if macro else ""))
    if abstract.size is None:
        raise ShapeError("%s: MACRO %s has no SIZE" % (path, abstract.name))
    if not abstract.supplies:
        raise ShapeError("%s: MACRO %s has no supply pin" % (path, abstract.name))
    return abstract


class Reference:
    """A table: the outline, the core, the router's layers, the supply pins and the obstructions that
    a later LEF must give exactly, and the rails of which it may give pieces."""

    def __init__(self, source):
        self.source = source
        self.name = None
        self.size = None
        self.core = None
        self.routed = []
        self.supplies = {}
        self.obstructions = set()
        self.rails = []

    def is_rail_piece(self, shape):
        """A shape that lies on one of the rails along the core's row edges. Where macros stand on
        the core's edge, the rows and their rails stop, so such a rail comes in pieces."""
        layer, x1, y1, x2, y2 = shape
        return any(layer == rail[0] and x1 >= rail[1] and y1 >= rail[2] and x2 <= rail[3] and y2 <= rail[4]
                   for rail in self.rails)

    def is_router_wire(self, shape):
        """A shape of the router's wires between the core and the die edge: on a routing layer and
        not inside the core, which the blanket obstructions cover."""
        layer, x1, y1, x2, y2 = shape
        core_x1, core_y1, core_x2, core_y2 = self.core
        inside = x1 >= core_x1 and y1 >= core_y1 and x2 <= core_x2 and y2 <= core_y2
        return layer in self.routed and not inside


def read_table(path):
    reference = Reference(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if tuple(fields) == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                raise ShapeError("%s:%d: %d fields, not %d" % (path, number, len(fields), len(COLUMNS)))
            kind, name, direction, use, layer = fields[:5]
            corners = tuple(steps(value) for value in fields[5:]) if kind != "routed" else None
            if kind == "outline":
                reference.name, reference.size = name, corners[2:]
            elif kind == "core":
                reference.core = corners
            elif kind == "routed":
                reference.routed.append(layer)
            elif kind == "supply":
                pin = reference.supplies.setdefault(name, {"name": name, "direction": direction, "use": use,
                                                           "shapes": set()})
                pin["shapes"].add((layer,) + corners)
            elif kind == "obstruction":
                reference.obstructions.add((layer,) + corners)
            elif kind == "rail":
                reference.rails.append((layer,) + corners)
            else:
                raise ShapeError("%s:%d: unreadable row" % (path, number))
    for part, value in (("outline", reference.size), ("core", reference.core), ("routed", reference.routed),
                        ("supply", reference.supplies), ("obstruction", reference.obstructions)):
        if not value:
            raise ShapeError("%s has no %s row" % (path, part))
    return reference


# Settings that the table is drawn from, as the flow reads them for the die that FLOW_DIE names
SETTINGS_SCRIPT = """source {settings}
puts [list top $design_top]
puts [concat die $floorplan(die)]
puts [concat core $floorplan(core)]
puts [list route_layers $route_layers]
puts [list signal_layers $signal_layers]
puts [concat supply_layers $supply_pin_layers]
puts [list rail_width $pdn(rail_width)]
puts [list tech_lef $tech_lef]
foreach layer $supply_pin_layers {{
  set level [string tolower $layer]
  puts [list strap $layer $pdn(${{level}}_width) $pdn(${{level}}_spacing) $pdn(${{level}}_pitch) $pdn(${{level}}_offset)]
}}
"""


def layer_range(text):
    found = re.match(r"M(\d+)-M(\d+)$", text)
    if found is None:
        raise ShapeError("layer range %r is not Mn-Mm" % text)
    return ["M%d" % level for level in range(int(found.group(1)), int(found.group(2)) + 1)]


def read_settings(path):
    """The die's outline, core, layers and supply straps, from the flow's settings."""
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if "FLOW_DIE" not in environment:
        raise ShapeError("FLOW_DIE is not set, so the settings name no die")
    result = subprocess.run(["tclsh"], input=SETTINGS_SCRIPT.format(settings=os.path.abspath(path)),
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise ShapeError("%s can't be read: %s" % (path, result.stderr.strip()))
    settings = {"straps": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "strap":
            settings["straps"][words[1]] = tuple(steps(value) for value in words[2:])
        elif words[0] in ("die", "core"):
            settings[words[0]] = [steps(value) for value in words[1:]]
        elif words[0] == "supply_layers":
            settings[words[0]] = words[1:]
        else:
            settings[words[0]] = words[1]
    for key in ("top", "die", "core", "route_layers", "signal_layers", "supply_layers", "rail_width", "tech_lef"):
        if key not in settings:
            raise ShapeError("%s gives no %s" % (path, key))
    if len(settings["die"]) != 2 or len(settings["core"]) != 4:
        raise ShapeError("%s gives no floorplan(die) of two or floorplan(core) of four figures" % path)
    settings["core"] = box(settings["core"])
    settings["routed"] = layer_range(settings["route_layers"])
    return settings


def layer_directions(tech_lef, layers):
    with open(tech_lef) as handle:
        text = handle.read()
    directions = {}
    for layer in layers:
        found = re.search(r"^LAYER %s\n(.*?)^END %s" % (layer, layer), text, re.M | re.S)
        direction = re.search(r"\bDIRECTION\s+(\w+)", found.group(1)) if found else None
        if direction is None:
            raise ShapeError("%s gives no direction of %s" % (tech_lef, layer))
        directions[layer] = direction.group(1)
    return directions


def expected_abstract(settings):
    """The abstract that the settings give: the outline, the supply straps on the pin layers, the
    obstructions of every signal layer over the core, and the M1 rails along the core's row edges,
    which stand out of it by half their width.

    The grid generator centres the first strap of each pair, ground, at the offset from the core's
    lower edge, and the power strap its width and spacing further on. Pairs repeat at the pitch as
    long as the strap stays inside the core. A strap spans the core along its length and, across
    the rows, reaches the outer edges of the rails on the core's two row edges.
    """
    abstract = Abstract(settings["top"], "the settings")
    abstract.size = tuple(settings["die"])
    x1, y1, x2, y2 = settings["core"]
    half_rail = steps(settings["rail_width"]) // 2
    directions = layer_directions(settings["tech_lef"], settings["supply_layers"])
    for name, use in (("VSS", "GROUND"), ("VDD", "POWER")):
        abstract.supplies[name] = {"name": name, "direction": "inout", "use": use, "shapes": set()}
    for layer in settings["supply_layers"]:
        if layer not in settings["straps"]:
            raise ShapeError("the settings give no strap of %s" % layer)
        width, spacing, pitch, offset = settings["straps"][layer]
        horizontal = directions[layer] == "HORIZONTAL"
        low, high = (y1, y2) if horizontal else (x1, x2)
        for index, name in enumerate(("VSS", "VDD")):
            centre = low + offset + index * (width + spacing)
            while centre + width // 2 <= high:
                if horizontal:
                    shape = (layer, x1, centre - width // 2, x2, centre + width // 2)
                else:
                    shape = (layer, centre - width // 2, y1 - half_rail, centre + width // 2, y2 + half_rail)
                abstract.supplies[name]["shapes"].add(shape)
                abstract.obstructions.add(shape)
                centre += pitch
    for layer in layer_range(settings["signal_layers"]):
        abstract.obstructions.add((layer, x1, y1, x2, y2))
    for edge in (y1, y2):
        abstract.rails.add(("M1", x1, edge - half_rail, x2, edge + half_rail))
    return abstract


def router_wire_counts(reference, shapes):
    counts = {}
    for shape in shapes:
        if reference.is_router_wire(shape):
            counts[shape[0]] = counts.get(shape[0], 0) + 1
    return ", ".join("%s %d" % (layer, counts.get(layer, 0)) for layer in reference.routed)


def write_table(abstract, core, routed, path, notes):
    reference = Reference(path)
    reference.core, reference.routed = core, routed
    kept = sorted(shape for shape in abstract.obstructions if not reference.is_router_wire(shape))
    with open(path, "w") as out:
        out.write("# Generated by scripts/lef_shapes.py; do not edit.\n")
        for note in notes:
            out.write("# %s\n" % note)
        if abstract.source != "the settings":
            out.write("# Not in the table: the router's wires between the core and the die edge (%s).\n"
                      % router_wire_counts(reference, abstract.obstructions))
        out.write("\t".join(COLUMNS) + "\n")
        out.write("\t".join(("outline", abstract.name, "-", "-", "-", "0", "0", microns(abstract.size[0]),
                             microns(abstract.size[1]))) + "\n")
        out.write("\t".join(("core", "-", "-", "-", "-") + tuple(microns(value) for value in core)) + "\n")
        for layer in routed:
            out.write("\t".join(("routed", "-", "-", "-", layer, "-", "-", "-", "-")) + "\n")
        for name in sorted(abstract.supplies):
            pin = abstract.supplies[name]
            for shape in sorted(pin["shapes"]):
                out.write("\t".join(("supply", name, pin["direction"], pin["use"], shape[0]) +
                                    tuple(microns(value) for value in shape[1:])) + "\n")
        for shape in sorted(abstract.rails):
            out.write("\t".join(("rail", "-", "-", "-", shape[0]) +
                                tuple(microns(value) for value in shape[1:])) + "\n")
        for shape in kept:
            out.write("\t".join(("obstruction", "-", "-", "-", shape[0]) +
                                tuple(microns(value) for value in shape[1:])) + "\n")
    return len(kept)


def first_difference(reference, abstract):
    """The first way in which the LEF differs from the reference, or None."""
    if abstract.name != reference.name:
        return "macro %s, %s in the reference" % (abstract.name, reference.name)
    if abstract.size != reference.size:
        return "outline %s x %s um, %s x %s um in the reference" % (
            microns(abstract.size[0]), microns(abstract.size[1]), microns(reference.size[0]),
            microns(reference.size[1]))
    for name in sorted(set(reference.supplies) | set(abstract.supplies)):
        if name not in abstract.supplies:
            return "supply pin %s is missing" % name
        if name not in reference.supplies:
            return "supply pin %s is not in the reference" % name
        want, have = reference.supplies[name], abstract.supplies[name]
        for field in ("direction", "use"):
            if have[field] != want[field]:
                return "supply pin %s has %s %s, %s in the reference" % (name, field, have[field], want[field])
        extra = sorted(have["shapes"] - want["shapes"])
        if extra:
            return "supply pin %s: %s is not in the reference (%d shapes differ)" % (
                name, shape_text(extra[0]), len(extra))
        missing = sorted(want["shapes"] - have["shapes"])
        if missing:
            return "supply pin %s: the reference's %s is missing (%d shapes differ)" % (
                name, shape_text(missing[0]), len(missing))
    outside = sorted(shape for shape in abstract.obstructions if reference.is_router_wire(shape) and (
        shape[1] < 0 or shape[2] < 0 or shape[3] > abstract.size[0] or shape[4] > abstract.size[1]))
    if outside:
        return "obstruction %s lies outside the outline" % shape_text(outside[0])
    exact = set(shape for shape in abstract.obstructions
                if not reference.is_router_wire(shape) and not reference.is_rail_piece(shape))
    extra = sorted(exact - reference.obstructions)
    if extra:
        return "obstruction %s is not in the reference (%d shapes differ)" % (shape_text(extra[0]), len(extra))
    missing = sorted(reference.obstructions - exact)
    if missing:
        return "the reference's obstruction %s is missing (%d shapes differ)" % (shape_text(missing[0]), len(missing))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="?", help="the block's LEF; without it, --out writes the table that the"
                        " settings give")
    parser.add_argument("--out", help="write the LEF's table here")
    parser.add_argument("--settings", help="flow settings of the die that FLOW_DIE names, with --out")
    parser.add_argument("--note", action="append", default=[], help="a line for the table's header")
    parser.add_argument("--compare", metavar="REFERENCE", help="compare the LEF with this table")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.compare:
        parser.error("give --out, --compare or both")
    if arguments.out and not arguments.settings:
        parser.error("--out needs --settings")
    if arguments.lef is None and arguments.compare:
        parser.error("--compare needs a LEF")
    try:
        if arguments.out:
            settings = read_settings(arguments.settings)
            abstract = read_lef(arguments.lef) if arguments.lef else expected_abstract(settings)
            kept = write_table(abstract, settings["core"], settings["routed"], arguments.out, arguments.note)
            print("lef_shapes: %s: %d supply shapes and %d obstructions written to %s" % (
                arguments.lef or "the settings of die %s" % os.environ["FLOW_DIE"],
                sum(len(pin["shapes"]) for pin in abstract.supplies.values()), kept, arguments.out))
        if arguments.compare:
            abstract = read_lef(arguments.lef)
            reference = read_table(arguments.compare)
            difference = first_difference(reference, abstract)
            if difference:
                print("lef_shapes: FAIL %s against %s: %s" % (arguments.lef, arguments.compare, difference))
                sys.exit(1)
            supplies = "; ".join("%s %s, %d shapes" % (name, pin["use"], len(pin["shapes"]))
                                 for name, pin in sorted(abstract.supplies.items()))
            pieces = sum(1 for shape in abstract.obstructions if reference.is_rail_piece(shape))
            print("lef_shapes: PASS %s: supply pins (%s) and %d obstructions as in %s%s" % (
                arguments.lef, supplies, len(reference.obstructions), arguments.compare,
                ", and %d pieces of its %d rails" % (pieces, len(reference.rails)) if reference.rails else ""))
            print("lef_shapes: not compared, the router's wires between the core and the die edge: %s" %
                  router_wire_counts(reference, abstract.obstructions))
    except (ShapeError, OSError, ValueError, IndexError) as error:
        print("lef_shapes: FAIL %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
