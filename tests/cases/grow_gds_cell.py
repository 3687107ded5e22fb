#!/usr/bin/env python3
"""Writes a copy of a GDS with the shapes of one cell on one layer grown on every side."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("cell")
    parser.add_argument("layer", help="layer/datatype, such as 30/0")
    parser.add_argument("--grow", type=float, default=0.001, help="in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.cell):
        sys.exit(f"grow_gds_cell: {args.gds} has no cell {args.cell}")
    cell = layout.cell(args.cell)
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None or cell.shapes(index).is_empty():
        sys.exit(f"grow_gds_cell: {args.cell} has no shapes on {args.layer}")

    shapes = cell.shapes(index)
    grown = db.Region(shapes).sized(round(args.grow / layout.dbu))
    shapes.clear()
    shapes.insert(grown)
    layout.write(args.out)
    print(f"grow_gds_cell: grew {args.cell} on {args.layer} by {args.grow} um")


if __name__ == "__main__":
    main()
