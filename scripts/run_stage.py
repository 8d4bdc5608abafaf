#!/usr/bin/env python3
"""Run one flow stage when the hash of its inputs and settings has changed."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def setup_files(setup):
    # Name every existing file that the block's settings refer to, so that a
    # new view of a macro or a hardened block reruns the stage.
    script = (
        "source [lindex $argv 0]\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {argv argv0 argc env tcl_platform auto_index auto_path}} continue\n"
        "  set values [expr {[array exists ::$name] ? [dict values [array get ::$name]] : [list [set ::$name]]}]\n"
        "  foreach value $values { foreach item $value { if {[file isfile $item]} { puts $item } } }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", setup], input=script,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"run_stage: cannot read {setup}: {result.stderr.strip()}")
    return result.stdout.split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("stage")
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--setup", help="the block's setup.tcl, whose files count as inputs")
    parser.add_argument("--settings", nargs="*", default=[])
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("run_stage: no command")

    build = os.path.join("build", args.block)
    stamp_path = os.path.join(build, "stamps", args.stage + ".json")
    log_path = os.path.join(build, "logs", args.stage + ".log")
    for folder in ("stamps", "logs", "reports"):
        os.makedirs(os.path.join(build, folder), exist_ok=True)

    # hash the inputs
    inputs = list(args.inputs)
    if args.setup:
        inputs = [args.setup] + inputs + setup_files(args.setup)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"run_stage: {args.block} {args.stage}: missing input {' '.join(missing)}")
    stamp = {"files": {path: file_digest(path) for path in dict.fromkeys(inputs)},
             "settings": args.settings,
             "command": command}

    # compare with the last run
    old = None
    if os.path.isfile(stamp_path):
        with open(stamp_path) as stream:
            old = json.load(stream)
    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if old == stamp and outputs_present:
        print(f"[{args.block} {args.stage}] up to date")
        return 0
    if old is None:
        reason = "no earlier run"
    elif not outputs_present:
        reason = "output missing"
    else:
        changed = [path for path, value in stamp["files"].items()
                   if old.get("files", {}).get(path) != value]
        if old.get("settings") != stamp["settings"] or old.get("command") != stamp["command"]:
            changed.append("settings")
        reason = "changed: " + " ".join(changed[:6]) + (" ..." if len(changed) > 6 else "")
    print(f"[{args.block} {args.stage}] running ({reason}), log in {log_path}", flush=True)

    # run the stage
    for path in [stamp_path] + args.outputs:
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, BLOCK=args.block, STAGE=args.stage, TMPDIR="/tmp")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   env=environment, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            if line.startswith(("[flow]", "[ERROR", "Error", "ERROR")):
                print(line, end="", flush=True)
        status = process.wait()
    seconds = time.time() - start

    # record the time
    times_path = os.path.join(build, "reports", "stage_times.txt")
    times = {}
    if os.path.isfile(times_path):
        with open(times_path) as stream:
            for line in stream:
                name, value = line.split()[:2]
                times[name] = value
    times[args.stage] = f"{seconds:.0f}"
    with open(times_path, "w") as stream:
        for name, value in times.items():
            stream.write(f"{name} {value}\n")

    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if status != 0 or missing:
        with open(log_path) as stream:
            tail = stream.readlines()[-25:]
        sys.stdout.write("".join(tail))
        print(f"[{args.block} {args.stage}] FAILED after {seconds:.0f} s (exit {status}"
              + (f", missing {' '.join(missing)}" if missing else "") + ")")
        return 1
    with open(stamp_path, "w") as stream:
        json.dump(stamp, stream, indent=1)
    print(f"[{args.block} {args.stage}] done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
