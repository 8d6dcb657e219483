#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : two layouts compared by cell reference and layer
# ==============================================================================
"""Compare a layout with its base after a metal-only change.

Every cell other than the via cells must be the same in both files, and the
top cell must place exactly the same cells with the same transformations.
The top cell's own shapes and its vias are then compared layer by layer.
Layers that differ are listed, and only those named by --routing may.

Usage: gds_layers.py BASE.gds CHANGED.gds --routing 19/0,20/0,...
Exit 0 when the change stays on the routing layers, 1 otherwise.
"""

import argparse
import collections
import sys

import klayout.db as db


def is_via(cell):
    return cell.name.startswith("VIA_")


def layer_key(info):
    return f"{info.layer}/{info.datatype}"


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[layer_key(layout.get_info(index))] = region
    return shapes


def references(layout, top):
    placed = collections.Counter()
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        if is_via(child):
            continue
        for element in inst.cell_inst.each_cplx_trans():
            placed[(child.name, str(element))] += 1
    return placed


def routing(layout, top, index):
    # The top cell's own shapes and its vias, with every placed cell left out
    iterator = layout.begin_shapes(top, index)
    iterator.unselect_all_cells()
    iterator.select_cells([top.cell_index()] + [c.cell_index() for c in layout.each_cell() if is_via(c)])
    return db.Region(iterator), db.Texts(iterator)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--routing", required=True,
                        help="layers that may differ, as LAYER/DATATYPE, comma-separated")
    args = parser.parse_args()
    allowed = set(args.routing.split(","))

    base, base_top = read(args.base)
    changed, changed_top = read(args.changed)
    faults = []
    if base_top.name != changed_top.name:
        faults.append(f"top cell {base_top.name} became {changed_top.name}")

    # ------------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------------
    base_cells = {c.name: c for c in base.each_cell() if not is_via(c) and c.cell_index() != base_top.cell_index()}
    changed_cells = {c.name: c for c in changed.each_cell() if not is_via(c) and c.cell_index() != changed_top.cell_index()}
    for name in sorted(set(base_cells) ^ set(changed_cells)):
        faults.append(f"cell {name} is in one layout only")
    for name in sorted(set(base_cells) & set(changed_cells)):
        left = cell_shapes(base, base_cells[name])
        right = cell_shapes(changed, changed_cells[name])
        for key in sorted(set(left) | set(right)):
            empty = db.Region()
            if not (left.get(key, empty) ^ right.get(key, empty)).is_empty():
                faults.append(f"cell {name} differs on layer {key}")
    print(f"cells: {len(base_cells)} cells other than vias and the top, "
          f"{len(base_cells.keys() & changed_cells.keys())} in both")

    # ------------------------------------------------------------------------
    # References
    # ------------------------------------------------------------------------
    base_placed = references(base, base_top)
    changed_placed = references(changed, changed_top)
    lost = base_placed - changed_placed
    gained = changed_placed - base_placed
    print(f"references: {sum(base_placed.values())} in the base, {sum(changed_placed.values())} in the change, "
          f"{sum(lost.values())} lost, {sum(gained.values())} new")
    for (name, trans), count in list(lost.items())[:5]:
        faults.append(f"reference to {name} at {trans} is gone")
    for (name, trans), count in list(gained.items())[:5]:
        faults.append(f"reference to {name} at {trans} is new")

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------
    keys = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            keys.setdefault(layer_key(layout.get_info(index)), layout.get_info(index))
    differing = []
    for key in sorted(keys, key=lambda k: tuple(int(x) for x in k.split("/"))):
        info = keys[key]
        left_index = base.find_layer(info)
        right_index = changed.find_layer(info)
        left, left_texts = routing(base, base_top, left_index) if left_index is not None else (db.Region(), db.Texts())
        right, right_texts = routing(changed, changed_top, right_index) if right_index is not None else (db.Region(), db.Texts())
        xor = left ^ right
        texts = sorted(map(str, left_texts)) != sorted(map(str, right_texts))
        if xor.is_empty() and not texts:
            print(f"layer {key:8s} same ({left.count()} shapes)")
            continue
        differing.append(key)
        area = xor.area() * changed.dbu * changed.dbu
        verdict = "routing" if key in allowed else "NOT ROUTING"
        print(f"layer {key:8s} differs, {verdict}: {xor.count()} polygons of difference, {area:.3f} um2"
              + (", labels differ" if texts else ""))
        if key not in allowed:
            faults.append(f"layer {key} differs and is not a routing layer")

    print(f"layers that differ: {', '.join(differing) if differing else 'none'}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"GDS LAYERS FAIL: {len(faults)} faults")
        return 1
    print("GDS LAYERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
