#!/usr/bin/env python3
"""Lists the GDS layers whose shapes differ between two releases of the block.

Both layouts must place the same cells in the same places with the same layouts, so that any
difference lies in the wiring: the top cell's own shapes and its via cells. Each layer of the wiring
is then compared by an XOR of its shapes.
"""

import argparse
import re
import sys

import klayout.db as db

VIA = re.compile(r"(?i)^via")


def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file"""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block, re.S)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.group(1).split()[3:])
    return names


def top_cell(layout, path):
    tops = [cell for cell in layout.top_cells() if cell.name != "$$$CONTEXT_INFO$$$"]
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return tops[0]


def placements(layout, top):
    """Sorted (cell name, transformation) of every instance of the top cell"""
    found = []
    for instance in top.each_inst():
        if VIA.match(layout.cell(instance.cell_index).name):
            continue
        if instance.is_regular_array():
            raise ValueError(f"the top cell holds an array of {layout.cell(instance.cell_index).name}")
        found.append((layout.cell(instance.cell_index).name, str(instance.dcplx_trans)))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, path)))
    (before, before_top), (after, after_top) = layouts
    lines = []
    failures = 0

    if before_top.name != after_top.name:
        lines.append(f"FAIL the top cells differ: {before_top.name} and {after_top.name}")
        failures += 1
    if abs(before.dbu - after.dbu) > 1e-12:
        raise ValueError(f"the database units differ: {before.dbu} and {after.dbu}")

    # Cells and their places
    old_places, new_places = placements(before, before_top), placements(after, after_top)
    if old_places != new_places:
        lines.append(f"FAIL the top cell's instances differ ({len(old_places)} and {len(new_places)})")
        failures += 1
    else:
        lines.append(f"mask_layers: {len(old_places)} cell instances in the same places, vias aside")

    # The cells' own layouts
    changed_cells = []
    for cell in before.each_cell():
        if cell.cell_index() == before_top.cell_index() or VIA.match(cell.name):
            continue
        other = after.cell(cell.name) if after.has_cell(cell.name) else None
        if other is None:
            changed_cells.append(cell.name)
            continue
        for index in before.layer_indexes():
            info = before.get_info(index)
            other_index = after.find_layer(info)
            mine = db.Region(cell.shapes(index))
            theirs = db.Region(other.shapes(other_index)) if other_index is not None else db.Region()
            if not (mine ^ theirs).is_empty():
                changed_cells.append(cell.name)
                break
    if changed_cells:
        lines.append(f"FAIL {len(changed_cells)} cell layouts differ, such as {changed_cells[0]}")
        failures += 1
    else:
        lines.append("mask_layers: every cell layout below the top is the same, vias aside")

    # The top cell's own shapes, layer by layer
    infos = {(before.get_info(index).layer, before.get_info(index).datatype) for index in before.layer_indexes()}
    infos |= {(after.get_info(index).layer, after.get_info(index).datatype) for index in after.layer_indexes()}
    changed = []
    for layer, datatype in sorted(infos):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                continue
            shapes = db.RecursiveShapeIterator(layout, top, index)
            shapes.unselect_all_cells()
            shapes.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                                      if VIA.match(cell.name)])
            regions.append(db.Region(shapes))
        difference = regions[0] ^ regions[1]
        name = names.get((layer, datatype), "not in the layer properties")
        if difference.is_empty():
            lines.append(f"mask_layers: {layer}/{datatype} {name}: same")
        else:
            area = difference.area() * before.dbu * before.dbu
            changed.append(f"{layer}/{datatype} {name}")
            lines.append(f"mask_layers: {layer}/{datatype} {name}: differs, {difference.count()} polygons, "
                         f"{area:.3f} um2 of XOR")
    if failures:
        lines.append("MASK_LAYERS FAIL")
    else:
        lines.append(f"MASK_LAYERS PASS {len(changed)} layers differ: {', '.join(changed) or 'none'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "differs" in line or line.startswith(("FAIL", "MASK"))))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"mask_layers: can't run: {error}")
        print("MASK_LAYERS FAIL")
        sys.exit(1)
