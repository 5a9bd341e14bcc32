#!/usr/bin/env python3
# ============================================================================
# gds_layers_diff.py : GDS layers that differ between two releases
# ============================================================================
"""List each layer and datatype of two GDS files with its changed shapes.

The view for a mask order. Cells are compared by name: the shapes that each
cell holds itself are XORed layer by layer, and the cells' placements are
compared as sets, so that an unchanged standard cell or macro costs nothing.
A layer is listed as changed when a cell's own shapes on it differ, or when a
placement of a cell that has shapes on it differs. Labels are compared as
text and position. It is a hand-off view and judges nothing: the exit status
says only whether the files could be read.
"""

import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds_layers_diff: {path} has {len(layout.top_cells())} top cells")
    return layout


def layers(layout):
    return {(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}


def own(layout, cell, index):
    """The cell's own shapes on a layer: a region and the labels."""
    region = db.Region(cell.shapes(index))
    labels = set()
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        labels.add((shape.text.string, shape.text.x, shape.text.y))
    return region, labels


def placements(cell):
    found = set()
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.add((instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b)))
    return found


def layers_below(layout, cell, keys):
    """The layers that a cell holds, with everything below it."""
    held = set()
    for key, index in keys.items():
        if not cell.bbox_per_layer(index).empty():
            held.add(key)
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    before = read(arguments.before)
    after = read(arguments.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("gds_layers_diff: the files differ in database unit")
    dbu2 = before.dbu * before.dbu
    before_layers = layers(before)
    after_layers = layers(after)
    keys = sorted(set(before_layers) | set(after_layers))
    table = {key: [0, 0, 0.0, 0.0, 0, 0, set()] for key in keys}
    before_cells = {cell.name: cell for cell in before.each_cell()}
    after_cells = {cell.name: cell for cell in after.each_cell()}

    for name in sorted(set(before_cells) | set(after_cells)):
        cells = (before_cells.get(name), after_cells.get(name))
        for key in keys:
            regions = []
            labels = []
            for cell, layout, index_of in ((cells[0], before, before_layers), (cells[1], after, after_layers)):
                if cell is None or key not in index_of:
                    regions.append(db.Region())
                    labels.append(set())
                else:
                    region, text = own(layout, cell, index_of[key])
                    regions.append(region)
                    labels.append(text)
            if regions[0].is_empty() and regions[1].is_empty() and not labels[0] and not labels[1]:
                continue
            removed = regions[0] - regions[1]
            added = regions[1] - regions[0]
            row = table[key]
            row[0] += removed.count()
            row[1] += added.count()
            row[2] += removed.area() * dbu2
            row[3] += added.area() * dbu2
            row[4] += len(labels[0] ^ labels[1])
            if not removed.is_empty() or not added.is_empty() or labels[0] != labels[1]:
                row[6].add(name)
        # Placements that differ change every layer that the placed cells hold
        if cells[0] is not None and cells[1] is not None:
            moved = placements(cells[0]) ^ placements(cells[1])
        else:
            moved = placements(cells[0] or cells[1])
        for placed in {entry[0] for entry in moved}:
            for layout, layer_map, pool in ((before, before_layers, before_cells), (after, after_layers, after_cells)):
                if placed in pool:
                    for key in layers_below(layout, pool[placed], layer_map):
                        table[key][5] += sum(1 for entry in moved if entry[0] == placed)
                        table[key][6].add(name)
        print(f"gds_layers_diff: cell {name} compared", flush=True)

    with open(arguments.output, "w") as handle:
        handle.write("# GDS layers of release 2.1 against release 2.0 (cells compared by name, own shapes XORed)\n")
        handle.write(f"# before: {arguments.before}\n# after:  {arguments.after}\n")
        handle.write(f"{'layer':>9} {'removed':>9} {'added':>9} {'um2 removed':>12} {'um2 added':>12} "
                     f"{'labels':>7} {'placed':>7}  state (cells)\n")
        changed = []
        for key in keys:
            removed, added, area_removed, area_added, texts, placed, names = table[key]
            state = "changed" if names else "same"
            if names:
                changed.append(f"{key[0]}/{key[1]}")
            shown = " ".join(sorted(names)[:4]) + (" ..." if len(names) > 4 else "")
            handle.write(f"{key[0]:>5}/{key[1]:<3} {removed:>9} {added:>9} {area_removed:>12.2f} {area_added:>12.2f} "
                         f"{texts:>7} {placed:>7}  {state}{' (' + shown + ')' if names else ''}\n")
        handle.write(f"# {len(changed)} of {len(keys)} layers changed: {' '.join(changed)}\n")


if __name__ == "__main__":
    main()
