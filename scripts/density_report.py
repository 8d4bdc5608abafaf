#!/usr/bin/env python3
# Density figures of one sign-off run

import argparse
import json
import os
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

# the deck's own sums of drawn, filler and mask shapes, less slits
SOURCES = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
}

# window rules: (minimum rule, maximum rule, minimum key, maximum key, size key)
WINDOW_RULES = {"Activ": ("AFil.g2", "AFil.g3", "AFil_g2", "AFil_g3", "AFil_g_w")}
WINDOW_RULES |= {f"Metal{n}": (f"M{n}Fil.h", f"M{n}Fil.k", "MFil_h", "MFil_k", "MFil_h_w") for n in range(1, 6)}

# global rules: (minimum rule, maximum rule)
GLOBAL_RULES = {"Activ": ("AFil.g", "AFil.g1"), "GatPoly": ("GFil.g", None), "Metal1": ("M1.j", "M1.k"),
                "TopMetal1": ("TM1.c", "TM1.d"), "TopMetal2": ("TM2.c", "TM2.d"), "LBE": (None, "LBE.i")}
GLOBAL_RULES |= {f"Metal{n}": (f"M{n}.j", f"M{n}.k") for n in range(2, 6)}

# Both rounding and the deck's deep mode move the global figure a little.
AGREEMENT_PCT = 0.05


def cannot(message):
    print(f"density_report: cannot judge: {message}")
    sys.exit(2)


def kit_rules():
    rules = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
    values = json.loads(rules.read_text())["drc_rules"]
    changed = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
    if changed.exists():
        values |= json.loads(changed.read_text()).get("drc_rules", {})
    return values


def read_log(path):
    """The deck's table of global densities: {layer: (percent, min, max)}, and the chip area."""
    if not path.is_file():
        cannot(f"{path} is missing")
    text = path.read_text(errors="replace")
    if not re.search(r"density table completed", text):
        cannot(f"{path} does not reach the end of the density table")
    area = re.search(r"Total Area\s*=\s*([\d.]+)", text)
    if not area:
        cannot(f"{path} gives no total area")
    table = {}
    for name in LAYERS:
        line = re.search(rf":\s{name}\s+Density %\s*=\s*([\d.]+)%\s*(\[[^\]]*\])?", text)
        if not line:
            cannot(f"{path} gives no density of {name}")
        limits = line[2] or ""
        low, high = re.search(r"Min = ([\d.]+)%", limits), re.search(r"Max = ([\d.]+)%", limits)
        table[name] = (float(line[1]), low and float(low[1]), high and float(high[1]))
    return table, float(area[1])


def read_markers(path, top):
    """The deck's markers: {rule: [window box]}."""
    if not path.is_file():
        cannot(f"{path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        cannot(f"{path} cannot be parsed: {error}")
    if root.findtext("top-cell") != top or root.find("items") is None:
        cannot(f"{path} is no report on {top}")
    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text.split("Density")[0])]
        box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)) if points else None
        found.setdefault(rule, []).append(box)
    return found


def windows(die, size, step):
    """The deck's windows: a regular grid from the lower left, and a row and a column that end at the top and right edges."""
    def starts(low, length):
        count = max(1 + int((length - size) // step), 1)
        regular = [low + at * step for at in range(count)]
        last = low + max(length - size, 0)
        return regular + ([last] if length > size + (count - 1) * step else [])
    boxes = [db.DBox(x, y, x + size, y + size) for x in starts(die.left, die.width()) for y in starts(die.bottom, die.height())]
    return [box & die for box in boxes]


def flat(layout, top, layers):
    region = db.Region()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region


def window_figures(gds, top_name, rules):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        cannot(f"{gds} has no cell {top_name}")
    die = top.dbbox()
    figures = {}
    for name, (minimum, maximum, low_key, high_key, size_key) in WINDOW_RULES.items():
        added, taken = SOURCES[name]
        region = flat(layout, top, added) - flat(layout, top, taken)
        size = float(rules[size_key])
        ratios = []
        for box in windows(die, size, size / 2):
            ratios.append((region.area(box.to_itype(layout.dbu)) * layout.dbu ** 2 / (box.width() * box.height()), box))
        whole = region.area(die.to_itype(layout.dbu)) * layout.dbu ** 2 / (die.width() * die.height())
        figures[name] = {"global": 100 * whole, "ratios": ratios, "low": float(rules[low_key]), "high": float(rules[high_key])}
        print(f"density_report: {name}: {len(ratios)} windows of {size:g} um, {100 * min(r for r, _ in ratios):.2f}% to {100 * max(r for r, _ in ratios):.2f}%")
    return figures


def same_box(marker, box):
    return marker is not None and all(abs(a - b) < 0.01 for a, b in zip(marker, (box.left, box.bottom, box.right, box.top)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="signoff's output folder")
    parser.add_argument("--gds", required=True, help="the GDS that the run judged")
    parser.add_argument("--top", default="stap")
    parser.add_argument("--label", required=True)
    parser.add_argument("--json", required=True, help="figures to write")
    args = parser.parse_args()
    run = Path(args.run)

    # read the run's verdict on drc
    if not (run / "report.json").is_file():
        cannot(f"{run}/report.json is missing")
    report = json.loads((run / "report.json").read_text())
    drc = report.get("checks", {}).get("drc")
    if not drc or drc.get("status") not in ("pass", "fail") or not any(i["name"] == "deck" and i["status"] == "pass" for i in drc["items"]):
        cannot(f"the drc check of {run} did not run to its end")
    if not any("density" in i["text"] for i in drc["items"] if i["name"] == "deck"):
        cannot(f"the drc check of {run} ran without the density rules")
    print(f"density_report: {args.label}: signoff {report.get('verdict')}, drc {drc['status']}, {drc.get('seconds', 0):.0f} s")

    # read the deck's own output
    table, area = read_log(run / "drc/density.log")
    markers = read_markers(run / "drc/density.lyrdb", args.top)
    print(f"density_report: {args.label}: {area:,.0f} um2, markers {dict((rule, len(boxes)) for rule, boxes in sorted(markers.items())) or 'none'}")

    # measure every window again and hold the markers to it
    figures = window_figures(args.gds, args.top, kit_rules())
    faults = []
    for name, figure in figures.items():
        if abs(figure["global"] - table[name][0]) > AGREEMENT_PCT:
            faults.append(f"{name} is {figure['global']:.2f}% here and {table[name][0]:.2f}% in the deck's table")
        minimum, maximum = WINDOW_RULES[name][:2]
        for rule, broken in ((minimum, [box for ratio, box in figure["ratios"] if ratio < figure["low"]]),
                             (maximum, [box for ratio, box in figure["ratios"] if ratio > figure["high"]])):
            found = markers.get(rule, [])
            if len(found) != len(broken) or not all(any(same_box(marker, box) for marker in found) for box in broken):
                faults.append(f"{rule}: {len(broken)} windows out of limit here, {len(found)} markers from the deck")
    if faults:
        for fault in faults:
            print(f"density_report: {args.label}: disagrees with the deck: {fault}")
        cannot("the deck's markers and the windows measured here disagree")

    # list every layer against its rules
    rows, broken_maxima, missed_minima = [], [], []
    for name in LAYERS:
        percent, low, high = table[name]
        row = {"layer": name, "global": percent, "global_min": low, "global_max": high}
        if name in figures:
            ratios = [100 * ratio for ratio, _ in figures[name]["ratios"]]
            row |= {"window_min": min(ratios), "window_max": max(ratios),
                    "window_low": 100 * figures[name]["low"], "window_high": 100 * figures[name]["high"]}
        minimum, maximum = GLOBAL_RULES[name]
        window_minimum, window_maximum = WINDOW_RULES.get(name, (None, None))[:2]
        row["markers"] = {rule: len(markers[rule]) for rule in (minimum, maximum, window_minimum, window_maximum) if rule in markers}
        broken_maxima += [rule for rule in (maximum, window_maximum) if rule in markers]
        missed_minima += [rule for rule in (minimum, window_minimum) if rule in markers]
        rows.append(row)
        windows_text = f", windows {row['window_min']:5.2f} to {row['window_max']:5.2f}%" if "window_min" in row else ""
        print(f"density_report: {args.label}: {name:<9} {percent:5.2f}%{windows_text}"
              f"{', markers ' + str(row['markers']) if row['markers'] else ''}")
    others = sorted(set(markers) - {rule for pair in GLOBAL_RULES.values() for rule in pair} - {rule for rules in WINDOW_RULES.values() for rule in rules[:2]})
    broken_maxima += others

    Path(args.json).write_text(json.dumps({"label": args.label, "gds": args.gds, "run": str(run), "verdict": report.get("verdict"),
                                           "drc_seconds": drc.get("seconds"), "area_um2": area, "layers": rows,
                                           "broken_maxima": broken_maxima, "missed_minima": missed_minima}, indent=1))
    if missed_minima:
        print(f"density_report: {args.label}: under a minimum: {', '.join(missed_minima)}")
    if broken_maxima:
        print(f"density_report: {args.label}: FAIL, over a maximum or another density rule: {', '.join(broken_maxima)}")
        sys.exit(1)
    print(f"density_report: {args.label}: no window and no layer over a maximum")


if __name__ == "__main__":
    main()
