"""Streams the routed DEF to GDS with the cells' own layouts.

python stream_gds.py --def final.def --tech TECH.lyt --lef TECH.lef [--lef CELLS.lef ...]
    --gds CELLS.gds [--gds ...] [--allow-empty REGEX] [--via-prefix PREFIX] --out final.gds
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--via-prefix", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings of the kit's technology file. The DEF's finer units than the
    # reader's are only warned about and scaled. LEF paths are given here in
    # full, because the file's own are relative to wherever the DEF lies.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Cells come in empty and take their layout from the GDS libraries below.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream: {top.name} from {args.def_file}, {layout.cells()} cells")

    # The via cells are named after the DEF's via definitions, which another die's DEF can define
    # otherwise under the same name. A die that shares a chip library with another gives its vias a
    # prefix of its own. Before the libraries are read, the vias are the only cells with shapes.
    if args.via_prefix:
        vias = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.is_empty()]
        for cell in vias:
            cell.name = args.via_prefix + cell.name
        print(f"stream: {len(vias)} via cells named {args.via_prefix}*")

    for library in args.gds:
        layout.read(library)

    # Library cells that the design does not place are dropped.
    used = set(top.called_cells())
    used.add(top.cell_index())
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    layout.delete_cells(unused)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                continue
            empty.append(cell.name)
    if empty:
        print(f"stream: cells without a layout: {' '.join(sorted(empty))}", file=sys.stderr)
        return 1

    # Without timestamps, a rebuild of the same layout gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream: wrote {args.out}, {len(top.called_cells())} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
