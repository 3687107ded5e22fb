#!/usr/bin/env python3
"""Lists the windows that sign-off's DRC runs drew, the tiles that no run drew and, for a metal-only
change, how many windows hold wiring of the changed nets.

Each window is a GDS cut-out, whose lowest via layer gives its place on the die. The die is taken as
tiles of about 10 um (its width and height divided by their number of 10 um steps, rounded up), and
each window as the tile that its extent overlaps most. The changed nets are those that the ECO's
layer comparison lists, and a tile holds one of them when a point of its wires lies inside.
"""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_layers import POINT, def_units, read_nets  # noqa: E402


def windows(folder):
    """[(name, (x0, y0, x1, y1))] in um, from the window GDS files of a DRC run's folder"""
    found = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda name: int(re.sub(r"\D", "", os.path.basename(name)) or 0)):
        layout = db.Layout()
        layout.read(path)
        top = [cell for cell in layout.top_cells() if cell.name != "$$$CONTEXT_INFO$$$"][0]
        # Straps, long wires and pins reach past the window, so the extent is that of the cut
        # layers (V1 to V6), whose shapes are cut at the window's edge. Over a macro a window may
        # hold few cuts on the lower layers, so every cut layer counts.
        box = db.Box()
        for layer in (21, 25, 35, 45, 55, 65):
            index = layout.find_layer(layer, 0)
            if index is not None:
                box += db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            raise ValueError(f"{path} holds no via shape")
        box = box.to_dtype(layout.dbu)
        found.append((os.path.basename(path)[:-4], (box.left, box.bottom, box.right, box.top)))
    if not found:
        raise ValueError(f"no window GDS in {folder}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drc", action="append", required=True, help="a DRC run's folder, LABEL=FOLDER")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout")
    parser.add_argument("--nets", help="the layer comparison's report, for a metal-only change")
    parser.add_argument("--require-all", action="store_true",
                        help="fail unless every run's drc check passed and every tile was drawn")
    args = parser.parse_args()

    changed = []
    if args.nets:
        with open(args.nets) as handle:
            changed = [line.split()[2] for line in handle if line.startswith("eco_layers: net ")]
        if not changed:
            raise ValueError(f"no changed nets in {args.nets}")
    units = def_units(args.def_file)
    nets = read_nets(args.def_file) if changed else {}
    points = []
    for name in changed:
        for layer, text in nets.get(name, ((), []))[1]:
            x = y = None
            for px, py in POINT.findall(text.split(" RECT ")[0]):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x / units, y / units))
    if changed:
        print(f"drc_windows: {len(changed)} changed nets, {len(points)} wire points")

    with open(args.def_file) as handle:
        die = next(tuple(int(value) / units for value in match.groups()) for match in
                   (re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line) for line in handle)
                   if match)
    columns = int(-(-(die[2] - die[0]) // 10))
    rows = int(-(-(die[3] - die[1]) // 10))
    width, height = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows

    def tile_of(box):
        x0, y0, x1, y1 = box
        best = max((max(0.0, min(x1, die[0] + (c + 1) * width) - max(x0, die[0] + c * width))
                    * max(0.0, min(y1, die[1] + (r + 1) * height) - max(y0, die[1] + r * height)), c, r)
                   for c in range(columns) for r in range(rows))
        return best[1], best[2]

    changed_tiles = {(int((x - die[0]) // width), int((y - die[1]) // height)) for x, y in points}
    print(f"drc_windows: {columns} x {rows} tiles of {width:.2f} x {height:.2f} um"
          + (f"; the changed wiring lies in {len(changed_tiles)}: "
             f"{' '.join(f'{c},{r}' for c, r in sorted(changed_tiles))}" if changed else ""))
    union = set()
    unclean = []
    for entry in args.drc:
        label, folder = entry.split("=", 1)
        with open(os.path.join(folder, os.pardir, "report.json")) as handle:
            check = json.load(handle)["checks"].get("drc")
        if check is None:
            raise ValueError(f"{folder}: the run's report has no drc check")
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        print(f"drc_windows: {label}: drc {check['status']}, {violations} violations")
        if check["status"] != "pass" or violations != 0:
            unclean.append(label)
        drawn = {name: tile_of(box) for name, box in windows(folder)}
        tiles = set(drawn.values())
        new = tiles - union
        union |= tiles
        hit = sorted(tiles & changed_tiles)
        print(f"drc_windows: {label}: {len(drawn)} windows on {len(tiles)} tiles, {len(new)} not drawn by an "
              f"earlier run" + (f", {len(hit)} on changed wiring" if changed else "")
              + (f" ({' '.join(f'{c},{r}' for c, r in hit)})" if hit else ""))
        print(f"drc_windows: {label} tiles: {' '.join(f'{c},{r}' for c, r in sorted(tiles))}")
    missing = sorted({(c, r) for c in range(columns) for r in range(rows)} - union)
    print(f"drc_windows: all runs: {len(union)} of {columns * rows} tiles drawn"
          + (f", {len(union & changed_tiles)} of the {len(changed_tiles)} with changed wiring" if changed else ""))
    print(f"drc_windows: never drawn: {' '.join(f'{c},{r}' for c, r in missing) if missing else 'none'}")
    if args.require_all:
        if unclean:
            print(f"FAIL drc not clean in {' '.join(unclean)}")
        if missing:
            print(f"FAIL {len(missing)} tiles never drawn")
        if unclean or missing:
            return 1
        print(f"PASS every run clean, every one of the {columns * rows} tiles drawn")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc_windows: can't run: {error}")
        sys.exit(1)
