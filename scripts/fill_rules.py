#!/usr/bin/env python3
# Fill rules for the layers that a block owns

import json
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: fill_rules.py PLATFORM_FILL_JSON OUTPUT LAYER ...", file=sys.stderr)
        sys.exit(2)
    source, output, layers = sys.argv[1], sys.argv[2], sys.argv[3:]
    rules = json.load(open(source))
    missing = [layer for layer in layers if layer not in rules["layers"]]
    if missing:
        print(f"fill_rules: {source} has no rules for {' '.join(missing)}", file=sys.stderr)
        sys.exit(2)
    left = sorted(set(rules["layers"]) - set(layers))
    rules["layers"] = {name: value for name, value in rules["layers"].items() if name in layers}
    with open(output, "w") as stream:
        json.dump(rules, stream, indent=4)
    print(f"fill_rules: {output} fills {' '.join(layers)}, leaves {' '.join(left) or 'nothing'}")


if __name__ == "__main__":
    main()
