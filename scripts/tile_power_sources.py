#!/usr/bin/env python3
# Tile supply feed points

# The tile is fed where the top's TopMetal1 straps cross its Metal5 straps
# and join them through TopVia1, so static drop is judged at those points.
# The geometry is that of flow/stap/floorplan.tcl, flow/stap/pdn.tcl and
# flow/stap_tile/pdn.tcl, for tile 0. The other tiles see the straps shifted
# by 0.48 um each.

TOP_CORE_X = 3.36
TILE_X0 = 585.12
TOP_STRAP_OFFSET = 15.12
TOP_STRAP_WIDTH = 3.0
TOP_STRAP_PITCH = 60.48
TOP_PAIR_STEP = 30.24
TILE_SIDE = 705.6
TILE_STRAP_FIRST = {"VDD": 691.74, "VSS": 676.62}
TILE_STRAP_PITCH = 30.24
TILE_STRAP_COUNT = 23


def crossings(offset):
    first = TOP_CORE_X + TOP_STRAP_OFFSET + TOP_STRAP_WIDTH / 2 + offset
    tile_left = TOP_CORE_X + TILE_X0
    points = []
    x = first
    while x < tile_left + TILE_SIDE:
        if x > tile_left:
            points.append(round(x - tile_left, 2))
        x += TOP_STRAP_PITCH
    return points


def main():
    lines = ["# Tile supply feed points, written by scripts/tile_power_sources.py", "[power]"]
    for index, net in enumerate(("VDD", "VSS")):
        xs = crossings(index * TOP_PAIR_STEP)
        ys = [round(TILE_STRAP_FIRST[net] - row * TILE_STRAP_PITCH, 2) for row in range(TILE_STRAP_COUNT)]
        points = [f'["Metal5", {x}, {y}]' for y in ys for x in xs]
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
        print(f"tile_power_sources: {net}: {len(xs)} crossings on {len(ys)} straps")
    with open("signoff/stap_tile.power.toml", "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
