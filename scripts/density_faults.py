#!/usr/bin/env python3
# Density checks on broken inputs

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run([str(word) for word in command], stdout=stream, stderr=subprocess.STDOUT).returncode


def small_die(path, metal2_blocks, width=2100.0, height=1300.0):
    """A top cell with a boundary and Metal2 squares at given places, in um."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stap")
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, width, height))
    for x, y, size in metal2_blocks:
        top.shapes(layout.layer(10, 0)).insert(db.DBox(x, y, x + size, y + size))
    layout.write(str(path))


def deck(gds, folder):
    """The kit's density deck, laid out as signoff leaves it."""
    (folder / "drc").mkdir(parents=True, exist_ok=True)
    command = ["klayout", "-b", "-r", KIT / "tech/drc/rule_decks/density.drc", "-rd", f"input={gds.resolve()}",
               "-rd", "topcell=stap", "-rd", f"report={(folder / 'drc/density.lyrdb').resolve()}", "-rd", "threads=1",
               "-rd", "run_mode=deep", "-rd", f"log={os.devnull}",
               "-rd", f"drc_json={KIT / 'python/sg13g2_pycell_lib/sg13g2_tech_mod.json'}",
               "-rd", f"drc_json_default={KIT / 'tech/drc/rule_decks/sg13g2_tech_default.json'}"]
    if run(command, folder / "drc/density.log") != 0 or not (folder / "drc/density.lyrdb").is_file():
        sys.exit(f"density_faults: the kit's deck failed on {gds}, see {folder}/drc/density.log")
    # the verdict of a run that ran the deck
    drc = {"status": "fail", "seconds": 0, "items": [{"name": "deck", "status": "pass", "text": "ran 0 KLayout rules, density"}]}
    (folder / "report.json").write_text(json.dumps({"verdict": "FAIL", "checks": {"drc": drc}}))


def report(folder, gds, log):
    return run([PYTHON, "scripts/density_report.py", "--run", folder, "--gds", gds, "--label", "fault",
                "--json", folder / "figures.json"], log)


def main():
    work = Path(sys.argv[1] if len(sys.argv) > 1 else "build/density/faults")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    results = []

    def expect(name, status, wanted, log, says=""):
        text = Path(log).read_text()
        caught = status == wanted and says in text
        results.append(caught)
        last = text.strip().splitlines()[-1] if text.strip() else "(no output)"
        print(f"density_faults: {name}: {'caught' if caught else 'NOT caught'} (exit {status}): {last}")

    # A die of 2100 by 1300 um has a right column and a top row of windows.
    # Metal2 fills one corner window to 90% and leaves the rest empty.
    dense = work / "dense.gds"
    small_die(dense, [(1300 + 40, 500 + 40, 760), (1300, 500, 10)])
    dense_run = work / "dense"
    deck(dense, dense_run)
    expect("window over its maximum", report(dense_run, dense, work / "dense.log"), 1, work / "dense.log", "M2Fil.k")

    # The same markers against another layout must disagree.
    other = work / "other.gds"
    small_die(other, [(0, 0, 790)])
    expect("markers of another layout", report(dense_run, other, work / "other.log"), 2, work / "other.log", "disagree")

    # a run without its report
    expect("missing report", report(work / "absent", dense, work / "absent.log"), 2, work / "absent.log", "missing")

    # a log cut before the table
    cut = work / "cut"
    shutil.copytree(dense_run, cut)
    text = (cut / "drc/density.log").read_text()
    (cut / "drc/density.log").write_text(text[:text.index("Density Report")])
    expect("log without the table", report(cut, dense, work / "cut.log"), 2, work / "cut.log", "does not reach")

    # a report that cannot be parsed
    broken = work / "broken"
    shutil.copytree(dense_run, broken)
    (broken / "drc/density.lyrdb").write_text("<report-database><items>")
    expect("unreadable marker file", report(broken, dense, work / "broken.log"), 2, work / "broken.log", "cannot be parsed")

    # a run without the density rules
    plain = work / "plain"
    shutil.copytree(dense_run, plain)
    verdict = json.loads((plain / "report.json").read_text())
    verdict["checks"]["drc"]["items"][0]["text"] = "ran 590 KLayout rules"
    (plain / "report.json").write_text(json.dumps(verdict))
    expect("run without density", report(plain, dense, work / "plain.log"), 2, work / "plain.log", "without the density rules")

    # a filled copy that lost a drawn shape
    marked, filled = work / "marked.gds", work / "filled.gds"
    run([PYTHON, "scripts/density_fill.py", "mark", dense, marked], work / "mark.log")
    layout = db.Layout()
    layout.read(str(marked))
    layout.top_cell().shapes(layout.layer(10, 0)).clear()
    layout.write(str(filled))
    status = run([PYTHON, "scripts/density_fill.py", "strip", filled, work / "stripped.gds", "--delivered", dense], work / "strip.log")
    expect("fill that removed a shape", status, 1, work / "strip.log", "other shapes")

    # a filled copy without the marks
    status = run([PYTHON, "scripts/density_fill.py", "strip", dense, work / "stripped.gds", "--delivered", dense], work / "unmarked.log")
    expect("fill without the marks", status, 1, work / "unmarked.log", "not one")

    # a configuration without a [decks] table
    bare = work / "bare.toml"
    bare.write_text('name = "stap"\n[files]\ngds = "x.gds"\n')
    status = run([sys.executable, "scripts/density_config.py", bare, work / "bare_out.toml"], work / "config.log")
    expect("configuration without [decks]", status, 1, work / "config.log", "[decks]")

    print(f"density_faults: {sum(results)} of {len(results)} caught")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
