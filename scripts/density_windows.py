#!/usr/bin/env python3
# Density windows and what lies under them

import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

# the deck's sums of drawn, filler and mask shapes, less slits
SOURCES = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
}

# window rules: (size key, minimum key, maximum key), global rules: (minimum key, maximum key)
WINDOW_KEYS = {"Activ": ("AFil_g_w", "AFil_g2", "AFil_g3")} | {f"Metal{n}": ("MFil_h_w", "MFil_h", "MFil_k") for n in range(1, 6)}
GLOBAL_KEYS = {"Activ": ("AFil_g", "AFil_g1"), "Metal1": ("M1_j", "M1_k")} | {f"Metal{n}": ("Mn_j", "Mn_k") for n in range(2, 6)}

KINDS = ("sram", "tile", "logic")


def fail(message, code=2):
    print(f"density_windows: cannot judge: {message}", flush=True)
    sys.exit(code)


def kit_rules():
    drc = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
    if not drc.is_file():
        fail(f"{drc} is missing")
    return json.loads(drc.read_text())["drc_rules"]


def macro_boxes(def_path, lef_paths):
    """Placed SRAMs and tiles from the DEF, sized from the LEFs: {kind: [DBox]}."""
    sizes = {}
    for lef in lef_paths:
        text = Path(lef).read_text(errors="replace")
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    boxes = {"sram": [], "tile": []}
    units = None
    with open(def_path, errors="replace") as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                units = int(found[1]) if found else None
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+\S+\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not found or not (found[1] == "stap_tile" or found[1].startswith("RM_IHPSG13_")):
                continue
            if found[1] not in sizes:
                fail(f"no LEF gives the size of {found[1]}")
            width, height = sizes[found[1]]
            if found[4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found[2]) / units, int(found[3]) / units
            boxes["tile" if found[1] == "stap_tile" else "sram"].append(db.DBox(x, y, x + width, y + height))
    if units is None:
        fail(f"{def_path} has no UNITS line")
    return boxes


def window_starts(low, length, size, step):
    """The deck's starts: a regular grid from the low edge, and one more that ends on the high edge."""
    count = max(1 + int((length - size) // step), 1)
    starts = [low + at * step for at in range(count)]
    if length > size + (count - 1) * step:
        starts.append(low + max(length - size, 0))
    return starts


def measure_layer(job):
    """Merged area of one layer in every piece of the die, whole and by kind."""
    gds, top_name, name, pieces, kind_boxes = job
    started = time.time()
    added, taken = SOURCES[name]
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate(added + taken):
        options.layer_map.map(db.LayerInfo(layer, datatype), number)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.cell(top_name)
    indexes = {(info.layer, info.datatype): index for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}
    kinds = {kind: db.Region([box.to_itype(layout.dbu) for box in boxes]) for kind, boxes in kind_boxes.items()}
    areas = []
    for piece in pieces:
        box = db.DBox(*piece).to_itype(layout.dbu)
        region = db.Region()
        for source in added:
            if source in indexes:
                region += db.Region(top.begin_shapes_rec_touching(indexes[source], box))
        for source in taken:
            if source in indexes:
                region -= db.Region(top.begin_shapes_rec_touching(indexes[source], box))
        region &= db.Region(box)
        row = {"all": region.area() * layout.dbu ** 2}
        for kind, area in kinds.items():
            row[kind] = (region & area).area() * layout.dbu ** 2
        areas.append(row)
    print(f"density_windows: {name} measured in {len(pieces)} pieces, {time.time() - started:.0f} s", flush=True)
    return name, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="stap")
    parser.add_argument("--def", dest="def_path", help="placed macros, for the table of what lies under a low window")
    parser.add_argument("--lef", nargs="*", default=[], help="the macros' LEFs")
    parser.add_argument("--layers", nargs="*", default=list(SOURCES))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--json", help="figures to write")
    parser.add_argument("--deck", help="figures.json of the deck's run on the same GDS, to agree with")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = f"{args.label}: " if args.label else ""

    # read the rules and the die
    rules = kit_rules()
    if not Path(args.gds).is_file():
        fail(f"{args.gds} is missing")
    unknown = [name for name in args.layers if name not in SOURCES]
    if unknown:
        fail(f"no sources for {' '.join(unknown)}")
    layout = db.Layout()
    layout.read(args.gds)
    if layout.cell(args.top) is None:
        fail(f"{args.gds} has no cell {args.top}")
    die = layout.cell(args.top).dbbox()
    dbu = layout.dbu
    del layout
    print(f"{label}density_windows: {args.gds}, die {die.width():.2f} x {die.height():.2f} um", flush=True)

    # place the macros
    kind_boxes = {}
    if args.def_path:
        kind_boxes = macro_boxes(args.def_path, args.lef)
        print(f"{label}density_windows: {len(kind_boxes['sram'])} SRAMs and {len(kind_boxes['tile'])} tiles placed", flush=True)

    # cut the die where any window starts or ends
    windows = {}
    cuts = {}
    for size_key in sorted({WINDOW_KEYS[name][0] for name in args.layers}):
        size = float(rules[size_key])
        xs = window_starts(die.left, die.width(), size, size / 2)
        ys = window_starts(die.bottom, die.height(), size, size / 2)
        windows[size_key] = [db.DBox(x, y, x + size, y + size) & die for x in xs for y in ys]
        cuts[size_key] = (sorted({die.left, die.right} | {box.left for box in windows[size_key]} | {box.right for box in windows[size_key]}),
                          sorted({die.bottom, die.top} | {box.bottom for box in windows[size_key]} | {box.top for box in windows[size_key]}))
    pieces = {}
    for size_key, (xs, ys) in cuts.items():
        pieces[size_key] = [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]

    # measure each layer in the pieces
    jobs = [(args.gds, args.top, name, pieces[WINDOW_KEYS[name][0]], kind_boxes) for name in args.layers]
    with ProcessPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        measured = dict(pool.map(measure_layer, jobs))

    # add the pieces up to windows
    def kind_area(box, boxes):
        region = db.Region([item.to_itype(dbu) for item in boxes]) & db.Region(box.to_itype(dbu))
        return region.area() * dbu ** 2

    figures = {}
    die_area = die.width() * die.height()
    for name in args.layers:
        size_key, low_key, high_key = WINDOW_KEYS[name]
        piece_boxes = [db.DBox(*piece) for piece in pieces[size_key]]
        rows = []
        for window in windows[size_key]:
            inside = [areas for box, areas in zip(piece_boxes, measured[name]) if window.contains(box.center())]
            total = {key: sum(areas[key] for areas in inside) for key in inside[0]}
            area = window.width() * window.height()
            row = {"box": [window.left, window.bottom, window.right, window.top], "percent": 100 * total["all"] / area}
            if kind_boxes:
                shares = {kind: kind_area(window, boxes) for kind, boxes in kind_boxes.items()}
                shares["logic"] = area - sum(shares.values())
                metal = dict(total)
                metal["logic"] = total["all"] - sum(total[kind] for kind in kind_boxes)
                row["kinds"] = {kind: {"share": 100 * shares[kind] / area,
                                       "percent": 100 * metal[kind] / shares[kind] if shares[kind] > 0 else None} for kind in KINDS}
            rows.append(row)
        whole = sum(areas["all"] for areas in measured[name])
        low, high = 100 * float(rules[low_key]), 100 * float(rules[high_key])
        global_low, global_high = (100 * float(rules[key]) for key in GLOBAL_KEYS[name])
        figures[name] = {"global": 100 * whole / die_area, "global_min": global_low, "global_max": global_high,
                         "window_min": min(row["percent"] for row in rows), "window_max": max(row["percent"] for row in rows),
                         "window_low": low, "window_high": high, "windows": rows,
                         "low_windows": sum(row["percent"] < low for row in rows), "high_windows": sum(row["percent"] > high for row in rows)}
        figure = figures[name]
        print(f"{label}density_windows: {name:<7} global {figure['global']:5.2f}% ({global_low:g} to {global_high:g}), "
              f"{len(rows)} windows {figure['window_min']:5.2f} to {figure['window_max']:5.2f}% ({low:g} to {high:g}), "
              f"{figure['low_windows']} low, {figure['high_windows']} high", flush=True)

    # list the low windows
    if kind_boxes:
        print(f"{label}density_windows: low windows, with the share of the window and the density of each kind", flush=True)
        print(f"{'layer':<7} {'window (um)':<34} {'density':>8}  " + "  ".join(f"{kind + ' share':>11} {kind:>6}" for kind in KINDS))
        for name in args.layers:
            for row in figures[name]["windows"]:
                if row["percent"] >= figures[name]["window_low"]:
                    continue
                box = "({:.0f},{:.0f})-({:.0f},{:.0f})".format(*row["box"])
                cells = "  ".join(f"{row['kinds'][kind]['share']:10.1f}% "
                                  + (f"{row['kinds'][kind]['percent']:5.1f}%" if row["kinds"][kind]["percent"] is not None else "     -")
                                  for kind in KINDS)
                print(f"{name:<7} {box:<34} {row['percent']:7.2f}%  {cells}")

    if args.json:
        Path(args.json).write_text(json.dumps({"label": args.label, "gds": args.gds, "die": [die.left, die.bottom, die.right, die.top],
                                               "layers": figures}, indent=1))
        print(f"{label}density_windows: wrote {args.json}", flush=True)

    # agree with the deck
    if args.deck:
        if not Path(args.deck).is_file():
            fail(f"{args.deck} is missing")
        deck = {row["layer"]: row for row in json.loads(Path(args.deck).read_text())["layers"]}
        faults = []
        for name in args.layers:
            if name not in deck or "window_min" not in deck[name]:
                faults.append(f"{args.deck} has no window figures for {name}")
                continue
            for key, margin in (("global", 0.05), ("window_min", 0.01), ("window_max", 0.01)):
                if abs(figures[name][key] - deck[name][key]) > margin:
                    faults.append(f"{name} {key} is {figures[name][key]:.3f}% here and {deck[name][key]:.3f}% from the deck")
        for fault in faults:
            print(f"{label}density_windows: disagrees: {fault}", flush=True)
        if faults:
            sys.exit(1)
        print(f"{label}density_windows: agrees with {args.deck} on every layer", flush=True)


if __name__ == "__main__":
    main()
