#!/usr/bin/env python3
# Integrator's timing check of the hand-off views

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
FLAG_PS = 20.0
OPTIMISM_LIMIT_PS = 20.0
FAULTS = ("broken_arc", "missing_arc")


def progress(message):
    print(f"handoff check: {message}", flush=True)


def fail(message):
    print(f"handoff check: ERROR {message}", flush=True)
    sys.exit(2)


def read_configuration(path):
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    included = {}
    if "include" in configuration:
        included = read_configuration(configuration["include"])
    # Included files come first, and their entries bind before the file's own.
    for key in ("timing",):
        merged = dict(included.get(key, {}))
        for name, value in configuration.get(key, {}).items():
            merged[name] = merged.get(name, []) + value if isinstance(value, list) else value
        if merged:
            configuration[key] = merged
    for key in ("related_clocks", "crossing", "inserted"):
        configuration[key] = included.get(key, []) + configuration.get(key, [])
    return configuration


def name_matches(name, pattern):
    # Only * and ? are wildcards, so that a bus bit such as scan_in[10] names itself.
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def first_entry(entries, name, mode, key):
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key in entry and mode in entry.get("modes", [mode]) and any(name_matches(name, pattern) for pattern in names):
            return entry
    return None


def lef_ports(path):
    ports = []
    direction = None
    name = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                name, direction, use = match.group(1), None, None
                continue
            match = re.match(r"\s*DIRECTION\s+(\w+)", line)
            if match and name:
                direction = match.group(1).lower()
            match = re.match(r"\s*USE\s+(\w+)", line)
            if match and name:
                if match.group(1) == "SIGNAL":
                    ports.append((name, direction))
                name = None
    return ports


def liberty_clocks(path):
    # The clock of each pin, from the related pins of its arcs.
    clocks = {}
    text = open(path).read()
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        related = sorted(set(re.findall(r'related_pin : "(\w+)"', match.group(2))))
        clocks[match.group(1)] = related
    return clocks


def write_wrapper(ports, path):
    buses = {}
    for name, direction in ports:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    with open(path, "w") as stream:
        stream.write("// Wrapper around one stap, written by scripts/handoff_check.py\n")
        stream.write(f"module stap_wrapper ({', '.join(buses)});\n")
        for base, (direction, indices) in buses.items():
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            stream.write(f"  {direction} {width}{base};\n")
        connections = ",\n    ".join(f".{base}({base})" for base in buses)
        stream.write(f"  stap u_stap (\n    {connections});\nendmodule\n")


def reference_arrivals(sdc_path):
    # The hand-off SDC states the clock arrival that its port delays hold.
    arrivals = {}
    with open(sdc_path) as stream:
        for line in stream:
            match = re.match(r"# (\S+) (-?[\d.]+) ns late \(-max\), (-?[\d.]+) ns early \(-min\)\.", line)
            if match:
                arrivals[match.group(1)] = {"max": float(match.group(2)), "min": float(match.group(3))}
    if not arrivals:
        fail(f"{sdc_path} states no clock arrival")
    return arrivals


def write_wrapper_sdc(path, mode, corner, configuration, ports, port_clocks, arrivals, driver):
    timing = configuration["timing"]
    clocks = sorted({clock for related in port_clocks.values() for clock in related})
    lines = [f"# Wrapper around one stap, {mode} mode, {corner}",
             "# Written by scripts/handoff_check.py from the specification's limits and the",
             "# clock arrivals that the hand-off SDC states.", ""]

    # clocks
    for clock in clocks:
        entry = first_entry(timing["clock"], clock, mode, "period_ns")
        if entry is None:
            fail(f"no clock entry for {clock} in {mode}")
        hold, setup = entry["uncertainty_ns"]
        lines += [f"create_clock -name {clock} -period {entry['period_ns']} [get_ports {clock}]",
                  f"set_clock_uncertainty -setup {setup} [get_clocks {clock}]",
                  f"set_clock_uncertainty -hold {hold} [get_clocks {clock}]"]
    lines += ["set_propagated_clock [all_clocks]", ""]

    # derates
    # The views hold underated delays, and sign-off holds every SDC to 5%
    # early and late on cells and nets.
    for side, factor in (("early", 0.95), ("late", 1.05)):
        for kind in ("cell_delay", "net_delay"):
            lines.append(f"set_timing_derate -{side} {factor} -{kind}")
    lines.append("")

    # drivers and loads
    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    for name in inputs:
        entry = first_entry(timing["port"], name, mode, "driver")
        cell = driver if driver and name not in clocks else entry["driver"]
        lines.append(f"set_driving_cell -lib_cell {cell} [get_ports {{{name}}}]")
    for name in outputs:
        entry = first_entry(timing["port"], name, mode, "load_ff")
        lines.append(f"set_load {entry['load_ff'] / 1000.0} [get_ports {{{name}}}]")
    lines.append("")

    # test pins
    # They hold the inserted logic off in the functional mode, and scan shift
    # holds them at the other value.
    held = set()
    for entry in configuration["inserted"]:
        for name, value in entry.get("hold", {}).items():
            lines.append(f"set_case_analysis {value if mode == 'func' else 1 - value} [get_ports {{{name}}}]")
            held.add(name)
    lines.append("")

    # port budgets, counted from the block's clock arrival
    resets = [name for entry in configuration["crossing"] if entry.get("scheme") == "reset" and mode in entry.get("modes", [mode])
              for name in entry["from"]]
    for name, direction in ports:
        if name in held or name in clocks or name in resets:
            continue
        related = port_clocks.get(name, [])
        if not related:
            continue
        if len(related) > 1:
            fail(f"{name} is timed against {' and '.join(related)}")
        clock = related[0]
        key = "input_ns" if direction == "input" else "output_ns"
        entry = first_entry(timing["port"], name, mode, key)
        if entry is None:
            fail(f"no {key} budget for {name} in {mode}")
        for side, budget in (("min", entry[key][0]), ("max", entry[key][1])):
            arrival = arrivals[clock][side]
            value = budget + arrival if direction == "input" else budget - arrival
            lines.append(f"set_{direction}_delay -clock {clock} -{side} {value:.4f} [get_ports {{{name}}}]")
    lines.append("")

    # asynchronous resets, bounded and without a hold check
    # The view holds each reset's setup to the clock pin, with the clock's
    # latency inside the block already taken off, so a bound that ignores the
    # latency would count that time twice. The bound is counted from the
    # clock's late arrival instead, as a port budget is.
    for name in resets:
        related = port_clocks.get(name, [])
        if len(related) != 1:
            fail(f"reset {name} is timed against {len(related)} clocks in the {mode} view")
        bound = timing["max_delay_ns"] - arrivals[related[0]]["max"]
        lines += [f"set_max_delay {bound:.4f} -from [get_ports {{{name}}}]",
                  f"set_false_path -hold -from [get_ports {{{name}}}]"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_session(label, command, log, environment):
    # Print the session's progress and fail on a bad status, an error or a warning.
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=dict(os.environ, **environment))
        for line in process.stdout:
            stream.write(line)
            if line.startswith("handoff check:"):
                print(line, end="", flush=True)
        status = process.wait()
    text = open(log).read()
    warnings = re.findall(r"^(?:\[WARNING.*|Warning.*)$", text, re.M | re.I)
    if status != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        fail(f"{label} ended with status {status}, see {log}")
    if warnings:
        print("\n".join(warnings[:5]))
        fail(f"{len(warnings)} warnings in {label}, see {log}")


def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            name, direction, side, value = line.split()
            slacks[(name, side)] = None if value == "none" else float(value)
    if not slacks:
        fail(f"{path} is empty")
    return slacks


def check_reference(reference, signoff_dir, mode, corner):
    # The reference must give sign-off's own figures where sign-off has them:
    # the slack at every output port and the worst slack.
    facts = os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv")
    report = os.path.join(signoff_dir, "report.json")
    for path in (facts, report):
        if not os.path.isfile(path):
            fail(f"sign-off's {path} is missing")
    compared = 0
    with open(facts) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[3] != "1":
                continue
            side = "setup" if fields[1] == "max" else "hold"
            ours = reference.get((fields[5], side))
            if ours is None or abs(ours - float(fields[4])) > 0.0005:
                fail(f"reference {mode} {corner} {fields[5]} {side} {ours} against sign-off's {fields[4]}")
            compared += 1
    if compared == 0:
        fail(f"no output slack in {facts}")
    figures = json.load(open(report))["figures"]
    return compared, figures[f"setup_slack_{mode}_{corner}_ns"], figures[f"hold_slack_{mode}_{corner}_ns"]


def break_liberty(fault, source_dir, target_dir):
    # Copy the views with one arc made wrong: s_echo_data[0] gets 0.5 ns less
    # setup margin, or m_det_data[0] loses its clock-to-output arc.
    os.makedirs(target_dir, exist_ok=True)
    for mode, corner in [(mode, corner) for mode in MODES for corner in CORNERS]:
        name = f"stap_{mode}_{corner.split('_')[0]}.lib"
        text = open(os.path.join(source_dir, name)).read()
        start = text.index('pin("s_echo_data[0]")' if fault == "broken_arc" else 'pin("m_det_data[0]")')
        end = text.index("\n    }\n", start)
        pin = text[start:end]
        if fault == "broken_arc":
            setup = pin.index("timing_type : setup_rising")
            head, tail = pin[:setup], pin[setup:]
            tail = re.sub(r'values\("(-?[\d.]+)"\)', lambda match: f'values("{float(match.group(1)) - 0.5:.5f}")', tail)
            changed = head + tail
        else:
            changed = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", pin, flags=re.S)
        if changed == pin:
            fail(f"{fault} changed nothing in {name}")
        with open(os.path.join(target_dir, name), "w") as stream:
            stream.write(text[:start] + changed + text[end:])


def port_group(name, clocks):
    base = re.sub(r"\[\d+\]$", "", name)
    return f"{base} ({'/'.join(clocks)})" if base in ("scan_in", "scan_out") else base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--liberty", help="folder of the stap_MODE_ROLE.lib to check, the hand-off's by default")
    parser.add_argument("--signoff", default="build/signoff/stap")
    parser.add_argument("--work", default="build/handoff_check")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--reference", help="folder of an earlier run whose reference slacks are taken again")
    parser.add_argument("--fault", choices=FAULTS, help="check a copy of the Liberty views with this fault")
    parser.add_argument("--driver", help="drive every data input from this cell on both sides, not the specification's")
    args = parser.parse_args()
    liberty_dir = args.liberty or args.handoff
    if args.fault:
        liberty_dir = os.path.join(args.work, "liberty")
        break_liberty(args.fault, args.liberty or args.handoff, liberty_dir)
        progress(f"fault {args.fault}: Liberty views in {liberty_dir}")
    start = time.time()

    configuration = read_configuration("signoff/stap.toml")
    lef = os.path.join(args.handoff, "stap.lef")
    views = [(mode, corner.split("_")[0]) for mode in MODES for corner in CORNERS]
    for path in [lef] + [os.path.join(liberty_dir, f"stap_{mode}_{role}.lib") for mode, role in views] + \
            [os.path.join(args.handoff, f"stap_{mode}_{role}.sdc") for mode, role in views]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
    os.makedirs(args.work, exist_ok=True)
    ports = lef_ports(lef)
    wrapper = os.path.join(args.work, "stap_wrapper.v")
    write_wrapper(ports, wrapper)
    progress(f"wrapper {wrapper} with {len(ports)} ports from {lef}, Liberty from {liberty_dir}")
    if args.driver:
        if args.reference:
            fail("--driver needs reference slacks of its own, not --reference")
        progress(f"every input but the clocks driven by {args.driver} in the wrapper and the reference")

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            role = corner.split("_")[0]
            lib = os.path.join(liberty_dir, f"stap_{mode}_{role}.lib")
            port_clocks = liberty_clocks(lib)
            arrivals = reference_arrivals(os.path.join(args.handoff, f"stap_{mode}_{role}.sdc"))
            sdc = os.path.join(args.work, f"wrapper_{mode}_{corner}.sdc")
            write_wrapper_sdc(sdc, mode, corner, configuration, ports, port_clocks, arrivals, args.driver)

            environment = {"CHECK_WORK": args.work, "CHECK_MODE": mode, "CHECK_CORNER": corner,
                           "CHECK_LEF": lef, "CHECK_LIB": lib, "CHECK_SDC": sdc, "CHECK_WRAPPER": wrapper, "BLOCK": "stap",
                           "CHECK_DRIVER": args.driver or ""}
            openroad = ["openroad", "-no_init", "-no_splash", "-threads", args.threads, "-exit"]
            run_session(f"wrapper {mode} {corner}", openroad + ["scripts/handoff_check.tcl"],
                        os.path.join(args.work, f"wrapper_{mode}_{corner}.log"), environment)
            reference_dir = args.work
            if args.reference:
                reference_dir = args.reference
                progress(f"reference {mode} {corner} taken from {reference_dir}")
            else:
                run_session(f"reference {mode} {corner}", openroad + ["scripts/handoff_reference.tcl"],
                            os.path.join(args.work, f"reference_{mode}_{corner}.log"), environment)
            wrapped = read_slacks(os.path.join(args.work, f"wrapper_{mode}_{corner}.tsv"))
            reference = read_slacks(os.path.join(reference_dir, f"reference_{mode}_{corner}.tsv"))
            compared, signoff_setup, signoff_hold = check_reference(reference, args.signoff, mode, corner)
            progress(f"reference {mode} {corner} gives sign-off's slack at {compared} output checks "
                     f"(sign-off's worst: setup {signoff_setup:.4f}, hold {signoff_hold:.4f} ns)")

            for (name, side), ours in sorted(reference.items()):
                theirs = wrapped.get((name, side), "missing")
                if ours is None and theirs is None:
                    continue
                group = port_group(name, port_clocks.get(name, []))
                difference = None if ours is None or theirs in (None, "missing") else (theirs - ours) * 1000.0
                rows.append((mode, corner, group, name, side, ours, theirs, difference))

    # write the table
    # Each group keeps its largest difference at each side, with the port and
    # the mode and corner where it is.
    groups = {}
    one_sided = []
    failed = []
    for mode, corner, group, name, side, ours, theirs, difference in rows:
        if difference is None:
            one_sided.append(f"{name} {side} in {mode} at {corner}: sign-off {ours or 'no path'}, wrapper {theirs or 'no path'}")
            continue
        if difference > OPTIMISM_LIMIT_PS:
            failed.append(f"{name} {side} {difference:.0f} ps in {mode} at {corner}")
        key = (group, side)
        if key not in groups or abs(difference) > abs(groups[key][0]):
            groups[key] = (difference, name, mode, corner, ours, theirs)
    report = os.path.join(args.work, "report.txt")
    flagged = 0
    with open(report, "w") as stream:
        stream.write("Hand-off views against sign-off, slack at each port\n\n")
        stream.write(f"Views: {lef} and {liberty_dir}/stap_MODE_ROLE.lib in the wrapper {wrapper}\n")
        stream.write(f"Reference: build/stap/6_final.odb with the project's SDC, matched to {args.signoff}\n")
        stream.write("Difference: wrapper slack less sign-off slack in ps, positive where the views are optimistic\n\n")
        header = f"{'port group':<20} {'side':<6} {'diff ps':>8} {'sign-off ns':>12} {'wrapper ns':>11}  worst at\n"
        stream.write(header + "-" * (len(header) + 30) + "\n")
        for (group, side), (difference, name, mode, corner, ours, theirs) in sorted(
                groups.items(), key=lambda item: -abs(item[1][0])):
            mark = ""
            if abs(difference) > FLAG_PS:
                mark = " *"
                flagged += 1
            if difference > OPTIMISM_LIMIT_PS:
                mark += " FAIL"
            stream.write(f"{group:<20} {side:<6} {difference:>8.1f} {ours:>12.4f} {theirs:>11.4f}  "
                         f"{name} {mode} {corner}{mark}\n")
        stream.write(f"\n* over {FLAG_PS:.0f} ps\n\nLargest differences of each run, ps\n")
        stream.write(f"{'mode':<6} {'corner':<16} {'ports':<7} {'side':<6} {'checks':>6} {'lowest':>8} {'highest':>8}\n")
        for mode in MODES:
            for corner in CORNERS:
                for direction in ("input", "output"):
                    for side in ("setup", "hold"):
                        values = [row[7] for row in rows if row[0] == mode and row[1] == corner and row[4] == side
                                  and row[7] is not None and dict(ports).get(row[3]) == direction]
                        if values:
                            stream.write(f"{mode:<6} {corner:<16} {direction + 's':<7} {side:<6} {len(values):>6} "
                                         f"{min(values):>8.1f} {max(values):>8.1f}\n")

        # give the optimism at the inputs of each corner
        stream.write("\nOptimism at the inputs, ps, both modes\n")
        stream.write(f"{'corner':<16} {'setup':>8} {'hold':>8}  worst at\n")
        optimism = []
        for corner in CORNERS:
            worst = []
            for side in ("setup", "hold"):
                worst.append(max((row for row in rows if row[1] == corner and row[4] == side and row[7] is not None
                                  and dict(ports).get(row[3]) == "input"), key=lambda row: row[7]))
            stream.write(f"{corner:<16} {worst[0][7]:>8.1f} {worst[1][7]:>8.1f}  "
                         f"{worst[0][3]} {worst[0][0]}, {worst[1][3]} {worst[1][0]}\n")
            optimism.append(f"{worst[0][7]:.0f} ps setup and {worst[1][7]:.0f} ps hold at {corner}")
        stream.write("\nTimed on one side only\n")
        stream.write("\n".join(one_sided) + "\n" if one_sided else "none\n")
    print(open(report).read())
    progress(f"inputs optimistic by up to {', '.join(optimism)}")

    # judge
    # The views fail where they are optimistic beyond the limit or time a port
    # that sign-off does not, or the reverse.
    verdict = "FAIL" if failed or one_sided else "PASS"
    progress(f"{verdict}: {flagged} groups over {FLAG_PS:.0f} ps, {len(failed)} checks optimistic by over "
             f"{OPTIMISM_LIMIT_PS:.0f} ps{' (' + ', '.join(failed[:3]) + ')' if failed else ''}, "
             f"{len(one_sided)} checks timed on one side only{' (' + one_sided[0] + ')' if one_sided else ''}, "
             f"{time.time() - start:.0f} s, {report}")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
