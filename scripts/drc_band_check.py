#!/usr/bin/env python3
# Minimum-area markers of the extra rules at the edge of a hardened block
#
# Sign-off checks the top with each hardened tile as a black box. The GDS that
# its decks read (drc/checked.gds) keeps a band of the tile's shapes along the
# tile's edge, cut at the band's inner line, so that the top's shapes are held
# to the tile's metal. The kit's minimum-area rules (M1.d to M5.d) then mark
# the cut pieces. This script judges each marker of a sign-off drc run again
# on the delivered GDS, where the tile is whole:
#   - every failed rule of the run must be a minimum-area rule, and the drc
#     check may fail on nothing else;
#   - every marker must lie inside a tile instance;
#   - the merged polygon of the marker's layer under the marker, taken through
#     the tile's hierarchy in the delivered GDS, must meet the rule's area.
# The same polygon in checked.gds is measured as well, to show the cut.
# Exit 0 when every marker passes, 1 when one fails, 2 when it cannot judge.

import argparse
import json
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

# the layers that the kit's deck reads for each minimum-area rule
AREA_LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
               "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
AREA_RULE = re.compile(r"^Min\. (\w+) area \(µm²\) = ([0-9.]+)$")
POLYGON = re.compile(r"^polygon: \(([-0-9.,; ]+)\)$")
BOX = re.compile(r"^box: \(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\)$")

# the window around a marker starts here and doubles until the polygon fits
FIRST_WINDOW_UM = 5.0
LAST_WINDOW_UM = 1000.0


def cannot(message):
    print(f"drc_band_check: cannot judge: {message}")
    sys.exit(2)


def read_markers(drc_dir):
    """Every marker of every report: [(file, rule, description, DBox of its shape, DPolygon)]."""
    reports = sorted(drc_dir.glob("*.lyrdb"))
    if not reports:
        cannot(f"no *.lyrdb in {drc_dir}")
    markers = []
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            cannot(f"{report}: {error}")
        descriptions = {}
        for category in root.iter("category"):
            name = category.find("name")
            if name is not None:
                descriptions[name.text] = (category.findtext("description") or "").strip()
        items = root.find("items")
        if items is None:
            cannot(f"{report} has no items section")
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip().strip("'")
            if rule not in descriptions:
                cannot(f"{report}: marker of unknown rule '{rule}'")
            values = [value.text.strip() for value in item.iter("value")]
            if not values:
                cannot(f"{report}: marker of {rule} without a shape")
            for value in values:
                polygon = POLYGON.match(value)
                box = BOX.match(value)
                if polygon:
                    points = [db.DPoint(*map(float, pair.split(","))) for pair in polygon.group(1).split(";")]
                    shape = db.DPolygon(points)
                elif box:
                    shape = db.DPolygon(db.DBox(*map(float, box.groups())))
                else:
                    cannot(f"{report}: marker of {rule} with an unread shape '{value[:80]}'")
                markers.append((report.name, rule, descriptions[rule], shape))
    return markers


def read_run(report_path):
    """The drc check's failed items, and a failure of any other kind."""
    if not report_path.is_file():
        cannot(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        cannot(f"{report_path} has no drc check")
    failed_rules, other = set(), []
    for item in drc.get("items", []):
        if item.get("status") == "pass":
            continue
        name = item.get("name", "")
        if name.startswith("rule/"):
            failed_rules.add(name[len("rule/"):])
        else:
            other.append(f"{name}: {item.get('status')} {item.get('text', '')}")
    return drc.get("status"), failed_rules, other


def polygon_under(layout, cell, layer, marker):
    """Merged polygons of layer under marker (through the hierarchy), each with its area in um2."""
    dbu = layout.dbu
    spot = db.Region(marker.to_itype(dbu))
    window = marker.bbox().enlarged(FIRST_WINDOW_UM, FIRST_WINDOW_UM)
    while True:
        shapes = db.Region(cell.begin_shapes_rec_touching(layer, window.to_itype(dbu)))
        shapes.merge()
        under = shapes.interacting(spot)
        box = under.bbox().to_dtype(dbu)
        if under.is_empty() or (window.contains(box.p1) and window.contains(box.p2)):
            return [polygon.area() * dbu * dbu for polygon in under.each()]
        if window.width() > LAST_WINDOW_UM:
            cannot(f"the polygon under the marker at {marker.bbox()} reaches past {LAST_WINDOW_UM} um")
        window = window.enlarged(window.width(), window.height())


def tile_boxes(layout, top, block):
    """The outline of each instance of the hardened block in the top cell."""
    index = layout.cell_by_name(block) if layout.has_cell(block) else None
    if index is None:
        cannot(f"the delivered GDS has no cell {block}")
    boxes = []
    for instance in top.each_inst():
        if instance.cell_index == index:
            boxes.append(instance.dbbox())
    if not boxes:
        cannot(f"the delivered GDS has no instance of {block} in {top.name}")
    return boxes


def apply_fault(layout, top, block, fault, markers):
    """Break the input on purpose: the check must then fail."""
    first = markers[0]
    if fault == "outside":
        # move the first marker 50 um south of the die, outside every tile
        shift = db.DCplxTrans(0, -(first[3].bbox().bottom + 50.0))
        markers[0] = (first[0], first[1], first[2], shift * first[3])
        return f"marker of {first[1]} moved to {markers[0][3].bbox()}"
    if fault == "small_polygon":
        # cut the tile's own shapes under the first marker to the marker itself
        match = AREA_RULE.match(first[2])
        layer = layout.find_layer(*AREA_LAYERS[match.group(1)])
        tile = layout.cell(layout.cell_by_name(block))
        for instance in top.each_inst():
            if instance.cell_index == tile.cell_index() and instance.dbbox().contains(first[3].bbox().center()):
                local = instance.dcplx_trans.inverted() * first[3]
                break
        else:
            cannot("fault small_polygon: the first marker lies in no tile")
        spot = db.Region(local.to_itype(layout.dbu))
        # vias are cells of their own: flatten those under the spot into the tile
        for instance in list(tile.each_inst()):
            if instance.bbox().touches(local.bbox().to_itype(layout.dbu)):
                instance.flatten(-1)
        shapes = tile.shapes(layer)
        touched = [shape for shape in shapes.each() if not (db.Region(shape.polygon) & spot).is_empty()]
        kept = db.Region()
        for shape in touched:
            kept += db.Region(shape.polygon) & spot
            shapes.erase(shape)
        shapes.insert(kept)
        return f"{len(touched)} shapes of {match.group(1)} in {block} cut to the marker at {first[3].bbox()}"
    cannot(f"unknown fault {fault}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="sign-off output folder of the drc run")
    parser.add_argument("--gds", type=Path, required=True, help="the delivered GDS, tiles merged")
    parser.add_argument("--block", default="stap_tile", help="the hardened block's cell")
    parser.add_argument("--json", type=Path)
    parser.add_argument("--fault", choices=["outside", "small_polygon"])
    args = parser.parse_args()

    status, failed_rules, other = read_run(args.run / "report.json")
    markers = read_markers(args.run / "drc")
    checked_path = args.run / "drc" / "checked.gds"
    for path in (args.gds, checked_path):
        if not path.is_file():
            cannot(f"{path} is missing")

    failures = []
    if other:
        failures += [f"drc item other than a rule failed: {text}" for text in other]
    marked_rules = {rule for _, rule, _, _ in markers}
    if marked_rules != failed_rules:
        failures.append(f"rules with markers {sorted(marked_rules)} differ from the run's failed rules {sorted(failed_rules)}")
    if status not in ("pass", "fail", "pending"):
        failures.append(f"the drc check ended as '{status}'")

    delivered = db.Layout()
    delivered.read(str(args.gds))
    top = delivered.top_cell()
    checked = db.Layout()
    checked.read(str(checked_path))
    checked_top = checked.top_cell()
    tiles = tile_boxes(delivered, top, args.block)
    print(f"drc_band_check: {len(markers)} markers of {len(marked_rules)} rules in {args.run / 'drc'}, "
          f"{len(tiles)} instances of {args.block} in {args.gds}")
    if args.fault:
        if not markers:
            cannot(f"fault {args.fault} needs a marker to break")
        print(f"drc_band_check: fault {args.fault}: {apply_fault(delivered, top, args.block, args.fault, markers)}")

    results = []
    for report, rule, description, shape in markers:
        match = AREA_RULE.match(description)
        where = shape.bbox()
        record = {"report": report, "rule": rule, "box": [where.left, where.bottom, where.right, where.top]}
        if not match or match.group(1) not in AREA_LAYERS:
            failures.append(f"{rule} at {where}: not a minimum-area rule ('{description}')")
            results.append(record | {"verdict": "fail"})
            continue
        layer_name, minimum = match.group(1), float(match.group(2))
        inside = [box for box in tiles if box.contains(where.p1) and box.contains(where.p2)]
        delivered_layer = delivered.find_layer(*AREA_LAYERS[layer_name])
        checked_layer = checked.find_layer(*AREA_LAYERS[layer_name])
        if delivered_layer is None or checked_layer is None:
            cannot(f"{layer_name} is missing from a GDS")
        areas = polygon_under(delivered, top, delivered_layer, shape)
        cut = polygon_under(checked, checked_top, checked_layer, shape)
        record |= {"layer": layer_name, "minimum_um2": minimum, "delivered_um2": areas, "checked_um2": cut,
                   "in_tile": bool(inside)}
        problems = []
        if not inside:
            problems.append(f"outside every {args.block}")
        if not areas:
            problems.append(f"no {layer_name} under it in the delivered GDS")
        elif min(areas) < minimum:
            problems.append(f"delivered polygon of {min(areas):.4f} um2 under the minimum")
        record["verdict"] = "fail" if problems else "pass"
        results.append(record)
        text = (f"{rule} at ({where.left:.2f}, {where.bottom:.2f}): delivered "
                f"{', '.join(f'{area:.4f}' for area in areas) or 'none'} um2, in checked.gds "
                f"{', '.join(f'{area:.4f}' for area in cut) or 'none'} um2, minimum {minimum}")
        if problems:
            failures.append(f"{text}: {'; '.join(problems)}")
        else:
            print(f"drc_band_check: pass: {text}")

    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps({"run": str(args.run), "gds": str(args.gds), "fault": args.fault,
                                         "markers": results, "failures": failures}, indent=1) + "\n")
    for failure in failures:
        print(f"drc_band_check: FAIL: {failure}")
    passed = len(results) - sum(record["verdict"] == "fail" for record in results)
    print(f"drc_band_check: {passed} of {len(results)} markers pass on the delivered GDS, "
          f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
