#!/usr/bin/env python3
"""Floorplan check on broken copies of a placed database."""

import argparse
import os
import re
import subprocess
import sys
import time

# fault, and the check that must fail on it
FAULTS = {
    "flipped_sram": "macros",
    "wide_tile_channel": "tile_channels",
}


def openroad(script, environment, threads, log_path):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp", **environment),
                                    timeout=900).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log_path, errors="replace") as log:
        return status, log.read()


def check(block, database, threads, log_path):
    status, text = openroad("scripts/check_floorplan.tcl", {"BLOCK": block, "PLACE_DB": database},
                            threads, log_path)
    failures = re.findall(r"^FAIL  (\w+):.*$", text, re.M)
    lines = [line for line in text.splitlines() if line.startswith("FAIL  ")]
    summary = re.search(r"^\d+ passed, \d+ failed$", text, re.M)
    return status, failures, lines, summary.group(0) if summary else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("database")
    parser.add_argument("--faults", nargs="+", default=sorted(FAULTS), choices=sorted(FAULTS))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"floorplan_faults: FAIL {args.database} is missing")
        return 1
    work = os.path.join("build", args.block, "floorplan_faults")
    os.makedirs(work, exist_ok=True)
    failed = 0

    # every check passes on the database as built
    start = time.time()
    log_path = os.path.join(work, "clean.log")
    print(f"floorplan_faults: checking {args.database} as built")
    status, failures, lines, summary = check(args.block, args.database, args.threads, log_path)
    if status == 0 and not failures and summary:
        print(f"PASS  clean: {summary} on {args.database} ({time.time() - start:.0f} s)")
    else:
        failed += 1
        print(f"FAIL  clean: exit {status}, {summary or 'no summary'}, see {log_path}")
        for line in lines:
            print(f"      {line}")

    # each broken copy fails its own check and no other
    for fault in args.faults:
        start = time.time()
        expected = FAULTS[fault]
        copy = os.path.join(work, f"{fault}.odb")
        log_path = os.path.join(work, f"{fault}.write.log")
        print(f"floorplan_faults: writing {copy}")
        if os.path.exists(copy):
            os.remove(copy)
        status, text = openroad("scripts/floorplan_faults.tcl",
                                {"BLOCK": args.block, "FAULT": fault, "FAULT_DB": args.database,
                                 "FAULT_OUT": copy}, args.threads, log_path)
        if status != 0 or not os.path.isfile(copy):
            failed += 1
            print(f"FAIL  {fault}: no broken copy (exit {status}), see {log_path}")
            continue
        for line in text.splitlines():
            if line.startswith("[fault] ") and "wrote" not in line:
                print(f"      {line[8:]}")

        log_path = os.path.join(work, f"{fault}.log")
        status, failures, lines, summary = check(args.block, copy, args.threads, log_path)
        if status not in (0, "time-out") and failures == [expected] and summary:
            print(f"PASS  {fault}: {lines[0]} ({time.time() - start:.0f} s)")
        else:
            failed += 1
            print(f"FAIL  {fault}: expected {expected} alone to fail, got exit {status}, "
                  f"failing {' '.join(failures) or 'none'}, {summary or 'no summary'}, see {log_path}")

    total = len(args.faults) + 1
    print(f"floorplan_faults {args.block}: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
