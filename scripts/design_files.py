#!/usr/bin/env python3
"""RTL file order of a design."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
STRINGS = re.compile(r'"(?:\\.|[^"\\])*"')
DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
PACKAGE_USE = re.compile(r"\b(\w+)\s*::")


def read_units():
    """Map each declared module or package to its file, and each file to its text."""
    owner = {}
    kinds = {}
    texts = {}
    for path in sorted(RTL.glob("*.sv")):
        text = STRINGS.sub('""', COMMENTS.sub(" ", path.read_text()))
        texts[path] = text
        for kind, name in DECLARATION.findall(text):
            if name in owner:
                sys.exit(f"design_files: {name} is declared in {owner[name].name} and {path.name}")
            owner[name] = path
            kinds[path] = "package" if kind == "package" else kinds.get(path, "module")
    return owner, kinds, texts


def dependencies(path, text, owner):
    """Files whose packages or modules this file uses."""
    found = set()
    for name in PACKAGE_USE.findall(text):
        if name in owner and owner[name] != path:
            found.add(owner[name])
    for name, other in owner.items():
        if other == path:
            continue
        # an instance: the module's name, an optional parameter list, then an instance name and '('
        if re.search(rf"(?<![\w$.]){re.escape(name)}\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", text):
            found.add(other)
    return found


def order(top):
    owner, kinds, texts = read_units()
    if top not in owner:
        sys.exit(f"design_files: no module {top} under rtl/")
    needs = {path: dependencies(path, text, owner) for path, text in texts.items()}

    # collect what the top reaches
    reached = set()
    stack = [owner[top]]
    while stack:
        path = stack.pop()
        if path in reached:
            continue
        reached.add(path)
        stack.extend(needs[path])

    # sort packages first, then modules, each after its dependencies
    result = []
    done = set()

    def visit(path, trail):
        if path in done:
            return
        if path in trail:
            sys.exit("design_files: circular dependency " + " -> ".join(p.name for p in trail + [path]))
        for other in sorted(needs[path], key=lambda p: p.name):
            visit(other, trail + [path])
        done.add(path)
        result.append(path)

    for kind in ("package", "module"):
        for path in sorted(reached, key=lambda p: p.name):
            if kinds.get(path) == kind:
                visit(path, [])
    return [str(path.relative_to(ROOT)) for path in result], needs


def check(design_file):
    design = json.loads(Path(design_file).read_text())
    files = design.get("files") or []
    wanted, needs = order(design["top"])
    errors = []
    missing = [name for name in wanted if name not in files]
    extra = [name for name in files if name not in wanted]
    errors += [f"{name} is needed by {design['top']} but not listed" for name in missing]
    errors += [f"{name} is listed but {design['top']} does not use it" for name in extra]
    if len(set(files)) != len(files):
        errors.append("a file is listed twice")

    # every file must come after the files it uses
    position = {name: index for index, name in enumerate(files)}
    for name in files:
        path = ROOT / name
        for other in needs.get(path, ()):
            other_name = str(other.relative_to(ROOT))
            if other_name in position and position[other_name] > position[name]:
                errors.append(f"{name} comes before {other_name}, which it uses")
    return errors


def main():
    parser = argparse.ArgumentParser(
        description="Print the rtl/*.sv files that a top needs, packages first and each after what it uses, "
        "or check the files list of a design JSON against that order.")
    parser.add_argument("--top", default="stap")
    parser.add_argument("--check", metavar="DESIGN_JSON", help="exit 1 if its files miss, add or misorder one")
    args = parser.parse_args()

    if not args.check:
        print(json.dumps(order(args.top)[0], indent=2))
        return 0

    print(f"design_files: checking {args.check}")
    errors = check(args.check)
    for error in errors:
        print(f"design_files: {args.check}: {error}")
    print(f"design_files: {'FAIL' if errors else 'PASS'} {args.check}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
