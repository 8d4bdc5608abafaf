#!/usr/bin/env python3
# Training cell selection

import harness
import stap_model as model


def dropped_cells(block, B, G):
    # Drop cells beyond a line end instead of taking them from the far side.
    start = block * B
    cells = list(range(start - G - 24, start - G)) + list(range(start + B + G, start + B + G + 24))
    return [c for c in cells if 0 <= c < model.CELLS]


def outward_rule(cells, block, B, G):
    # Check each side is a run that starts at its guard band and holds 24 cells unless clipped.
    low, high = block * B - G, block * B + B + G
    left = [c for c in cells if c < low]
    right = [c for c in cells if c >= high]
    left_ok = left == list(range(low - len(left), low))
    right_ok = right == list(range(high, high + len(right)))
    left_room, right_room = max(low, 0), max(model.CELLS - high, 0)
    expected_left = min(left_room, 48 - min(right_room, 24))
    sizes_ok = len(left) == expected_left and len(right) == 48 - expected_left
    return left_ok and right_ok and sizes_ok


def main():
    checker = harness.Checker("training cells")
    select = dropped_cells if checker.broken else model.training_cells

    # every block at every size and guard
    for B in (32, 64):
        for G in (0, 8, 16):
            failures = []
            for block in range(model.CELLS // B):
                cells = select(block, B, G)
                start = block * B
                if len(cells) != 48:
                    failures.append(f"block {block} has {len(cells)} cells")
                if any(start - G <= c < start + B + G for c in cells):
                    failures.append(f"block {block} trains inside its block or guard band")
                if any(c < 0 or c >= model.CELLS for c in cells):
                    failures.append(f"block {block} runs outside the line")
                if len(set(cells)) != len(cells):
                    failures.append(f"block {block} repeats a cell")
                if cells != sorted(cells):
                    failures.append(f"block {block} is not in ascending order")
                if not outward_rule(cells, block, B, G):
                    failures.append(f"block {block} breaks the nearest-first outward rule")
            checker.check(f"B={B} G={G}, {model.CELLS // B} blocks", not failures,
                          "; ".join(failures[:3]))

    # examples of the specification
    examples = [(0, list(range(72, 120))),
                (1, list(range(32, 56)) + list(range(136, 160))),
                (7, list(range(392, 440)))]
    for block, expected in examples:
        cells = select(block, 64, 8)
        checker.check(f"B=64 G=8 block {block} example", cells == expected,
                      f"{cells[0]}..{cells[-1]}" if cells else "empty")

    # the outward rule itself must reject a shifted run
    checker.check("rule rejects cells 376..423 for block 7",
                  not outward_rule(list(range(376, 424)), 7, 64, 8))
    checker.finish()


if __name__ == "__main__":
    main()
