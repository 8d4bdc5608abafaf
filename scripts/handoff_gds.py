#!/usr/bin/env python3
# Check of the top's merged GDS

import re
import sys

import klayout.db as db

MACROS = ("stap_tile", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")


def main():
    gds_path, def_path = sys.argv[1], sys.argv[2]

    # count the macros that the DEF places
    placed_in_def = dict.fromkeys(MACROS, 0)
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and match.group(1) in placed_in_def:
                placed_in_def[match.group(1)] += 1

    layout = db.Layout()
    layout.read(gds_path)
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != ["stap"]:
        sys.exit(f"handoff gds: {gds_path} has top cells {top_cells}, not stap alone")
    top = layout.cell("stap")

    # compare them with the GDS and count each macro's own layers
    # A DEF merged without a macro's GDS leaves an empty cell of its name.
    for name in MACROS:
        index = layout.cell_by_name(name)
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == index)
        layers = sum(1 for layer in layout.layer_indexes()
                     if not layout.cell(index).begin_shapes_rec(layer).at_end())
        print(f"handoff gds: {name}: {placed} placed of {placed_in_def[name]} in the DEF, shapes on {layers} layers")
        if placed != placed_in_def[name] or placed == 0 or layers == 0:
            sys.exit(f"handoff gds: {gds_path} does not hold every copy of {name} with its layout")
    box = top.dbbox()
    print(f"handoff gds: stap is {box.width():.2f} by {box.height():.2f} um")


if __name__ == "__main__":
    main()
