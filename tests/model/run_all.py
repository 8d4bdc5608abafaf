#!/usr/bin/env python3
# Model test runner

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TESTS = ["test_training_cells.py", "test_arith.py", "test_suppression.py"]


def listed_misses():
    misses = {}
    with open(os.path.join(HERE, "misses.txt")) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, reason = line.rstrip("\n").split("\t")
            misses[name] = reason
    return misses


def main():
    passed = failed = 0
    misses = listed_misses()
    seen = set()
    for name in TESTS:
        print(f"== {name}", flush=True)
        result = subprocess.run([sys.executable, os.path.join(HERE, name)] + sys.argv[1:],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        sys.stdout.write(result.stderr)
        for line in result.stdout.splitlines():
            if line.startswith("  FAIL  "):
                for miss in misses:
                    if line[8:].startswith(miss):
                        seen.add(miss)
        lines = result.stdout.strip().splitlines()
        match = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1]) if lines else None

        # count a test that crashed or gave no summary as one failure
        if match is None:
            print(f"  FAIL  {name} gave no summary, exit code {result.returncode}")
            failed += 1
            continue
        passed += int(match.group(1))
        failed += int(match.group(2))
        if result.returncode != 0 and int(match.group(2)) == 0:
            failed += 1
    # hold the failures to the listed misses
    stale = [miss for miss in misses if miss not in seen]
    for miss in stale:
        print(f"  FAIL  listed miss now passes, remove it: {miss}")
    unlisted = failed - len(seen)
    print(f"{len(seen)} failures are listed misses, {unlisted} are not")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if unlisted or stale or "--broken" in sys.argv and failed else 0)


if __name__ == "__main__":
    main()
