#!/usr/bin/env python3
"""Writes a copy of a GDS with one standard-cell instance of the top cell moved east by one site."""

import argparse
import re

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--site", type=float, default=0.054, help="site width in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = [cell for cell in layout.top_cells() if cell.name != "$$$CONTEXT_INFO$$$"][0]
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if re.match(r"(?i)^via", name) or "ASAP7" not in name:
            continue
        instance.transform(db.DTrans(args.site, 0.0))
        print(f"move_gds_instance: moved one instance of {name} by {args.site} um")
        break
    layout.write(args.out)


if __name__ == "__main__":
    main()
