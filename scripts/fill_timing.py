#!/usr/bin/env python3
"""Timing of a signed-off level with its metal fill in the parasitics.

Extracts the level's final database with the fill as grounded metal
(scripts/fill_timing_extract.tcl), times every mode and corner on that SPEF
(scripts/fill_timing_sta.tcl), and compares the slack of every endpoint with
sign-off's. With --baseline it first extracts and times the same database
with the fill left as it is, and requires that timing to equal sign-off's,
so that the shift is the fill's alone.

Exit status: 0 when every endpoint keeps a slack of zero or more with the
fill in, 1 when one does not, 2 when a run breaks or a result cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = {"max": "setup", "min": "hold"}


class Broken(Exception):
    """A run that failed or a file that could not be read."""


def run(command, env, log):
    with open(log, "w") as stream:
        status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-5:]
        raise Broken(f"{' '.join(command[-1:])} exited with {status}, log {log}: " + " | ".join(tail))


def openroad(threads):
    return ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit"]


def extract(args, fill, folder, fault_nets=()):
    os.makedirs(folder, exist_ok=True)
    env = dict(os.environ, FILL_DB=args.db, FILL_MODE=fill, FILL_OUT=folder)
    if fault_nets:
        env["FILL_FAULT_NETS"] = " ".join(fault_nets)
    run(openroad(args.threads) + ["scripts/fill_timing_extract.tcl"], env, os.path.join(folder, "extract.log"))
    return folder


def time_level(args, spef_folder, mode, corner, out, report_to=()):
    env = dict(os.environ, FILL_LEVEL=args.level, FILL_MODE_NAME=mode, FILL_CORNER=corner,
               FILL_DB=args.db, FILL_SPEF=os.path.join(spef_folder, corner + ".spef"), FILL_OUT=out)
    if report_to:
        env["FILL_REPORT_TO"] = " ".join(report_to)
    run(openroad(1) + ["scripts/fill_timing_sta.tcl"], env, out + ".log")
    return out


def read_own(path):
    """Worst slack of each endpoint and side from a session's table."""
    slacks = {}
    if not os.path.isfile(path):
        raise Broken(f"missing {path}")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in SIDES:
                raise Broken(f"{path}:{number}: unparsed line {line.strip()!r}")
            key = (fields[0], fields[1])
            value = float(fields[2])
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        raise Broken(f"{path} holds no slack")
    return slacks


def read_signoff(path):
    """Worst slack of each endpoint and side from sign-off's timing table."""
    slacks = {}
    if not os.path.isfile(path):
        raise Broken(f"missing sign-off table {path}")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in SIDES:
                raise Broken(f"{path}:{number}: unparsed slack line {line.strip()!r}")
            key = (fields[1], fields[5])
            value = float(fields[4])
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        raise Broken(f"{path} holds no slack line")
    return slacks


def net_caps(path):
    """Total capacitance of each net in a SPEF, in its C_UNIT."""
    names = {}
    caps = {}
    unit = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1])
            elif line.startswith("*D_NET"):
                fields = line.split()
                caps[fields[1]] = float(fields[2])
            elif re.match(r"^\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if unit is None or not caps:
        raise Broken(f"{path} has no C_UNIT line or no net")
    return {names.get(key, key).replace("\\", ""): value * unit for key, value in caps.items()}


def path_nets(path):
    """Nets of the first path in a report of full paths, in order, each once."""
    nets = []
    if not os.path.isfile(path):
        raise Broken(f"missing {path}")
    with open(path) as stream:
        for line in stream:
            if line.startswith("Startpoint") and nets:
                break
            match = re.search(r"\s(\S+) \(net\)\s*$", line)
            if match and match.group(1).replace("\\", "") not in nets:
                nets.append(match.group(1).replace("\\", ""))
    return nets


def compare(reference, own):
    missing = sorted(set(reference) - set(own))
    extra = sorted(set(own) - set(reference))
    return missing, extra, {key: own[key] - reference[key] for key in reference if key in own}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True, help="the level's final database")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4, help="threads of each extraction")
    parser.add_argument("--baseline", action="store_true",
                        help="also time the fill as it is, which must equal sign-off's timing")
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="largest slack difference in ns between the baseline and sign-off")
    parser.add_argument("--fault-nets", nargs="*", default=[],
                        help="lay grounded metal at minimum spacing beside these nets")
    args = parser.parse_args()
    label = f"fill_timing {args.level}"
    os.makedirs(args.work, exist_ok=True)
    report_path = os.path.join(args.work, "report.txt")
    verdict_path = os.path.join(args.work, "verdict.txt")
    for path in (report_path, verdict_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        for path in [args.db] + [os.path.join(args.signoff, "parasitics", "typ_1p20V_25C.spef")]:
            if not os.path.isfile(path):
                raise Broken(f"missing {path}")
        corners = [CORNERS[name] for name in args.corners]
        cases = [(mode, corner) for mode in args.modes for corner in corners]
        signoff = {case: read_signoff(os.path.join(args.signoff, "timing", case[0], case[1], "sta.tsv"))
                   for case in cases}

        # extract
        fills = ["grounded"] + (["none"] if args.baseline else [])
        with ThreadPoolExecutor(max_workers=len(fills)) as pool:
            folders = dict(zip(fills, pool.map(
                lambda fill: extract(args, fill, os.path.join(args.work, fill), args.fault_nets), fills)))

        # time
        jobs = [(fill, mode, corner) for fill in fills for mode, corner in cases]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            outs = dict(zip(jobs, pool.map(
                lambda job: time_level(args, folders[job[0]], job[1], job[2],
                                       os.path.join(args.work, job[0], f"{job[1]}_{job[2]}")), jobs)))
        own = {job: read_own(out + ".tsv") for job, out in outs.items()}

        # the baseline must equal sign-off
        lines = []
        if args.baseline:
            lines.append("Fill as it is (the extraction reads none of it) against sign-off")
            for case in cases:
                missing, extra, shift = compare(signoff[case], own[("none",) + case])
                largest = max(abs(value) for value in shift.values())
                lines.append(f"  {case[0]:6} {case[1]:16} endpoints {len(shift):6}, "
                             f"missing {len(missing)}, extra {len(extra)}, largest difference {largest * 1000:.2f} ps")
                if missing or extra or largest > args.tolerance:
                    raise Broken(f"timing of the fill as it is differs from sign-off at {case}: {len(missing)} "
                                 f"missing, {len(extra)} extra endpoints, largest difference {largest:.6f} ns")
            lines.append("")

        # compare with sign-off
        table = []
        worst_setup = worst_hold = None
        largest_loss = {"max": None, "min": None}
        negative = 0
        for case in cases:
            missing, extra, shift = compare(signoff[case], own[("grounded",) + case])
            if missing or extra:
                raise Broken(f"endpoints differ from sign-off's at {case}: {len(missing)} missing "
                             f"({', '.join(key[1] for key in missing[:3])}), {len(extra)} extra")
            row = [case]
            for side in ("max", "min"):
                keys = [key for key in shift if key[0] == side]
                if not keys:
                    raise Broken(f"no {SIDES[side]} endpoint at {case}")
                ref = min(signoff[case][key] for key in keys)
                fill = min(own[("grounded",) + case][key] for key in keys)
                loss_key = min(keys, key=lambda key: shift[key])
                gain = max(shift[key] for key in keys)
                negative += sum(1 for key in keys if own[("grounded",) + case][key] < 0)
                row += [ref, fill, shift[loss_key], gain]
                if largest_loss[side] is None or shift[loss_key] < largest_loss[side][0]:
                    largest_loss[side] = (shift[loss_key], case, loss_key[1],
                                          signoff[case][loss_key], own[("grounded",) + case][loss_key])
                if side == "max":
                    worst_setup = fill if worst_setup is None else min(worst_setup, fill)
                else:
                    worst_hold = fill if worst_hold is None else min(worst_hold, fill)
            table.append(row)

        # the nets beside the fill
        caps_none = net_caps(os.path.join(args.signoff, "parasitics", "typ_1p20V_25C.spef"))
        caps_fill = net_caps(os.path.join(folders["grounded"], "typ_1p20V_25C.spef"))
        common = [name for name in caps_none if name in caps_fill]
        if len(common) != len(caps_none):
            raise Broken(f"{len(caps_none) - len(common)} nets of sign-off's SPEF are missing with the fill")
        total_none = sum(caps_none[name] for name in common)
        total_fill = sum(caps_fill[name] for name in common)
        added = sorted(common, key=lambda name: caps_fill[name] - caps_none[name], reverse=True)

        # the paths of the largest losses
        traced = []
        for side in ("max", "min"):
            loss = largest_loss[side]
            out = os.path.join(args.work, "grounded", f"trace_{side}")
            time_level(args, folders["grounded"], loss[1][0], loss[1][1], out, report_to=[side, loss[2]])
            nets = path_nets(out + ".paths.txt")
            if not nets:
                raise Broken(f"no net in the traced path {out}.paths.txt")
            traced.append((side, loss, nets))
    except Broken as error:
        message = f"{label}: ERROR {error}"
        print(message)
        with open(verdict_path, "w") as stream:
            stream.write(message + "\n")
        return 2

    verdict = "PASS" if negative == 0 and worst_setup >= 0 and worst_hold >= 0 else "FAIL"
    lines = [f"Timing of {args.level} with its metal fill as grounded metal", "",
             "Inputs", f"  database {args.db}", f"  sign-off {args.signoff}",
             f"  fault nets: {' '.join(args.fault_nets) if args.fault_nets else 'none'}", ""] + lines
    with open(os.path.join(folders["grounded"], "extract.txt")) as stream:
        lines.append("Extraction with the fill")
        lines += ["  " + line.rstrip() for line in stream]
    lines.append(f"  total net capacitance at typical: {total_none * 1000:.1f} fF without, "
                 f"{total_fill * 1000:.1f} fF with the fill (+{(total_fill / total_none - 1) * 100:.1f}%)")
    lines.append("")
    lines.append("Worst slack in ns: sign-off, with the fill, the largest loss and the largest gain of one endpoint")
    lines.append(f"  {'mode':6} {'corner':16} {'setup':>8} {'fill':>8} {'loss':>8} {'gain':>8}"
                 f" {'hold':>8} {'fill':>8} {'loss':>8} {'gain':>8}")
    for row in table:
        (mode, corner), values = row[0], row[1:]
        lines.append(f"  {mode:6} {corner:16} " + " ".join(f"{value:8.3f}" for value in values))
    lines.append(f"  endpoints with negative slack with the fill: {negative}")
    lines.append("")
    lines.append("Largest loss of one endpoint and the nets of its path with the fill (capacitance at typical, fF)")
    for side, loss, nets in traced:
        shift, (mode, corner), endpoint, before, after = loss
        lines.append(f"  {SIDES[side]} {mode} {corner} {endpoint}: {before:.3f} -> {after:.3f} ns "
                     f"({shift * 1000:+.1f} ps)")
        for name in nets:
            if name in caps_none and name in caps_fill:
                lines.append(f"    {name:40} {caps_none[name] * 1000:8.2f} {caps_fill[name] * 1000:8.2f}"
                             f" {(caps_fill[name] - caps_none[name]) * 1000:+8.2f}")
            else:
                lines.append(f"    {name:40} (no parasitics)")
    lines.append("")
    lines.append("Nets that gain the most capacitance at typical (fF): without, with the fill, added")
    for name in added[:15]:
        lines.append(f"  {name:40} {caps_none[name] * 1000:8.2f} {caps_fill[name] * 1000:8.2f}"
                     f" {(caps_fill[name] - caps_none[name]) * 1000:+8.2f}")
    lines.append("")
    message = (f"{label}: {verdict} worst setup {worst_setup:.3f} hold {worst_hold:.3f} ns with the fill, "
               f"largest loss setup {largest_loss['max'][0] * 1000:+.1f} ps hold {largest_loss['min'][0] * 1000:+.1f} ps, "
               f"negative endpoints {negative}")
    lines.append(message)
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(verdict_path, "w") as stream:
        stream.write(message + "\n")
    print(message)
    print(f"{label}: report in {report_path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
