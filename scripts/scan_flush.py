#!/usr/bin/env python3
"""Scan shift simulation of a netlist."""

import argparse
import math
import os
import random
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# resets held inactive during the flush
RESETS = {"rst_n": 1, "axi_rst_n": 1}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
CELL_PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


class Failure(Exception):
    pass


def say(message):
    print(f"[scan_flush] {message}", flush=True)


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# netlist reader

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            return [f"{name}[{index}]" for index in bit_range(*self.ranges[name])]
        return [name]


def tokenize(text):
    tokens = []
    for escaped, word, constant, number, symbol in TOKEN.findall(COMMENTS.sub(" ", text)):
        if escaped:
            tokens.append(escaped if SIMPLE.match(escaped) else "\\" + escaped)
        else:
            tokens.append(word or constant or number or symbol)
    return tokens


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"{self.source}: expected {expected or 'more text'}, found {token!r} "
                          f"near token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise Failure(f"{self.source}: expected a number, found {token!r}")
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() == "`timescale":
                raise Failure(f"{self.source}: compiler directives are not expected in a netlist")
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            elif kind in ("supply0", "supply1"):
                module.assigns.append(([name], [f"const{kind[-1]}"]))
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise Failure(f"{self.source}: {module.name}/{name} connects by position, not by name")
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            radix = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "").lower()
            per_digit = {"b": 1, "o": 3, "h": 4}.get(radix)
            if per_digit is None:
                digits = format(int(digits), "b")
                per_digit = 1
            bits = []
            for digit in digits:
                if digit in "xz?":
                    bits += ["constx"] * per_digit
                else:
                    bits += [f"const{c}" for c in format(int(digit, 16), f"0{per_digit}b")]
            width = int(width) if width else len(bits)
            bits = (["const0"] * width + bits)[-width:]
            return bits
        name = self.take()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.number()
            self.take("]")
            return [f"{name}[{index}]" for index in bit_range(msb, lsb)]
        return module.bits(name)


def read_cells(paths):
    """Pin directions and widths of the kit's cells and macros."""
    cells = {}
    for path in paths:
        text = COMMENTS.sub(" ", path.read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for direction, span, msb, lsb, names in CELL_PORT.findall(match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if not name:
                        continue
                    if span:
                        for index in bit_range(int(msb), int(lsb)):
                            pins[f"{name}[{index}]"] = direction
                        pins[name] = (direction, int(msb), int(lsb))
                    else:
                        pins[name] = direction
            cells[match.group(1)] = pins
    return cells


# flat connectivity

class Design:
    def __init__(self, modules, cells, macro_names, top):
        if top not in modules:
            raise Failure(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.macro_names = macro_names
        self.parent = []
        self.net_names = []
        self.leaf_names = []
        self.leaf_types = []
        self.leaf_pins = []
        self.macro_types = set()
        self.top = modules[top]
        self.port_nets = {}
        bindings = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                bindings[bit] = self.new_net(bit)
                self.port_nets[bit] = bindings[bit]
        self.constants = {name: self.new_net(name) for name in ("const0", "const1", "constx")}
        self.elaborate(self.top, "", bindings)
        self.finish()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.net_names.append(name)
        return len(self.parent) - 1

    def describe(self, net):
        """Names of a net, ports first."""
        names = [name for index, name in enumerate(self.net_names) if self.find(index) == net]
        names.sort(key=lambda name: (name not in self.port_nets, name))
        return " = ".join(names[:3]) + (" ..." if len(names) > 3 else "")

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def elaborate(self, module, prefix, bindings):
        local = dict(bindings)

        def net(bit):
            if bit.startswith("const"):
                return self.constants[bit]
            if bit not in local:
                local[bit] = self.new_net(prefix + bit)
            return local[bit]

        for left, right in module.assigns:
            if len(left) != len(right):
                raise Failure(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                self.union(net(first), net(second))

        for cell, name, connections in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                child_bindings = {}
                for pin, bits in connections.items():
                    pin = pin.lstrip("\\")
                    if pin.split("[")[0] not in child.directions:
                        raise Failure(f"{path}: {cell} has no port {pin}")
                    pin_bits = [pin] if "[" in pin else child.bits(pin)
                    if bits and len(bits) != len(pin_bits):
                        raise Failure(f"{path}: {len(bits)} bits on the {len(pin_bits)}-bit port {pin}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_bindings[pin_bit] = net(bit)
                self.elaborate(child, path + "/", child_bindings)
            elif cell in self.cells:
                pins = {}
                for pin, bits in connections.items():
                    pin = pin.lstrip("\\")
                    kind = self.cells[cell].get(pin)
                    if kind is None:
                        raise Failure(f"{path}: {cell} has no pin {pin}")
                    if isinstance(kind, tuple):
                        pin_bits = [f"{pin}[{index}]" for index in bit_range(kind[1], kind[2])]
                    else:
                        pin_bits = [pin]
                    if bits and len(bits) != len(pin_bits):
                        raise Failure(f"{path}: {len(bits)} bits on the {len(pin_bits)}-bit pin {pin}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        pins[pin_bit] = net(bit)
                if cell in self.macro_names:
                    self.macro_types.add(cell)
                self.leaf_names.append(path)
                self.leaf_types.append(cell)
                self.leaf_pins.append(pins)
            else:
                raise Failure(f"{path}: {cell} is neither a netlist module nor a kit cell")

    def finish(self):
        self.drivers = {}
        self.loads = {}
        for index, (cell, pins) in enumerate(zip(self.leaf_types, self.leaf_pins)):
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if self.cells[cell][pin] == "output":
                    self.drivers.setdefault(net, []).append(("cell", index, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", index, pin))
        for bit, net in self.port_nets.items():
            net = self.find(net)
            self.port_nets[bit] = net
            port = bit.split("[")[0]
            if self.top.directions.get(port) == "input":
                self.drivers.setdefault(net, []).append(("port", bit, None))
            else:
                self.loads.setdefault(net, []).append(("port", bit, None))


# cell roles

def is_scan_flop(design, cell):
    return "SCD" in design.cells[cell] and "CLK" in design.cells[cell]


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def forward_arc(cell, pin):
    """Output pins that pass a value on from an input pin in shift, with their inversion."""
    if pin == "A" and (cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")):
        return [("X", 0)]
    if pin == "A" and cell.startswith("sg13g2_inv_"):
        return [("Y", 1)]
    if pin == "D" and re.match(r"sg13g2_dl[hl]", cell):
        return [("Q", 0), ("Q_N", 1)]
    return []


def backward_arc(cell, pin):
    """Input pin through which a clock or enable reaches an output pin, with its inversion."""
    if pin == "X" and (cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")):
        return "A", 0
    if pin == "Y" and cell.startswith("sg13g2_inv_"):
        return "A", 1
    if pin == "GCLK" and re.match(r"sg13g2_s?lgcp", cell):
        return "CLK", 0
    return None


def source_port(design, net):
    """Follow a net back through buffers, inverters and clock gates to an input port."""
    inversion = 0
    for _ in range(10000):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inversion, f"{len(drivers)} drivers on {design.describe(net)}"
        kind, item, pin = drivers[0]
        if kind == "port":
            return item, inversion, None
        arc = backward_arc(design.leaf_types[item], pin)
        if arc is None:
            return None, inversion, f"{design.leaf_names[item]} ({design.leaf_types[item]})"
        net = design.leaf_pins[item][arc[0]]
        inversion ^= arc[1]
    return None, inversion, "a loop"


def next_stages(design, starts, scan_out):
    """Scan inputs and scan outputs that nets reach through buffers, inverters and latches."""
    found = []
    latches = []
    shorted = []
    stack = list(starts)
    seen = set()
    while stack:
        net, inversion = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(design.drivers.get(net, [])) > 1:
            shorted.append(net)
        for kind, item, pin in design.loads.get(net, []):
            if kind == "port":
                if item.startswith(scan_out + "["):
                    found.append(("port", item, inversion))
                continue
            cell = design.leaf_types[item]
            if pin == "SCD" and is_scan_flop(design, cell):
                found.append(("flop", item, inversion))
                continue
            for output, flip in forward_arc(cell, pin):
                if output in design.leaf_pins[item]:
                    if cell.startswith("sg13g2_dl") and not cell.startswith("sg13g2_dlygate"):
                        latches.append(item)
                    stack.append((design.leaf_pins[item][output], inversion ^ flip))
    return found, latches, shorted


# structure

def trace_chains(design, chains, scan_in, scan_out, scan_enable, clocks):
    problems = []
    owner = {}
    results = []
    for chain in range(chains):
        start = f"{scan_in}[{chain}]"
        if start not in design.port_nets:
            problems.append(f"chain {chain}: no port {start}")
            results.append(None)
            continue
        flops = []
        inversion = 0
        lockups = 0
        starts = [(design.port_nets[start], 0)]
        place = start
        ended = False
        while True:
            found, latches, shorted = next_stages(design, starts, scan_out)
            lockups += len(latches)
            for net in shorted:
                drivers = [item if kind == "port" else f"{design.leaf_names[item]}/{pin}"
                           for kind, item, pin in design.drivers[net]]
                problems.append(f"chain {chain}: net {design.describe(net)} after {place} has "
                                f"{len(drivers)} drivers, {', '.join(drivers[:4])}")
            if not found:
                problems.append(f"chain {chain}: broken after {place}, whose output reaches no scan input")
                break
            if len(found) > 1:
                names = [item if kind == "port" else design.leaf_names[item] for kind, item, _ in found[:4]]
                problems.append(f"chain {chain}: forks after {place} into {', '.join(names)}")
                break
            kind, item, flip = found[0]
            inversion ^= flip
            if kind == "port":
                if item != f"{scan_out}[{chain}]":
                    problems.append(f"chain {chain}: ends at {item}, not at {scan_out}[{chain}]")
                else:
                    ended = True
                break
            if item in owner:
                problems.append(f"chain {chain}: {design.leaf_names[item]} is already in chain {owner[item]}")
                break
            owner[item] = chain
            flops.append(item)
            place = design.leaf_names[item]
            pins = design.leaf_pins[item]
            starts = [(pins[output], flip) for output, flip in (("Q", 0), ("Q_N", 1)) if output in pins]
        if not ended:
            results.append(None)
            continue

        # clock and enable of every flop
        domains = {}
        for item in flops:
            name = design.leaf_names[item]
            if "CLK" not in design.leaf_pins[item]:
                problems.append(f"chain {chain}: {name} has no clock connection")
                continue
            port, flip, blocker = source_port(design, design.leaf_pins[item]["CLK"])
            if port is None:
                problems.append(f"chain {chain}: clock of {name} comes from {blocker}, not a port")
            elif port not in clocks:
                problems.append(f"chain {chain}: {name} is clocked from {port}, which is no shift clock")
            else:
                domains.setdefault((port, flip), []).append(name)
            if "SCE" not in design.leaf_pins[item]:
                problems.append(f"chain {chain}: {name} has no scan enable connection")
                continue
            port, flip, blocker = source_port(design, design.leaf_pins[item]["SCE"])
            if port != scan_enable or flip:
                where = blocker if port is None else (f"inverted {port}" if flip else port)
                problems.append(f"chain {chain}: scan enable of {name} comes from {where}, not {scan_enable}")
        if len(domains) > 1:
            summary = ", ".join(f"{len(names)} on {'inverted ' if flip else ''}{port} ({names[0]})"
                                for (port, flip), names in domains.items())
            problems.append(f"chain {chain}: mixes clocks, {summary}")
        clock = "/".join(sorted({port for port, _ in domains}))
        results.append({"flops": flops, "inversion": inversion, "lockups": lockups, "clock": clock})
        say(f"chain {chain}: {len(flops)} flops from {start} to {scan_out}[{chain}] on {clock or 'no clock'}"
            f"{', inverted' if inversion else ''}{f', {lockups} lockup latches' if lockups else ''}")

    # every scan flop on a chain
    missed = [design.leaf_names[index] for index, cell in enumerate(design.leaf_types)
              if is_scan_flop(design, cell) and index not in owner]
    if missed:
        problems.append(f"{len(missed)} scan flops on no chain, such as {', '.join(missed[:3])}")
    plain = sum(1 for cell in design.leaf_types if is_flop(cell) and not is_scan_flop(design, cell))
    if plain:
        say(f"note: {plain} flops without scan")
    return results, problems


# models

def patched_cells(source, target):
    """Copy the kit's cell models with a clock-to-output delay on every flop and data latch.

    With zero-delay models, Icarus can update a flop's output before a clock
    edge that comes through more buffers or a clock gate has reached the next
    flop, which then takes the new bit and the old one is lost.
    """
    lines = []
    module = ""
    count = 0
    for line in source.read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
        if not module.endswith("gcp_1"):
            line, changes = re.subn(r"^(\s*)(ihp_dff\w*|ihp_latch\w*)\s*\(", r"\1\2 #(`SCAN_FLUSH_Q_DELAY) (", line)
            count += changes
        lines.append(line)
    if count == 0:
        raise Failure(f"found no flop in {source} to give a clock-to-output delay")
    header = ["`ifndef SCAN_FLUSH_Q_DELAY", "`define SCAN_FLUSH_Q_DELAY 0.1", "`endif"]
    target.write_text("\n".join(header + lines) + "\n")
    return count


def macro_files(directory, names):
    """Model files of the macros in use and of the modules that they instantiate."""
    owner = {}
    texts = {}
    for path in sorted(directory.glob("*.v")):
        text = COMMENTS.sub(" ", path.read_text(errors="replace"))
        texts[path] = text
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            owner.setdefault(name, path)
    wanted = []
    queue = list(names)
    while queue:
        name = queue.pop()
        path = owner.get(name)
        if path is None:
            raise Failure(f"no model of {name} in {directory}")
        if path in wanted:
            continue
        wanted.append(path)
        for other in owner:
            if other not in names and re.search(rf"\b{other}\b\s*(#|\w)", texts[path]) and owner[other] != path:
                queue.append(other)
    return wanted


# shift constraints

def read_shift_sdc(path):
    clocks = {}
    held = {}
    text = path.read_text()
    for line in text.splitlines():
        line = line.split("#")[0]
        if line.strip().startswith("create_clock"):
            period = re.search(r"-period\s+([\d.]+)", line)
            port = re.search(r"get_ports\s+\{?(\w+)\}?\]", line)
            if not period or not port:
                raise Failure(f"{path}: cannot read '{line.strip()}'")
            clocks[port.group(1)] = float(period.group(1))
        match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", line)
        if match:
            held[match.group(2)] = int(match.group(1))
    if not clocks:
        raise Failure(f"{path} creates no clock")
    if len(set(clocks.values())) != 1:
        raise Failure(f"{path}: the shift clocks differ in period ({clocks})")
    return clocks, held


# bench

def write_bench(path, design, chains, scan_in, scan_out, clocks, held, period, patterns, lengths, flips,
                cycles, report_every):
    connections = []
    for port in design.top.ports:
        direction = design.top.directions[port]
        width = len(design.top.bits(port))
        if port in clocks:
            value = "clock"
        elif port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in held:
            value = f"{width}'d{held[port]}" if held[port] == 0 else f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    bits = len(patterns[0])
    text = f"""`timescale 1ns/10ps

module scan_flush_bench;

  localparam integer CHAINS = {chains};
  localparam integer BITS = {bits};
  localparam integer CYCLES = {cycles};

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {{CHAINS{{1'b0}}}};
  wire [CHAINS-1:0] scan_out;
  reg [BITS-1:0] pattern [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg flip [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer cycle, chain, index;
  reg expected;

  {design.top.name} dut (
{("," + chr(10)).join(connections)}
  );

  always #{period / 2:g} clock = ~clock;

  initial begin
    $readmemb("patterns.mem", pattern);
{chr(10).join(f"    length[{c}] = {lengths[c]}; flip[{c}] = 1'b{flips[c]};" for c in range(chains))}
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
      unknowns[chain] = 0;
    end

    // compare each output with the bit that went in a chain length ago, then drive the next bit
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle - length[chain];
        if (index >= 0 && index < BITS) begin
          expected = pattern[chain][index] ^ flip[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain] = unknowns[chain] + 1;
            if (unknowns[chain] <= 3)
              $display("chain %0d bit %0d: %b at cycle %0d, expected %b", chain, index, scan_out[chain],
                       cycle, expected);
          end else if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3)
              $display("chain %0d bit %0d: %b at cycle %0d, expected %b", chain, index, scan_out[chain],
                       cycle, expected);
          end
        end
        scan_in[chain] = cycle < BITS ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % {report_every} == 0) begin
        $display("cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
      @(negedge clock);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d length %0d checked %0d errors %0d unknown %0d", chain, length[chain],
               checked[chain], errors[chain], unknowns[chain]);
    $display("bench done");
    $finish;
  end

endmodule
"""
    path.write_text(text)


def run_logged(command, log_path, timeout, prefix, show):
    """Run a tool, keep its output in a log and print the lines that show progress."""
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=log_path.parent)
        expired = threading.Event()

        def stop():
            expired.set()
            process.kill()

        watchdog = threading.Timer(timeout, stop)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip())
                if show(line):
                    say(f"{prefix}: {line.rstrip()}")
            status = process.wait()
        finally:
            watchdog.cancel()
            process.kill()
    if expired.is_set():
        raise Failure(f"{command[0]} timed out after {timeout:.0f} s, see {log_path}")
    return status, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="top module of the netlist, stap_tile or stap")
    parser.add_argument("netlists", nargs="+", type=Path, help="netlist of the level and of its hardened blocks")
    parser.add_argument("--sdc", type=Path, help="shift constraints (default constraints/LEVEL_shift.sdc)")
    parser.add_argument("--work", type=Path, help="folder for the bench and logs (default build/scan/LEVEL)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--q-delay", type=float, default=0.1, help="clock-to-output delay of the flops in ns")
    parser.add_argument("--tail", type=int, default=64, help="random bits after the 0011 run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for compile and simulation")
    args = parser.parse_args()

    start = time.time()
    level = args.level
    try:
        status = flush(args, start)
    except Failure as failure:
        print(f"[scan_flush] error: {failure}", flush=True)
        print(f"scan_flush {level}: FAIL, {failure} ({time.time() - start:.0f} s)")
        return 1
    return status


def flush(args, start):
    level = args.level
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    library = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cell_models = library / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    primitives = library / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
    macro_dir = library / "sg13g2_sram" / "verilog"
    sdc = args.sdc or ROOT / "constraints" / f"{level}_shift.sdc"
    work = (args.work or ROOT / "build" / "scan" / level).resolve()
    for path in [*args.netlists, sdc, cell_models, primitives]:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            raise Failure(f"{tool} is not installed")
    work.mkdir(parents=True, exist_ok=True)

    # read the netlists and the kit's pin lists
    modules = {}
    for path in args.netlists:
        say(f"reading {path}")
        for name, module in Parser(tokenize(path.read_text()), path).modules().items():
            if name in modules:
                raise Failure(f"module {name} is in more than one netlist")
            modules[name] = module
    cells = read_cells([cell_models])
    macros = read_cells(sorted(macro_dir.glob("*.v")))
    design = Design(modules, {**cells, **macros}, set(macros), level)
    say(f"{level}: {len(design.leaf_names)} cells in {len(modules)} modules"
        f"{', macros ' + ', '.join(sorted(design.macro_types)) if design.macro_types else ''}")
    clocks, held = read_shift_sdc(sdc)
    for port, value in RESETS.items():
        if port in design.top.directions:
            held.setdefault(port, value)
    say(f"shift at {next(iter(clocks.values()))} ns on {', '.join(clocks)}, held "
        + ", ".join(f"{port} = {value}" for port, value in held.items()))
    if held.get(args.scan_enable) != 1:
        raise Failure(f"{sdc} does not hold {args.scan_enable} at 1")

    # trace the chains
    width = len(design.top.bits(args.scan_in))
    if args.scan_in not in design.top.directions or args.scan_out not in design.top.directions:
        raise Failure(f"{level} has no {args.scan_in} or {args.scan_out} port")
    if len(design.top.bits(args.scan_out)) != width:
        raise Failure(f"{args.scan_in} and {args.scan_out} differ in width")
    chains, problems = trace_chains(design, width, args.scan_in, args.scan_out, args.scan_enable, clocks)
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        traced = " ".join(str(len(chain["flops"])) if chain else "-" for chain in chains)
        raise Failure(f"{len(problems)} chain faults, first: {problems[0]}, lengths {traced}")
    lengths = [len(chain["flops"]) for chain in chains]
    flips = [chain["inversion"] for chain in chains]
    with open(work / "chains.txt", "w") as report:
        for index, chain in enumerate(chains):
            report.write(f"chain {index}: {lengths[index]} flops on {chain['clock']}\n")
            for item in chain["flops"]:
                report.write(f"  {design.leaf_names[item]}\n")
    say(f"chain order written to {work / 'chains.txt'}")

    # patterns: 0011 repeated past the longest chain, a random tail and a marker
    longest = max(lengths)
    generator = random.Random(args.seed)
    patterns = []
    for _ in range(width):
        tail = "".join(generator.choice("01") for _ in range(args.tail))
        patterns.append("0011" * math.ceil((longest + 1) / 4) + tail + "11101101")
    bits = len(patterns[0])
    cycles = bits + longest + 2
    (work / "patterns.mem").write_text("".join(pattern[::-1] + "\n" for pattern in patterns))

    # bench and models
    period = next(iter(clocks.values()))
    write_bench(work / "scan_flush_bench.v", design, width, args.scan_in, args.scan_out, clocks, held, period,
                patterns, lengths, flips, cycles, max(1, cycles // 10))
    count = patched_cells(cell_models, work / "sg13g2_stdcell_q_delay.v")
    say(f"cell models with a {args.q_delay} ns clock-to-output delay in {count} flop and latch models")
    sources = [work / "scan_flush_bench.v", work / "sg13g2_stdcell_q_delay.v", primitives]
    if design.macro_types:
        sources += macro_files(macro_dir, sorted(design.macro_types))
    sources += [path.resolve() for path in args.netlists]

    # compile
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    say(f"compiling {len(sources)} files with {version}")
    compile_start = time.time()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DSCAN_FLUSH_Q_DELAY={args.q_delay}",
               "-s", "scan_flush_bench", "-o", "scan_flush_bench.vvp", *[str(path) for path in sources]]
    status, lines = run_logged(command, work / "compile.log", args.timeout, "iverilog",
                               lambda line: "error" in line.lower())
    if status != 0:
        raise Failure(f"iverilog stopped with status {status}, see {work / 'compile.log'}")

    # Icarus before version 13 leaves the delayed signals of the models' timing checks undriven, so no flop
    # would ever clock.
    if any("will not be driven" in line for line in lines):
        raise Failure(f"{version} leaves the kit's delayed clock and data signals undriven, see "
                      f"{work / 'compile.log'}")
    say(f"compiled in {time.time() - compile_start:.0f} s")

    # simulate
    say(f"flushing {bits} bits through {width} chains, {cycles} cycles")
    simulate_start = time.time()
    status, lines = run_logged(["vvp", "-n", "scan_flush_bench.vvp"], work / "simulate.log",
                               max(1, args.timeout - (time.time() - start)), "vvp",
                               lambda line: line.startswith(("cycle", "chain")))
    simulate_time = time.time() - simulate_start
    if status != 0 or "bench done" not in lines:
        raise Failure(f"the simulation did not finish (status {status}), see {work / 'simulate.log'}")

    # judge every chain
    failed = []
    for index in range(width):
        pattern = rf"chain {index} length (\d+) checked (\d+) errors (\d+) unknown (\d+)$"
        match = next((re.match(pattern, line) for line in lines if re.match(pattern, line)), None)
        if match is None:
            failed.append(f"chain {index} has no result")
            continue
        _, checked, errors, unknowns = (int(value) for value in match.groups())
        if checked != bits:
            failed.append(f"chain {index}: {checked} of {bits} bits checked")
        elif errors or unknowns:
            failed.append(f"chain {index}: {errors} of {bits} bits wrong, {unknowns} unknown")
    summary = " ".join(str(length) for length in lengths)
    elapsed = time.time() - start
    if failed:
        for failure in failed:
            say(f"error: {failure}")
        print(f"scan_flush {level}: FAIL, {'; '.join(failed[:3])}{' ...' if len(failed) > 3 else ''}, "
              f"lengths {summary} ({elapsed:.0f} s)")
        return 1
    print(f"scan_flush {level}: PASS, {width} chains of lengths {summary}, {bits} bits each, "
          f"{cycles} cycles, simulated in {simulate_time:.0f} s ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
