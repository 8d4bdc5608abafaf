#!/usr/bin/env python3
# Sign-off configuration with the density rules

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"density_config: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the block's sign-off configuration")
    parser.add_argument("output", help="the configuration to write, under build/")
    parser.add_argument("--gds", help="GDS to judge in place of files.gds")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    lines = text.splitlines(keepends=True)
    tables = [(number, line.strip()) for number, line in enumerate(lines) if re.match(r"\s*\[[^\[]", line)]

    # find the two tables to change
    def table(name):
        starts = [number for number, line in tables if line == f"[{name}]"]
        if len(starts) != 1:
            fail(f"{args.source} has {len(starts)} [{name}] tables, not one")
        start = starts[0]
        after = [number for number, _ in tables if number > start]
        return start, after[0] if after else len(lines)

    decks_start, decks_end = table("decks")
    if any(re.match(r"\s*density\s*=", line) for line in lines[decks_start:decks_end]):
        fail(f"{args.source} already sets decks.density")

    # switch the density rules on
    changed = list(lines)
    changed.insert(decks_start + 1, "density = true\n")

    # judge another GDS
    if args.gds:
        files_start, files_end = table("files")
        files_start += files_start > decks_start
        files_end += files_end > decks_start
        found = [number for number in range(files_start, files_end) if re.match(r"\s*gds\s*=", changed[number])]
        if len(found) != 1:
            fail(f"{args.source} has no single gds entry under [files]")
        changed[found[0]] = f'gds = "{args.gds}"\n'

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(changed))
    print(f"density_config: wrote {output}, density on" + (f", files.gds {args.gds}" if args.gds else ""))


if __name__ == "__main__":
    main()
