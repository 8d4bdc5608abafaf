#!/usr/bin/env python3
# Chip-level routing trial of the hand-off abstract

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2")
PLATFORM_FILES = ("lef/sg13g2_tech.lef", "lef/sg13g2_stdcell.lef", "make_tracks.tcl")
SESSION = "scripts/handoff_route_check.tcl"
FAULTS = ("pin_in_obstruction", "pin_overlap", "strap_without_via")
FAULT_DEPTH_UM = 20.0
# The piece lies between two straps of the block and, with the margin,
# between two TopMetal2 stripes of the wrapper.
ORPHAN_STRAP_UM = (30.0, 100.0, 33.0, 110.0)
# The margin is a multiple of 3.36 um, the least common multiple of the 0.48
# and 0.42 um track pitches, so the block's pins keep their place on either
# track set.
MARGIN_UM = 80.64


def progress(message):
    print(f"handoff route check: {message}", flush=True)


def error(message):
    print(f"handoff route check: ERROR {message}", flush=True)
    sys.exit(2)


def read_pins(path):
    # Signal pins with their direction and PORT rectangles, and the supply pins.
    pins = {}
    supplies = []
    name = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                name = match.group(1)
                pins[name] = {"direction": None, "use": None, "rects": []}
                continue
            if name is None:
                continue
            match = re.match(r"\s*DIRECTION\s+(\w+)", line)
            if match:
                pins[name]["direction"] = match.group(1).lower()
            match = re.match(r"\s*USE\s+(\w+)", line)
            if match:
                pins[name]["use"] = match.group(1)
            if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
                name = None
    signals = {}
    for pin, entry in pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
        elif entry["use"] == "SIGNAL" and entry["direction"] in ("input", "output"):
            signals[pin] = entry["direction"]
        else:
            error(f"{path}: pin {pin} has use {entry['use']} and direction {entry['direction']}")
    return signals, supplies


def pin_rect(lines, pin):
    # The line index and coordinates of a pin's one rectangle.
    inside = False
    found = None
    for index, line in enumerate(lines):
        if re.match(rf"\s*PIN\s+{re.escape(pin)}\s*$", line):
            inside = True
        elif inside and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            inside = False
        elif inside:
            match = re.match(r"\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\s*;\s*$", line)
            if match:
                if found is not None:
                    error(f"pin {pin} has more than one rectangle")
                found = (index, *(float(match.group(number)) for number in range(1, 5)))
    if found is None:
        error(f"no rectangle of pin {pin}")
    return found


def rect_line(x0, y0, x1, y1):
    return f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def write_broken_lef(source, target, fault, pin):
    # Break a copy of the abstract in one way and say how.
    with open(source) as stream:
        lines = stream.read().split("\n")
    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        error(f"{source} has no SIZE")
    index, x0, y0, x1, y1 = pin_rect(lines, pin)
    distances = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
    edge = min(distances, key=distances.get)

    # move the pin inward from its edge, into the obstruction
    if fault == "pin_in_obstruction":
        dx = {"west": FAULT_DEPTH_UM, "east": -FAULT_DEPTH_UM}.get(edge, 0.0)
        dy = {"south": FAULT_DEPTH_UM, "north": -FAULT_DEPTH_UM}.get(edge, 0.0)
        lines[index] = rect_line(x0 + dx, y0 + dy, x1 + dx, y1 + dy)
        message = (f"{pin} moved {FAULT_DEPTH_UM:g} um in from the {edge} edge to ({x0 + dx:.2f}, {y0 + dy:.2f}) um "
                   f"of the block")

    # lay the next pin of the edge half over this one
    elif fault == "pin_overlap":
        along = 1 if edge in ("west", "east") else 0
        neighbours = []
        for other in re.findall(r"^\s*PIN\s+(\S+)\s*$", "\n".join(lines), re.M):
            if other in (pin, "VDD", "VSS"):
                continue
            other_index, *rect = pin_rect(lines, other)
            if abs(rect[1 - along] - (x0, y0)[1 - along]) < 0.001:
                neighbours.append((abs(rect[along] - (x0, y0)[along]), other, other_index, rect))
        if not neighbours:
            error(f"no other pin on the {edge} edge beside {pin}")
        _, other, other_index, rect = min(neighbours)
        shift = [0.0, 0.0]
        shift[along] = (x0, y0)[along] + ((x1 - x0, y1 - y0)[along] / 2.0) - rect[along]
        lines[other_index] = rect_line(rect[0] + shift[0], rect[1] + shift[1], rect[2] + shift[0], rect[3] + shift[1])
        message = f"{other} moved half over {pin}"

    # add a short VDD piece that no TopMetal2 stripe of the wrapper crosses
    elif fault == "strap_without_via":
        for number, line in enumerate(lines):
            if re.match(r"\s*PIN\s+VDD\s*$", line):
                break
        else:
            error(f"{source} has no VDD pin")
        while not re.match(r"\s*LAYER\s+TopMetal1\s*;", lines[number]):
            number += 1
        lines.insert(number + 1, rect_line(*ORPHAN_STRAP_UM))
        message = "a VDD TopMetal1 piece added at ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um of the block".format(
            *ORPHAN_STRAP_UM)

    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    return message


def write_wrapper(signals, path):
    buses = {}
    for name, direction in signals.items():
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if entry[0] != direction:
            error(f"bus {base} mixes directions")
        if index is not None:
            entry[1].append(index)
    with open(path, "w") as stream:
        stream.write("// Wrapper around one stap, written by scripts/handoff_route_check.py\n")
        stream.write(f"module stap_wrapper ({', '.join(buses)});\n")
        for base, (direction, indices) in buses.items():
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            stream.write(f"  {direction} {width}{base};\n")
        connections = ",\n    ".join(f".{base}({base})" for base in buses)
        stream.write(f"  stap u_stap (\n    {connections});\nendmodule\n")


def read_table(path, fields, converters):
    if not os.path.isfile(path):
        error(f"the session wrote no {path}")
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != len(fields):
                error(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                rows.append({field: convert(word) for field, convert, word in zip(fields, converters, words)})
            except ValueError:
                error(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return rows


def last_figure(log, pattern, what):
    matches = re.findall(pattern, log, re.M)
    if not matches:
        error(f"the router's log has no {what}")
    return matches[-1]


def counted(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def shown(names):
    return ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")


def read_markers(path, count):
    # The nets named by the router's markers. Every line of the report must
    # be known, and the markers must add up to the router's count.
    if not os.path.isfile(path):
        error(f"the router wrote no {path}")
    nets = []
    markers = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                markers += 1
            elif text.startswith("srcs:"):
                for source in text.split()[1:]:
                    match = re.match(r"net:(\S+)$", source)
                    if match and match.group(1) not in nets:
                        nets.append(match.group(1))
            elif text and not re.match(r"(bbox|comment|congestion information)\b", text):
                error(f"{path}:{number}: cannot read '{text}'")
    if markers != count:
        error(f"{path} lists {markers} markers where the router counted {count}")
    if count and not nets:
        nets.append("no net named")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Route every pin of the hand-off abstract in a wrapper die")
    parser.add_argument("--lef", default="build/handoff/stap.lef")
    parser.add_argument("--work", default="build/handoff_route")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the OpenROAD session")
    parser.add_argument("--ports", choices=("spread", "facing"), default="spread")
    parser.add_argument("--fault", choices=FAULTS)
    parser.add_argument("--fault-pin", default="m_det_data[0]")
    arguments = parser.parse_args()
    start = time.time()

    # check the inputs
    inputs = [arguments.lef, SESSION] + [os.path.join(PLATFORM_DIR, name) for name in PLATFORM_FILES]
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            error(f"missing or empty input {path}")
    if shutil.which("openroad") is None:
        error("no openroad on the PATH")
    # The work folder is emptied first, so it must lie under build/.
    if not os.path.abspath(arguments.work).startswith(os.path.abspath("build") + os.sep):
        error(f"the work folder {arguments.work} is not under build/")
    if os.path.exists(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)

    # break a copy of the abstract
    lef = arguments.lef
    if arguments.fault:
        lef = os.path.join(arguments.work, "stap_fault.lef")
        message = write_broken_lef(arguments.lef, lef, arguments.fault, arguments.fault_pin)
        progress(f"fault {arguments.fault}: {message} in {lef}")

    signals, supplies = read_pins(lef)
    if not signals:
        error(f"{lef} has no signal pin")
    if sorted(supplies) != ["VDD", "VSS"]:
        error(f"{lef} has supply pins {', '.join(supplies) or 'none'}, not VDD and VSS")
    netlist = os.path.join(arguments.work, "stap_wrapper.v")
    write_wrapper(signals, netlist)
    progress(f"{lef}: {len(signals)} signal pins, margin {MARGIN_UM} um, ports {arguments.ports}, "
             f"{arguments.threads} threads, work in {arguments.work}")

    # run the session and show its progress
    log_path = os.path.join(arguments.work, "route.log")
    environment = dict(os.environ, ROUTE_LEF=lef, ROUTE_NETLIST=netlist, ROUTE_WORK=arguments.work,
                       ROUTE_MARGIN=str(MARGIN_UM), ROUTE_PORTS=arguments.ports)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", SESSION]
    with open(log_path, "w") as log_stream:
        session = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        watchdog = threading.Timer(arguments.timeout, session.kill)
        watchdog.start()
        try:
            for line in session.stdout:
                log_stream.write(line)
                if line.startswith("handoff route:") or line.startswith("[ERROR"):
                    print(line, end="", flush=True)
            status = session.wait()
        finally:
            watchdog.cancel()
            if session.poll() is None:
                session.kill()
    if time.time() - start >= arguments.timeout:
        error(f"openroad ran past {arguments.timeout} s and was stopped, see {log_path}")
    log = open(log_path).read()
    session_seconds = time.time() - start
    if status != 0:
        for line in log.splitlines()[-10:]:
            print(f"  {line}")
        error(f"openroad ended with status {status} after {session_seconds:.0f} s, see {log_path}")

    warnings = re.findall(r"^\[WARNING (\S+)\]", log, re.M)
    if warnings:
        progress(f"{len(warnings)} warnings ({', '.join(sorted(set(warnings)))}) in {log_path}")

    # sort the session's errors
    # A pin without an access point stops the detailed router and is a finding
    # of the check. Any other error means that the check did not run.
    errors = re.findall(r"^\[ERROR (\S+)\] (.*)$", log, re.M)
    no_access = sorted({match.group(1) for match in re.finditer(
        r"^\[ERROR DRT-0073\] No access point for u_stap/(\S+) \(stap\)\.$", log, re.M)})
    others = [f"{code} {text}" for code, text in errors if code != "DRT-0073"]
    if others:
        error(f"openroad reported {others[0]}, see {log_path}")
    stopped = re.search(r"^handoff route: detailed route stopped: (.*)$", log, re.M)
    if stopped and not no_access:
        error(f"the detailed router stopped ({stopped.group(1)}), see {log_path}")
    if no_access and not stopped:
        error(f"the router reported pins without access points but went on, see {log_path}")

    # read the session's tables and the router's figures
    nets = read_table(os.path.join(arguments.work, "nets.txt"), ("net", "state", "shapes"), (str, str, int))
    straps = read_table(os.path.join(arguments.work, "straps.txt"), ("net", "x0", "y0", "x1", "y1", "vias"),
                        (str, float, float, float, float, int))
    pins = read_table(os.path.join(arguments.work, "pins.txt"),
                      ("pin", "edge", "layer", "x0", "y0", "x1", "y1", "depth", "on_track"),
                      (str, str, str, float, float, float, float, float, int))
    overflow = int(last_figure(log, r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$",
                               "global routing overflow"))
    marker_nets = []
    if not stopped:
        wirelength = float(last_figure(log, r"^Total wire length = ([\d.]+) um\.$", "total wire length"))
        vias = int(last_figure(log, r"^Total number of vias = (\d+)\.$", "via count"))
        markers = int(last_figure(log, r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$", "marker count"))
        marker_nets = read_markers(os.path.join(arguments.work, "route_drc.rpt"), markers)

    # show the figures
    routed = [net for net in nets if net["state"] == "routed"]
    open_nets = [net["net"] for net in nets if net["state"] != "routed"]
    edges = {}
    for pin in pins:
        edges[pin["edge"]] = edges.get(pin["edge"], 0) + 1
    progress("ports: " + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())))
    for pin in pins:
        if pin["depth"] > 0.001:
            progress(f"pin {pin['pin']} lies {pin['depth']:.2f} um inside the {pin['edge']} edge of the block")
    progress(f"block pins centred on a routing track: {sum(pin['on_track'] for pin in pins)} of {len(pins)}")
    progress(f"global routing overflow: {overflow}")
    if no_access:
        progress(f"pins without an access point: {', '.join(no_access)}")
    progress(f"nets routed from port to pin: {len(routed)} of {len(signals)}")
    if stopped:
        progress("wirelength, vias and markers: not measured, the detailed router stopped")
    else:
        progress(f"wirelength {wirelength:.0f} um, {counted(vias, 'via')}, {counted(markers, 'router marker')}")
    for supply in ("VDD", "VSS"):
        counts = [strap["vias"] for strap in straps if strap["net"] == supply]
        if counts:
            fewest = min((strap for strap in straps if strap["net"] == supply), key=lambda strap: strap["vias"])
            progress(f"{supply}: {len(counts)} TopMetal1 straps, TopVia2 vias per strap {min(counts)} to {max(counts)}, "
                     f"fewest on x = {fewest['x0']:.2f} to {fewest['x1']:.2f}, y = {fewest['y0']:.2f} to "
                     f"{fewest['y1']:.2f} um of the block")
        else:
            progress(f"{supply}: no TopMetal1 strap")
    bare = [strap for strap in straps if strap["vias"] == 0]
    for strap in bare:
        progress(f"{strap['net']} strap at x = {strap['x0']:.2f} to {strap['x1']:.2f}, y = {strap['y0']:.2f} to "
                 f"{strap['y1']:.2f} um of the block has no via from TopMetal2")
    seconds = time.time() - start
    progress(f"run time {seconds:.0f} s")

    # give the verdict
    problems = []
    if len(nets) != len(signals) or len(pins) != len(signals):
        problems.append(f"{len(nets)} signal nets and {len(pins)} ports in the wrapper for {len(signals)} pins")
    if no_access:
        problems.append(f"no access point for {shown(no_access)}, the detailed router stopped")
    if open_nets:
        problems.append(f"{counted(len(open_nets), 'unrouted net')} ({shown(open_nets)})")
    if marker_nets:
        problems.append(f"{counted(markers, 'router marker')} ({shown(marker_nets)})")
    if not any(strap["net"] == "VDD" for strap in straps) or not any(strap["net"] == "VSS" for strap in straps):
        problems.append("a supply without TopMetal1 straps")
    if bare:
        places = [f"{strap['net']} at x = {strap['x0']:.2f} to {strap['x1']:.2f}, y = {strap['y0']:.2f} to "
                  f"{strap['y1']:.2f}" for strap in bare]
        problems.append(f"{counted(len(bare), 'strap')} without a via from TopMetal2 ({shown(places)})")
    if problems:
        print(f"handoff route check: FAIL {'; '.join(problems)} ({seconds:.0f} s)", flush=True)
        sys.exit(1)
    print(f"handoff route check: PASS {len(routed)} nets routed, {wirelength:.0f} um, {vias} vias, no marker, "
          f"{len(straps)} straps fed from TopMetal2 ({seconds:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
