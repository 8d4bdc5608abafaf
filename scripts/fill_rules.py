#!/usr/bin/env python3
# Fill rules for the layers that a block owns

import json
import os
import re
import sys
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# fill shapes of Metal1 to Metal5, long side first, tried in this order
SHAPES = [(5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)]

# space between fill shapes, and from fill to other metal
# Metal2 and Metal3 carry most of the tile's routing and reach 25% in every
# window over the tiles only this close to the wires. The other metals keep
# the platform's spacing, so that their wires see no nearer fill than before.
SPACING = {"Metal1": (1.2, 1.0), "Metal2": (0.6, 0.42), "Metal3": (0.6, 0.42), "Metal4": (1.2, 1.0), "Metal5": (1.2, 1.0)}


def fail(message):
    print(f"fill_rules: {message}", file=sys.stderr)
    sys.exit(2)


def kit_limits():
    """The kit's fill rules of Metal1 to Metal5: (minimum width, maximum width, fill space, space to metal)."""
    decks = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    values, maximal = decks / "sg13g2_tech_default.json", decks / "sg13g2_maximal.drc"
    for path in (values, maximal):
        if not path.is_file():
            fail(f"{path} is missing")
    rules = json.loads(values.read_text())["drc_rules"]
    text = maximal.read_text()
    limits = {}
    for number, name in enumerate(METALS, 1):
        # MnFil.a1 and MnFil.b are written into the deck, not read from the JSON.
        width = re.search(rf"Metal{number}_filler\.ext_width\(([\d.]+)\.um\)", text)
        space = re.search(rf"Metal{number}_filler\.ext_space\(([\d.]+)\.um\)", text)
        if not width or not space or "MFil_a2" not in rules or "MFil_c" not in rules:
            fail(f"cannot read the M{number}Fil rules from {maximal} and {values}")
        limits[name] = (float(width[1]), float(rules["MFil_a2"]), float(space[1]), float(rules["MFil_c"]))
    return limits


def metal_rules(rules, name, limits):
    smallest, largest, fill_space, metal_space = limits[name]
    for width, height in SHAPES:
        if min(width, height) < smallest or max(width, height) > largest:
            fail(f"{name} fill of {width:g} x {height:g} um is outside the kit's {smallest:g} to {largest:g} um")
    to_fill, to_metal = SPACING[name]
    if to_fill < fill_space:
        fail(f"{name} fill space {to_fill:g} um is under the kit's {fill_space:g} um")
    if to_metal < metal_space:
        fail(f"{name} space from fill to metal {to_metal:g} um is under the kit's {metal_space:g} um")
    shapes = rules["non-opc"]
    shapes["width"] = [width for width, _ in SHAPES]
    shapes["height"] = [height for _, height in SHAPES]
    shapes["space_to_fill"] = to_fill
    shapes["space_to_non_fill"] = to_metal


def main():
    if len(sys.argv) < 4:
        print("usage: fill_rules.py PLATFORM_FILL_JSON OUTPUT LAYER ...", file=sys.stderr)
        sys.exit(2)
    source, output, layers = sys.argv[1], sys.argv[2], sys.argv[3:]
    rules = json.load(open(source))
    missing = [layer for layer in layers if layer not in rules["layers"]]
    if missing:
        fail(f"{source} has no rules for {' '.join(missing)}")
    left = sorted(set(rules["layers"]) - set(layers))
    rules["layers"] = {name: value for name, value in rules["layers"].items() if name in layers}

    # take smaller shapes and closer spacing on Metal1 to Metal5
    limits = kit_limits()
    for name in layers:
        if name in METALS:
            metal_rules(rules["layers"][name], name, limits)

    with open(output, "w") as stream:
        json.dump(rules, stream, indent=4)
    spaces = ", ".join(f"{name} {SPACING[name][0]:g} and {SPACING[name][1]:g} um" for name in layers if name in METALS)
    print(f"fill_rules: {output} fills {' '.join(layers)}, leaves {' '.join(left) or 'nothing'}"
          + (f"; space to fill and to metal {spaces}" if spaces else ""))


if __name__ == "__main__":
    main()
