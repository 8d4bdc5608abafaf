#!/usr/bin/env python3
# Driver delay at each pin of a Liberty view

import argparse
import os
import re
import subprocess
import sys

from handoff_check import lef_ports, write_wrapper


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off SDC of the same mode and corner, for the clocks")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # write a wrapper with a port for each signal pin
    wrapper = os.path.join(args.work, "stap_wrapper.v")
    write_wrapper(lef_ports(args.lef), wrapper)
    # take each clock's waveform from the SDC, so that a fall reads as in the block
    pins = re.findall(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;', open(args.lib).read())
    waveforms = {name: (period, fall) for period, fall, name in re.findall(
        r"create_clock -name \S+ -period ([\d.]+) -waveform \{0 ([\d.]+)\} \[get_ports \{(\w+)\}\]", open(args.sdc).read())}
    if not pins or any(name not in waveforms for name in pins):
        print(f"handoff pin delays: ERROR clock pins {pins} of {args.lib} against {sorted(waveforms)} of {args.sdc}", flush=True)
        sys.exit(2)
    clocks = [f"{name} {waveforms[name][0]} {waveforms[name][1]}" for name in pins]

    # time the drivers into the view's pins
    log = os.path.join(args.work, "pin_delays.log")
    environment = dict(os.environ, PINS_LIB=args.lib, PINS_WRAPPER=wrapper, PINS_CORNER=args.corner,
                       PINS_CLOCKS=" ".join(clocks), PINS_OUT=args.out)
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/handoff_pin_delays.tcl"],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log).read()
    if status != 0 or re.search(r"^(\[ERROR|Error)", text, re.M) or not os.path.isfile(args.out):
        print(f"handoff pin delays: ERROR sta ended with status {status}, see {log}", flush=True)
        sys.exit(2)
    print(f"handoff pin delays: {args.out} from {args.lib}, clocks {', '.join(clocks)}", flush=True)


if __name__ == "__main__":
    main()
