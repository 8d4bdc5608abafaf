#!/usr/bin/env python3
# Marks around the kit's filler

import argparse
import sys
from collections import Counter

import klayout.db as db

# The kit's filler fills only the holes of EdgeSeal (39/0), and TopMetal2 is
# kept free for the chip with the kit's own no-fill layer (134/23).
EDGE_SEAL = (39, 0)
TOP_METAL2_NOFILL = (134, 23)
BOUNDARY = (189, 4)
RING_UM = 10.0
FILL_LAYERS = {1, 5, 8, 10, 30, 50, 67, 126}
FILL_DATATYPE = 22

# Metal1 and above, and their cuts
BACK_END = {8, 9, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def fail(message):
    sys.exit(f"density_fill: {message}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def shapes_on(layout, cell, layer):
    index = layout.find_layer(*layer)
    return None if index is None else cell.shapes(index)


def anywhere(layout, top, layer):
    index = layout.find_layer(*layer)
    return index is not None and not top.begin_shapes_rec(index).at_end()


def die_outline(layout, top, path):
    boundary = shapes_on(layout, top, BOUNDARY)
    if boundary is None or boundary.size() != 1:
        fail(f"{path} needs exactly one boundary shape {BOUNDARY[0]}/{BOUNDARY[1]} in {top.name}")
    return next(iter(boundary.each())).bbox()


def mark(args):
    layout, top = read(args.delivered)

    outline = die_outline(layout, top, args.delivered)

    # refuse a layout that already holds either mark, which strip would delete
    for layer in (EDGE_SEAL, TOP_METAL2_NOFILL):
        if anywhere(layout, top, layer):
            fail(f"{args.delivered} already holds shapes on {layer[0]}/{layer[1]}")

    # add a ring whose hole is the outline
    ring = db.Polygon(outline.enlarged(round(RING_UM / layout.dbu)))
    ring.insert_hole(outline)
    top.shapes(layout.layer(*EDGE_SEAL)).insert(ring)

    # keep TopMetal2 free
    top.shapes(layout.layer(*TOP_METAL2_NOFILL)).insert(outline)

    layout.write(args.marked)
    print(f"density_fill: marked {top.name} ({outline.to_dtype(layout.dbu)}) in {args.marked}")


def piece(args):
    layout, top = read(args.delivered)
    outline = die_outline(layout, top, args.delivered)
    columns, rows = args.grid
    column, row = divmod(args.index, rows)
    if column >= columns:
        fail(f"piece {args.index} is outside a grid of {columns} by {rows}")

    # cut the die into a grid, on the database grid
    def edge(low, length, at, count):
        return low + length * at // count
    box = db.Box(edge(outline.left, outline.width(), column, columns), edge(outline.bottom, outline.height(), row, rows),
                 edge(outline.left, outline.width(), column + 1, columns), edge(outline.bottom, outline.height(), row + 1, rows))
    margin = round(RING_UM / layout.dbu)

    # drop the metal stack and the marks, which the Activ step reads but does not use
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BACK_END or (info.layer, info.datatype) == EDGE_SEAL:
            layout.clear_layer(index)

    # keep the piece and a margin, with a ring around the piece alone
    clipped = layout.cell(layout.clip(top.cell_index(), box.enlarged(margin)))
    ring = db.Polygon(box.enlarged(margin))
    ring.insert_hole(box)
    clipped.shapes(layout.layer(*EDGE_SEAL)).insert(ring)
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(args.output, options)
    print(f"density_fill: piece {args.index} of {columns} by {rows}, {box.to_dtype(layout.dbu)}, in {args.output}")


def gather(args):
    layout, top = read(args.marked)
    count = Counter()
    for path in args.pieces:
        filled, filled_top = read(path)

        # copy each fill cell once, and every placement of it
        for instance in filled_top.each_inst():
            source = filled.cell(instance.cell_index)
            if not source.name.endswith("_FILL_CELL"):
                continue
            target = layout.cell(source.name)
            if target is None:
                target = layout.create_cell(source.name)
                target.copy_shapes(source)
            elif census(layout, target) != census(filled, source):
                fail(f"{source.name} in {path} differs from the same cell of another piece")
            array = instance.cell_inst.dup()
            array.cell_index = target.cell_index()
            top.insert(array)
            count[source.name] += array.size()
    layout.write(args.output)
    for name, number in sorted(count.items()):
        print(f"density_fill: {number:>9,} placements of {name} from {len(args.pieces)} pieces")
    print(f"density_fill: wrote {args.output}")


def census(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return +counts


def placements(layout, cell):
    counts = Counter()
    for instance in cell.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size()
    return counts


def strip(args):
    layout, top = read(args.filled)

    # take both marks out of the top cell
    for layer in (EDGE_SEAL, TOP_METAL2_NOFILL):
        shapes = shapes_on(layout, top, layer)
        if shapes is None or shapes.size() != 1:
            fail(f"{args.filled} holds {0 if shapes is None else shapes.size()} shapes of the mark {layer[0]}/{layer[1]}, not one")
        shapes.clear()
        if anywhere(layout, top, layer):
            fail(f"{args.filled} holds {layer[0]}/{layer[1]} below {top.name}")

    # compare with the delivered layout
    delivered, delivered_top = read(args.delivered)
    faults = []
    if top.name != delivered_top.name:
        faults.append(f"top cell {top.name}, delivered {delivered_top.name}")
    for cell in delivered.each_cell():
        copy = layout.cell(cell.name)
        if copy is None:
            faults.append(f"cell {cell.name} is missing")
        elif census(layout, copy) != census(delivered, cell):
            faults.append(f"cell {cell.name} has other shapes than delivered")
        elif cell.cell_index() != delivered_top.cell_index() and placements(layout, copy) != placements(delivered, cell):
            faults.append(f"cell {cell.name} places other cells than delivered")
    added = placements(layout, top)
    added.subtract(placements(delivered, delivered_top))
    if any(count < 0 for count in added.values()):
        faults.append(f"{top.name} lost placements of {sorted(name for name, count in added.items() if count < 0)}")

    # allow only filler shapes in the new cells
    fill = Counter()
    for name, count in added.items():
        if count <= 0:
            continue
        if delivered.cell(name) is not None:
            faults.append(f"{top.name} places {count} more {name}")
            continue
        for layer, shapes in census(layout, layout.cell(name)).items():
            if layer[0] not in FILL_LAYERS or layer[1] != FILL_DATATYPE:
                faults.append(f"new cell {name} holds shapes on {layer[0]}/{layer[1]}")
            fill[layer] += shapes * count
    if faults:
        for fault in faults[:20]:
            print(f"density_fill: {fault}")
        fail(f"{args.filled} is not the delivered layout with fill added ({len(faults)} faults)")

    layout.write(args.output)
    for layer, count in sorted(fill.items()):
        print(f"density_fill: {count:>9,} fill shapes on {layer[0]}/{layer[1]}")
    print(f"density_fill: wrote {args.output}, the delivered layout with fill and without the marks")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("mark")
    step.add_argument("delivered")
    step.add_argument("marked")
    step.set_defaults(run=mark)
    step = steps.add_parser("piece")
    step.add_argument("delivered")
    step.add_argument("output")
    step.add_argument("--grid", type=int, nargs=2, required=True, metavar=("COLUMNS", "ROWS"))
    step.add_argument("--index", type=int, required=True)
    step.set_defaults(run=piece)
    step = steps.add_parser("gather")
    step.add_argument("marked")
    step.add_argument("output")
    step.add_argument("pieces", nargs="+")
    step.set_defaults(run=gather)
    step = steps.add_parser("strip")
    step.add_argument("filled")
    step.add_argument("output")
    step.add_argument("--delivered", required=True)
    step.set_defaults(run=strip)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
