#!/usr/bin/env python3
"""Plant each fault in a block's database and expect the flow's stage checks to stop."""

import argparse
import os
import subprocess
import sys
import time

# fault, and the message of the check that must stop on it
FAULTS = {
    "unmatched_name": "warnings while reading",
    "unconstrained_output": "check_setup found problems",
    "unconnected_supply": "supply pins are unconnected",
    "overlapping_cells": "DPL-0033",
    "overlapping_macros": "illegal macro placements",
}


def run(block, database, fault, checks, threads, log_dir):
    log_path = os.path.join(log_dir, f"{fault}.log")
    environment = dict(os.environ, BLOCK=block, FAULT=fault, FAULT_DB=database,
                       FAULT_CHECKS=" ".join(checks), TMPDIR="/tmp")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               "scripts/flow_faults.tcl"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=900)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log_path, errors="replace") as log:
        text = log.read()
    return status, text, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("database")
    parser.add_argument("--checks", nargs="+", required=True,
                        help="stage checks to run after the constraints: setup supplies placement macros")
    parser.add_argument("--faults", nargs="+", required=True, choices=sorted(FAULTS))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"check_faults: FAIL {args.database} is missing")
        return 1
    log_dir = os.path.join("build", args.block, "faults")
    os.makedirs(log_dir, exist_ok=True)
    failed = 0

    # every check passes on the database as built
    start = time.time()
    status, text, log_path = run(args.block, args.database, "clean", args.checks, args.threads, log_dir)
    if status == 0 and "[fault] every check passed" in text:
        print(f"PASS  clean: {' '.join(args.checks)} pass on {args.database} ({time.time() - start:.0f} s)")
    else:
        failed += 1
        print(f"FAIL  clean: the checks stop on {args.database} as built (exit {status}), see {log_path}")

    # each fault stops a check with its own message
    for fault in args.faults:
        start = time.time()
        status, text, log_path = run(args.block, args.database, fault, args.checks, args.threads, log_dir)
        expected = FAULTS[fault]
        lines = [line.strip() for line in text.splitlines() if expected in line]
        if status not in (0, "time-out") and lines and "[fault] every check passed" not in text:
            print(f"PASS  {fault}: the checks stop with '{lines[-1]}' ({time.time() - start:.0f} s)")
        else:
            failed += 1
            print(f"FAIL  {fault}: expected a stop with '{expected}', got exit {status}, see {log_path}")

    total = len(args.faults) + 1
    print(f"check_faults {args.block}: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
