#!/usr/bin/env python3
"""Checks that two dies' GDS can be merged into one library without a clash of cell names."""

import argparse
import sys

import klayout.db as db

CONTEXT_CELL = "$$$CONTEXT_INFO$$$"


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if cell.name != CONTEXT_CELL]
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def texts(cell, index):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each()
                  if shape.is_text())


def instances(layout, cell):
    found = []
    for instance in cell.each_inst():
        array = ()
        if instance.is_regular_array():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb)
        found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), array))
    return sorted(found)


def own_differences(first, second, name):
    """What differs between the two cells of this name, leaving their children aside"""
    (layout_a, keys_a), (layout_b, keys_b) = first, second
    cell_a, cell_b = layout_a.cell(name), layout_b.cell(name)
    found = []
    for key in sorted(set(keys_a) | set(keys_b)):
        shapes_a = cell_a.shapes(keys_a[key]) if key in keys_a else None
        shapes_b = cell_b.shapes(keys_b[key]) if key in keys_b else None
        region_a = db.Region(shapes_a) if shapes_a is not None else db.Region()
        region_b = db.Region(shapes_b) if shapes_b is not None else db.Region()
        xor = region_a ^ region_b
        if not xor.is_empty():
            area = xor.area() * layout_a.dbu * layout_a.dbu
            found.append(f"layer {key[0]}/{key[1]} differs by {xor.count()} polygons, {area:.6f} um2")
            continue
        labels_a = texts(cell_a, keys_a[key]) if key in keys_a else []
        labels_b = texts(cell_b, keys_b[key]) if key in keys_b else []
        if labels_a != labels_b:
            found.append(f"layer {key[0]}/{key[1]} has other labels")
    placed_a, placed_b = instances(layout_a, cell_a), instances(layout_b, cell_b)
    if placed_a != placed_b:
        found.append(f"places other instances ({len(placed_a)} and {len(placed_b)})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs=2)
    args = parser.parse_args()

    (layout_a, top_a), (layout_b, top_b) = (read_layout(path) for path in args.gds)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise ValueError(f"the database units differ: {layout_a.dbu} and {layout_b.dbu}")
    print(f"gds_merge: {top_a.name} ({layout_a.cells()} cells) and {top_b.name} ({layout_b.cells()} cells)")
    clash = top_a.name == top_b.name
    if clash:
        print(f"FAIL both top cells are named {top_a.name}")

    names_a = {cell.name for cell in layout_a.each_cell()} - {CONTEXT_CELL}
    names_b = {cell.name for cell in layout_b.each_cell()} - {CONTEXT_CELL}
    shared = names_a & names_b
    if not shared:
        raise ValueError("the two GDS share no cell, so neither can hold the other's library cells")

    first, second = (layout_a, layer_keys(layout_a)), (layout_b, layer_keys(layout_b))
    own = {name: own_differences(first, second, name) for name in sorted(shared)}

    # A cell whose own shapes and instances match still differs when a child does.
    differing = {}

    def differs(name):
        if name not in differing:
            reasons = list(own[name])
            if not reasons:
                cell = layout_a.cell(name)
                children = sorted({layout_a.cell(index).name for index in cell.each_child_cell()})
                below = [child for child in children if differs(child)]
                if below:
                    reasons.append(f"places differing cells such as {below[0]}")
            differing[name] = reasons
        return bool(differing[name])

    bad = [name for name in sorted(shared) if differs(name)]
    for name in bad:
        print(f"FAIL cell {name}: {'; '.join(differing[name])}")

    empty = sum(1 for name in shared if layout_a.cell(name).is_empty())
    if bad or clash:
        print(f"GDS_MERGE FAIL {len(bad)} of {len(shared)} shared cells differ"
              f"{', and the top cells have one name' if clash else ''}")
        return 1
    print(f"GDS_MERGE PASS {len(shared)} shared cells hold the same geometry ({empty} of them empty); "
          f"cells of one die alone: {len(names_a - shared)} in {top_a.name}, {len(names_b - shared)} in {top_b.name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"gds_merge: can't run: {error}")
        print("GDS_MERGE FAIL")
        sys.exit(1)
