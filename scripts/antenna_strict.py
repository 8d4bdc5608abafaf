#!/usr/bin/env python3
# Stricter antenna rules on a GDS

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

# The kit's deck gives a net the higher limit of Ant.e once a diode over
# 0.16 um2 joins it on any layer. The copy counts each layer's area only
# while no such diode has joined the net below that layer, against the limit
# of Ant.b, so a gate that meets its diode on a higher metal is judged by the
# metal beneath.
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# Ant.a and Ant.c, Ant.b and Ant.e on seven metals, Ant.d and Ant.f on six
# vias, and Ant.g to Ant.i
CATEGORIES = 31


def stop(message, status=2):
    print(f"antenna_strict: {message}")
    sys.exit(status)


def write_deck(source, target):
    """The kit's antenna deck with the stricter diode credit, reading its rules in place."""
    if not source.is_file():
        stop(f"{source} is missing")
    text = source.read_text()
    for old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            stop(f"{source} holds '{old}' {count} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"^( *)script_dir = .*$", rf"\1script_dir = '{source.parent}'", text, flags=re.M)
    if count != 1:
        stop(f"{source} sets script_dir {count} times, not once")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"antenna_strict: wrote {target} from {source}")


def run_deck(deck, gds, topcell, report, log, threads):
    """KLayout on one GDS, with the report removed first."""
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={threads}", "-rd", f"log={log.resolve()}.deck"]
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    print(f"antenna_strict: {deck.name} on {gds} ended with status {status} in {seconds:.0f} s, log {log}")
    return status


def count_markers(report):
    """{category: markers} of a KLayout report that holds every category of the deck."""
    if not report.is_file():
        stop(f"{report} is missing")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        stop(f"{report} cannot be read: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        stop(f"{report} is not a complete KLayout report")
    names = [category.findtext("name", "").strip("'") for category in root.find("categories")]
    if len(names) != CATEGORIES:
        stop(f"{report} holds {len(names)} categories, not the deck's {CATEGORIES}")
    counts = dict.fromkeys(names, 0)
    gates = {}
    for item in root.find("items"):
        name = item.findtext("category", "").strip("'")
        if name not in counts:
            stop(f"{report} has a marker of unknown category '{name}'")
        counts[name] += 1
        values = [value.text or "" for value in item.iter("value")]
        place = next((re.sub(r";.*", ")", text[9:]) for text in values if text.startswith("polygon: ")), "?")
        ratios = [float(text.split()[-1]) for text in values if re.match(r"\[#sum_|\[#m1_ratio", text)]
        gates[place] = max([gates.get(place, 0.0)] + ratios)
    return counts, gates


def judge(report):
    counts, gates = count_markers(report)
    marked = {name: count for name, count in counts.items() if count}
    for name, count in marked.items():
        print(f"antenna_strict: {name}: {count} markers")
    for place, ratio in sorted(gates.items(), key=lambda pair: -pair[1]):
        print(f"antenna_strict: gate at {place} um, highest cumulative metal ratio {ratio:.2f}")
    if marked:
        stop(f"{sum(marked.values())} markers in {len(marked)} of {len(counts)} categories", 1)
    print(f"antenna_strict: no marker in {len(counts)} categories of {report}")


def gate_with_late_diode(path, diode):
    """A gate whose Metal1 plate gives a ratio near 3,800, with a diode joined on Metal2 if asked."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stap")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    activ, poly, cont, metal1, via1, metal2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

    # transistor with a gate of 0.13 um2 and a contacted poly pad
    box(activ, 0, 0, 2, 1)
    box(poly, 0.935, -0.5, 1.065, 1.5)
    box(poly, 0.75, 1.5, 1.25, 2.0)
    box(cont, 0.92, 1.67, 1.08, 1.83)

    # Metal1 plate of 500 um2 on the gate
    box(metal1, 0.5, 1.5, 25.5, 21.5)

    # diode of 1 um2 that reaches the plate only through Metal2
    if diode:
        box(activ, 40, 0, 41, 1)
        box(cont, 40.42, 0.42, 40.58, 0.58)
        box(metal1, 40.2, 0.2, 40.8, 0.8)
        box(via1, 40.405, 0.405, 40.595, 0.595)
        box(metal2, 24.5, 0.2, 40.8, 0.8)
        box(metal1, 24.5, 0.2, 25.5, 1.5)
        box(via1, 24.905, 0.405, 25.095, 0.595)
    layout.write(str(path))


def faults(work, kit_deck, threads):
    """The check on broken inputs: each must be caught."""
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    strict = work / "strict.drc"
    write_deck(kit_deck, strict)
    results = []

    def expect(name, command, wanted, says):
        log = work / f"{name.replace(' ', '_')}.log"
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        caught = status == wanted and says in text
        results.append(caught)
        last = text.strip().splitlines()[-1] if text.strip() else "(no output)"
        print(f"antenna_strict: {name}: {'as expected' if caught else 'NOT as expected'} (exit {status}): {last}")

    me = [PYTHON, __file__, "judge"]

    # The kit's deck credits the late diode, and the stricter copy does not.
    late = work / "late_diode.gds"
    gate_with_late_diode(late, diode=True)
    for label, deck in (("kit", kit_deck), ("strict", strict)):
        report = work / f"late_diode_{label}.lyrdb"
        if run_deck(deck, late, "stap", report, work / f"late_diode_{label}.deck.log", threads) != 0:
            stop(f"the {label} deck failed on {late}")
    expect("late diode, kit deck", me + [work / "late_diode_kit.lyrdb"], 0, "no marker")
    expect("late diode, strict deck", me + [work / "late_diode_strict.lyrdb"], 1, "Ant.b_Metal1")

    # no diode at all: the plate breaks Ant.b in both
    bare = work / "no_diode.gds"
    gate_with_late_diode(bare, diode=False)
    report = work / "no_diode_strict.lyrdb"
    if run_deck(strict, bare, "stap", report, work / "no_diode.deck.log", threads) != 0:
        stop(f"the strict deck failed on {bare}")
    expect("no diode, strict deck", me + [report], 1, "Ant.b_Metal1")

    # reports that a stopped or other run leaves
    expect("missing report", me + [work / "absent.lyrdb"], 2, "is missing")
    cut = work / "cut.lyrdb"
    cut.write_text((work / "late_diode_strict.lyrdb").read_text()[:2000])
    expect("cut report", me + [cut], 2, "cannot be read")
    short = work / "short.lyrdb"
    text = (work / "late_diode_strict.lyrdb").read_text()
    short.write_text(re.sub(r"<category>\s*<name>'?Ant\.a'?</name>.*?</category>", "", text, count=1, flags=re.S))
    expect("category left out", me + [short], 2, "categories")

    missed = results.count(False)
    print(f"antenna_strict: {len(results) - missed} of {len(results)} cases as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["run", "judge", "faults"])
    parser.add_argument("path", type=Path, help="GDS to run on, report to judge, or folder of the faults")
    parser.add_argument("--topcell", default="stap")
    parser.add_argument("--out", type=Path, default=Path("build/antenna_strict"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    kit_deck = DECKS / "antenna.drc"

    if args.command == "judge":
        judge(args.path)
    elif args.command == "faults":
        sys.exit(faults(args.path, kit_deck, args.threads))
    else:
        if not args.path.is_file():
            stop(f"{args.path} is missing")
        deck = args.out / "strict.drc"
        write_deck(kit_deck, deck)
        report = args.out / f"{args.topcell}.lyrdb"
        status = run_deck(deck, args.path, args.topcell, report, args.out / f"{args.topcell}.log", args.threads)
        if status != 0:
            stop(f"the deck stopped with status {status}")
        judge(report)


if __name__ == "__main__":
    main()
