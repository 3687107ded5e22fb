#!/usr/bin/env python3
"""Picture of a routed layout with its spare-cell groups and revision field marked.

Standard cells are light grey and macros dark grey. Control groups are red, datapath groups blue
and the revision field green, each drawn at least a few pixels wide so that it shows at a small size.
"""

import argparse
import fnmatch
import sys

from eco_picture import write_png
from spare_layout import LayoutError, plain, read_def, read_lefs, read_settings, spare_parts

COLOURS = {"control": b"\xe0\x10\x10", "datapath": b"\x10\x40\xe0", "revision": b"\x10\xa0\x30"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--width", type=int, default=360, help="picture width in pixels")
    parser.add_argument("--marker", type=int, default=5, help="smallest marker side in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    components = layout["components"]
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    scale = args.width / ((x1 - x0) / units)
    width = args.width
    height = int((y1 - y0) / units * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint_box(left, bottom, right, top, colour, least=1):
        """corners in microns from the die's corner"""
        px0, py0 = int(left * scale), int(bottom * scale)
        px1, py1 = max(px0, int(right * scale) - 1), max(py0, int(top * scale) - 1)
        grow_x = max(0, least - (px1 - px0 + 1))
        grow_y = max(0, least - (py1 - py0 + 1))
        px0 -= grow_x // 2
        px1 += grow_x - grow_x // 2
        py0 -= grow_y // 2
        py1 += grow_y - grow_y // 2
        for py in range(max(0, py0), min(height, py1 + 1)):
            row = (height - 1 - py) * width * 3
            for px in range(max(0, px0), min(width, px1 + 1)):
                pixels[row + px * 3:row + px * 3 + 3] = colour

    def outline(name):
        master, x, y, orient, _ = components[name]
        size = masters[master]["size"]
        if size is None:
            raise LayoutError(f"no LEF size for {master}")
        w, h = size if orient not in ("E", "W", "FE", "FW") else size[::-1]
        left = (x - x0) / units
        bottom = (y - y0) / units
        return left, bottom, left + w, bottom + h

    marked = {}
    revision_pattern = settings["revision_wrapper"].replace("[", "[[]").replace("%d", "*") + ".*"
    for name, component in components.items():
        if component[0] not in masters:
            raise LayoutError(f"no LEF for {component[0]}")
        parts = spare_parts(name, settings["prefix"])
        if parts is not None:
            marked.setdefault((parts[1], parts[0]), []).append(name)
            continue
        if fnmatch.fnmatchcase(plain(name), revision_pattern):
            marked.setdefault(("revision", "revision"), []).append(name)
            continue
        lef_class = masters[component[0]]["class"]
        if lef_class == "CORE SPACER":
            continue
        colour = b"\x60\x60\x60" if lef_class.startswith("BLOCK") else b"\xd0\xd0\xd0"
        paint_box(*outline(name), colour)
    if not marked:
        raise LayoutError(f"no spare cells in {args.def_file}")
    for (kind, group), names in sorted(marked.items()):
        boxes = [outline(name) for name in names]
        paint_box(min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
                  max(box[3] for box in boxes), COLOURS[kind], args.marker)
    paint_box(0, 0, width / scale, 1 / scale, b"\x00\x00\x00")
    paint_box(0, (height - 1) / scale, width / scale, height / scale, b"\x00\x00\x00")
    paint_box(0, 0, 1 / scale, height / scale, b"\x00\x00\x00")
    paint_box((width - 1) / scale, 0, width / scale, height / scale, b"\x00\x00\x00")

    write_png(args.out, width, height, pixels, "scripts/spare_picture.py")
    counts = {}
    for kind, group in marked:
        counts[kind] = counts.get(kind, 0) + 1
    print(f"spare_picture: {counts.get('control', 0)} control and {counts.get('datapath', 0)} datapath groups"
          f"{' and the revision field' if 'revision' in counts else ''}, {width}x{height} pixels in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, KeyError, ValueError) as error:
        print(f"spare_picture: can't run: {error}")
        sys.exit(1)
