#!/usr/bin/env python3
"""Scan shift simulation through every chain of a qrd_lane or qrd_top gate-level netlist."""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

LEVELS = {
    "lane": {
        "module": "qrd_lane",
        "chains": 5,
        "clocks": ["core_clk", "adc_clk"],
        "resets": ["core_rst_n", "adc_rst_n"],
    },
    "top": {
        "module": "qrd_top",
        "chains": 22,
        "clocks": ["scan_clk"],
        "resets": ["core_rst_n", "adc_rst_n0", "adc_rst_n1", "adc_rst_n2", "adc_rst_n3"],
    },
}

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICGx")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

# fewest bits compared after a chain has filled
MIN_WINDOW = 256

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class CheckError(Exception):
    pass


# netlist reader

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdefABCDEF" else digit * 4
                       for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") if digit in "01234567" else digit * 3 for digit in digits)
    else:
        text = format(int(digits), "b")
    size = int(width) if width else len(text)
    text = text.rjust(size, "0")[-size:]
    return [f"'{char.lower()}" for char in text]


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.source}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def modules(self, ports_only=False):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.name())
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token[1:] if token.startswith("\\") else token)
                self.take(")")
            self.take(";")
            if ports_only:
                self.declarations(module)
            else:
                self.body(module)
            found[module.name] = module
        return found

    def declarations(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if span:
                        module.ranges[name] = span
                    module.direction[name] = token
                    if self.take() == ";":
                        break

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif token in ("always", "initial", "function", "task", "specify", "primitive"):
                raise CheckError(f"{self.source}: module {module.name} is not a structural netlist")
            elif token == ";":
                continue
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        cell = cell[1:] if cell.startswith("\\") else cell
        if self.peek() == "#":
            raise CheckError(f"{self.source}: parameterized instance of {cell} in {module.name}")
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice (again in {path})")
            modules[name] = module
    return modules


def read_port_directions(paths):
    """Pins of the leaf cells and macros from their models: cell -> {pin: direction}."""
    directions = {}
    for path in paths:
        for module in Parser(path.read_text(), path).modules(ports_only=True).values():
            directions[module.name] = dict(module.direction)
    return directions


# connectivity

class Index:
    """Nets of one module, with assign aliases folded together."""

    def __init__(self, module, modules, cells):
        self.module = module
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"{module.name}: assign of unequal widths")
            for target, source in zip(left, right):
                kept, merged = root(target), root(source)
                if kept != merged:
                    if merged.startswith("'"):
                        kept, merged = merged, kept
                    parent[merged] = kept
        self.net = root

        self.loads = {}
        self.outputs = {}
        for number, inst in enumerate(module.instances):
            if inst.cell in modules:
                sub = modules[inst.cell]
                for pin, bits in inst.connections.items():
                    pin_bits = sub.bits(pin) if pin in sub.direction else [pin]
                    if len(pin_bits) != len(bits):
                        raise CheckError(f"{module.name}/{inst.name}: pin {pin} has {len(bits)} bits for "
                                         f"{len(pin_bits)}")
                    port = pin if pin in sub.direction else re.sub(r"\[\d+\]$", "", pin)
                    if sub.direction.get(port) != "input":
                        continue
                    for pin_bit, bit in zip(pin_bits, bits):
                        self.loads.setdefault(self.net(bit), []).append((number, pin_bit))
            else:
                pins = cells.get(inst.cell)
                if pins is None:
                    raise CheckError(f"no model for cell {inst.cell} ({module.name}/{inst.name})")
                for pin, bits in inst.connections.items():
                    if len(bits) != 1:
                        continue
                    if pins.get(pin) == "input":
                        self.loads.setdefault(self.net(bits[0]), []).append((number, pin))
                    elif pins.get(pin) == "output":
                        self.outputs[(number, pin)] = self.net(bits[0])

        self.port_of = {}
        for port in module.ports:
            if module.direction.get(port) != "output":
                continue
            for bit in module.bits(port):
                self.port_of.setdefault(self.net(bit), []).append(bit)


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.indexes = {}

    def index(self, name):
        if name not in self.indexes:
            self.indexes[name] = Index(self.modules[name], self.modules, self.cells)
        return self.indexes[name]

    def instance_pin_net(self, module_name, number, pin_bit):
        """The net in module_name that pin_bit of its instance number is tied to."""
        module = self.modules[module_name]
        inst = module.instances[number]
        sub = self.modules[inst.cell]
        for pin, bits in inst.connections.items():
            pin_bits = sub.bits(pin) if pin in sub.direction else [pin]
            if pin_bit in pin_bits:
                return self.index(module_name).net(bits[pin_bits.index(pin_bit)])
        return None

    def scan_flops(self, name):
        """Scan flops below a module, as (path, instance) pairs."""
        found = []
        for inst in self.modules[name].instances:
            if inst.cell in self.modules:
                found += [(f"{inst.name}/{path}" if path else inst.name, leaf)
                          for path, leaf in self.scan_flops(inst.cell)]
            elif SCAN_FLOP.match(inst.cell):
                found.append(("", inst.name))
        return found

    def next_stops(self, context, net, parity):
        """Scan inputs and scan output ports that a net reaches through buffers, inverters and hierarchy."""
        stops = []
        lockups = []
        pending = [(context, net, parity)]
        seen = set()
        while pending:
            context, net, parity = pending.pop()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            module_name = context[-1][0] if context else self.top
            index = self.index(module_name)
            module = index.module
            for number, pin in index.loads.get(net, []):
                inst = module.instances[number]
                if inst.cell in self.modules:
                    inner = self.index(inst.cell).net(pin)
                    pending.append((context + ((inst.cell, module_name, number),), inner, parity))
                elif SCAN_FLOP.match(inst.cell):
                    if pin == "SI":
                        stops.append(("flop", context, number, parity))
                elif BUFFER.match(inst.cell) or INVERTER.match(inst.cell):
                    output = index.outputs.get((number, "Y"))
                    if output is not None:
                        pending.append((context, output, parity ^ bool(INVERTER.match(inst.cell))))
                elif LOCKUP.match(inst.cell) and pin == "D":
                    output = index.outputs.get((number, "Q"))
                    if output is not None:
                        lockups.append(inst.name)
                        pending.append((context, output, parity))
            for port_bit in index.port_of.get(net, []):
                if not context:
                    stops.append(("port", port_bit, None, parity))
                else:
                    _, parent_name, number = context[-1]
                    outer = self.instance_pin_net(parent_name, number, port_bit)
                    if outer is not None:
                        pending.append((context[:-1], outer, parity))
        return stops, lockups

    def trace(self, chain, scan_in, scan_out, visited):
        """Follow one chain from its scan input port to its scan output port."""
        index = self.index(self.top)
        start = index.net(f"{scan_in}[{chain}]")
        result = {"flops": [], "parity": 0, "lockups": [], "error": None}
        context, net, parity = (), start, 0
        while True:
            stops, lockups = self.next_stops(context, net, parity)
            result["lockups"] += lockups
            scan_stops = [stop for stop in stops
                          if stop[0] == "flop" or stop[1].startswith(f"{scan_out}[")]
            last = result["flops"][-1][1] if result["flops"] else f"{scan_in}[{chain}]"
            if not scan_stops:
                result["error"] = f"broken after {last}: it reaches no scan input"
                return result
            if len(scan_stops) > 1:
                result["error"] = f"forks after {last} into {len(scan_stops)} scan inputs"
                return result
            kind, where, number, parity = scan_stops[0]
            if kind == "port":
                if where != f"{scan_out}[{chain}]":
                    result["error"] = f"ends at {where}"
                    return result
                result["parity"] = parity
                return result
            module_name = where[-1][0] if where else self.top
            inst = self.modules[module_name].instances[number]
            path = "/".join([self.modules[parent].instances[n].name for _, parent, n in where] + [inst.name])
            key = (where, number)
            if key in visited:
                result["error"] = f"meets {path} a second time"
                return result
            visited[key] = chain
            result["flops"].append((where, path, module_name, inst.name))
            output = self.index(module_name).outputs.get((number, "QN"))
            if output is None:
                result["error"] = f"{path} has no QN net"
                return result
            context, net, parity = where, output, parity ^ 1


# chain reports

def read_chain_report(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+): .*, (\d+) flops", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"count": int(header.group(2)), "names": []}
        elif current is not None and line.strip():
            fields = line.split()
            if fields[0].isdigit():
                chains[current]["names"].append(fields[1].replace("\\", ""))
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


def compare_with_reports(chain, result, reports, top):
    """Own flops of each module on the chain, in order, against that module's chain report."""
    own = [name for where, _, _, name in result["flops"] if not where]
    segments = [((), top, own)]
    for where, _, module_name, name in result["flops"]:
        if not where:
            continue
        if segments[-1][0] != where:
            segments.append((where, module_name, []))
        segments[-1][2].append(name)
    problems = []
    for where, module_name, names in segments:
        if module_name not in reports:
            continue
        report = reports[module_name]
        if where:
            number = next((n for n, entry in report.items() if entry["names"][:1] == names[:1]), None)
            if number is None:
                problems.append(f"no chain of the {module_name} report begins with {names[0]}")
                continue
        elif chain in report:
            number = chain
        elif names:
            problems.append(f"{module_name} report has no chain {chain}")
            continue
        else:
            continue
        expected = report[number]["names"]
        if report[number]["count"] != len(expected):
            problems.append(f"{module_name} report chain {number} lists {len(expected)} of "
                            f"{report[number]['count']} flops")
        if names != expected:
            position = next((index for index, (traced, reported) in enumerate(zip(names, expected))
                             if traced != reported), min(len(names), len(expected)))
            problems.append(f"{module_name} chain {number} differs from its report at position {position} "
                            f"({len(names)} traced, {len(expected)} reported)")
    return problems


# cell models

def write_cell_models(cells, liberty_dir, work):
    vts = set()
    for cell in cells:
        match = VT_SUFFIX.search(cell)
        if match:
            vts.add(match.group(1))
    libraries = []
    for vt in sorted(vts):
        for group in LIBERTY_GROUPS:
            found = sorted(liberty_dir.glob(f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {VT_NAMES[vt]} TT Liberty in {liberty_dir}, "
                                 f"found {len(found)}")
            libraries.append(found[0])
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in libraries)
    run_logged(["yosys", "-q", "-p", f"{script}write_verilog -noattr {models}"], work / "cells.log", "yosys")

    # read_liberty leaves out the clock gates, whose latch is a statetable.
    text = models.read_text()
    for cell in sorted(cells):
        if CLOCK_GATE.match(cell):
            text = re.sub(rf"module {cell}\(.*?endmodule\n", "", text, flags=re.S)
            text += (f"module {cell}(CLK, ENA, SE, GCLK);\n"
                     "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n"
                     "  reg enable;\n"
                     "  always @*\n    if (!CLK)\n      enable = ENA | SE;\n"
                     "  assign GCLK = CLK & enable;\nendmodule\n")
    models.write_text(text)
    return models


# simulation

def run_logged(command, log, tool, cwd=None):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode
        except FileNotFoundError:
            raise CheckError(f"{tool} not found")
    if status != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:])
        raise CheckError(f"{tool} failed (exit {status}), see {log}:\n{tail}")


def write_testbench(path, module, settings, chains, cycles, scan_in, scan_out):
    lines = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in settings["clocks"]:
            value = "shift_clock"
        elif port in settings["resets"]:
            value = "reset_n"
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    connections = ",\n".join(lines)
    path.write_text(f"""// Written by scripts/scan_shift.py
`timescale 1ns / 1ps
module scan_shift_tb;

  logic shift_clock = 1'b0;
  logic reset_n = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer file;
  integer cycle;

  {module.name} dut (
{connections}
  );

  // Resets are held for a few edges, then the pattern goes in one bit per edge, and each chain's output is
  // recorded just before the edge.
  initial begin
    $readmemb("pattern.txt", pattern);
    file = $fopen("scan_out.txt", "w");
    repeat (4) begin
      #5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    reset_n = 1'b1;
    repeat (4) begin
      #5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $fwrite(file, "%b\\n", scan_out);
      #1 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    $fclose(file);
    $finish;
  end

endmodule
""")


def simulate(simulator, work, sources, threads, times):
    started = time.monotonic()
    if simulator == "verilator":
        # The model runs for a few thousand cycles only, so neither Verilator's dataflow pass nor the C++ compiler
        # optimizes. On the flat top the dataflow pass alone took seven of nine minutes.
        command = ["verilator", "--binary", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
                   "-fno-dfg", "-j", str(threads), "-CFLAGS", "-O0", "--Mdir", "obj", "-o", "scan_shift_sim",
                   *map(str, sources)]
        run_logged(command, work / "build.log", "verilator", cwd=work)
        run = [str(work / "obj" / "scan_shift_sim")]
    else:
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp", *map(str, sources)]
        run_logged(command, work / "build.log", "iverilog", cwd=work)
        run = ["vvp", "-n", "scan_shift.vvp"]
    times["build"] = time.monotonic() - started
    started = time.monotonic()
    run_logged(run, work / "simulation.log", "simulation", cwd=work)
    times["simulation"] = time.monotonic() - started


def as_number(bits):
    """Bit string, first cycle in bit 0, to an integer of ones and an integer of known bits."""
    value = known = 0
    for position, bit in enumerate(bits):
        if bit in "01":
            known |= 1 << position
            if bit == "1":
                value |= 1 << position
    return value, known


def find_delay(sent, received):
    """Smallest delay and inversion at which the received bits are the sent ones, over at least MIN_WINDOW."""
    cycles = len(sent)
    sent_value, _ = as_number(sent)
    value, known = as_number(received)
    for delay in range(0, cycles - MIN_WINDOW + 1):
        window = (1 << (cycles - delay)) - 1
        if (known >> delay) & window != window:
            continue
        difference = ((value >> delay) ^ sent_value) & window
        if difference == 0:
            return delay, 0
        if difference == window:
            return delay, 1
    return None, None


# main

def sense(inversion):
    return "inverting" if inversion else "non-inverting"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the level's module")
    parser.add_argument("--link", type=Path, action="append", default=[],
                        help="netlist of a module that the netlist instantiates")
    parser.add_argument("--model", type=Path, action="append", default=[],
                        help="behavioral model of a macro that the netlists instantiate")
    parser.add_argument("--chain-report", action="append", default=[], metavar="MODULE=FILE",
                        help="the flow's chain report of a module, held against the traced order")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", type=int, help="number of chains (default from the level)")
    parser.add_argument("--liberty-dir", type=Path, default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, required=True, help="folder for models, testbench and logs")
    args = parser.parse_args()

    settings = LEVELS[args.level]
    chains = args.chains or settings["chains"]
    times = {}
    try:
        # inputs
        for path in [args.netlist, *args.link, *args.model]:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        reports = {}
        for entry in args.chain_report:
            module_name, _, report = entry.partition("=")
            if not report or not Path(report).is_file():
                raise CheckError(f"missing chain report {entry}")
            reports[module_name] = read_chain_report(Path(report))
        work = args.work.resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # netlists and cell models
        started = time.monotonic()
        modules = read_netlists([args.netlist.resolve(), *[path.resolve() for path in args.link]])
        top_name = settings["module"]
        if top_name not in modules:
            raise CheckError(f"{args.netlist} does not define {top_name}")
        top = modules[top_name]
        for port, direction in ((args.scan_in, "input"), (args.scan_out, "output")):
            if top.direction.get(port) != direction or len(top.bits(port)) != chains:
                raise CheckError(f"{top_name} has no {chains}-bit {direction} {port}")
        cells = set()
        used = {top_name}
        pending = [top_name]
        while pending:
            for inst in modules[pending.pop()].instances:
                if inst.cell in modules:
                    if inst.cell not in used:
                        used.add(inst.cell)
                        pending.append(inst.cell)
                else:
                    cells.add(inst.cell)
        times["read"] = time.monotonic() - started

        started = time.monotonic()
        models = write_cell_models(cells, args.liberty_dir, work)
        directions = read_port_directions([models, *[path.resolve() for path in args.model]])
        times["models"] = time.monotonic() - started

        # trace
        started = time.monotonic()
        design = Design(modules, directions, top_name)
        visited = {}
        traces = [design.trace(chain, args.scan_in, args.scan_out, visited) for chain in range(chains)]
        all_flops = design.scan_flops(top_name)
        times["trace"] = time.monotonic() - started

        # pattern and simulation
        lengths = [len(trace["flops"]) for trace in traces]
        lengths += [entry["count"] for report in reports.values() for entry in report.values()]
        longest = max(lengths) if max(lengths, default=0) else len(all_flops)
        cycles = longest + max(longest, MIN_WINDOW)
        generator = random.Random(args.seed)
        sent = [[generator.choice("01") for _ in range(cycles)] for _ in range(chains)]
        (work / "pattern.txt").write_text(
            "".join("".join(sent[chain][cycle] for chain in reversed(range(chains))) + "\n"
                    for cycle in range(cycles)))
        write_testbench(work / "scan_shift_tb.sv", top, settings, chains, cycles, args.scan_in, args.scan_out)
        sources = [models, *[path.resolve() for path in args.model], args.netlist.resolve(),
                   *[path.resolve() for path in args.link], work / "scan_shift_tb.sv"]
        simulate(args.simulator, work, sources, args.threads, times)

        record = work / "scan_out.txt"
        lines = record.read_text().split() if record.is_file() else []
        if len(lines) != cycles or any(len(line) != chains for line in lines):
            raise CheckError(f"simulation wrote {len(lines)} of {cycles} cycles, see {work}/simulation.log")
        received = [[lines[cycle][chains - 1 - chain] for cycle in range(cycles)] for chain in range(chains)]
    except CheckError as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    # results
    failures = 0
    for chain in range(chains):
        trace = traces[chain]
        delay, inversion = find_delay(sent[chain], received[chain])
        traced = len(trace["flops"])
        problems = []
        if trace["error"]:
            problems.append(f"trace {trace['error']}")
        if delay is None:
            problems.append("pattern not returned")
        elif not trace["error"] and (delay, inversion) != (traced, trace["parity"]):
            problems.append(f"traced {traced} flops, {sense(trace['parity'])}")
        if not trace["error"]:
            problems += compare_with_reports(chain, trace, reports, top_name)
        found = f"{delay} flops, {sense(inversion)}" if delay is not None else "no length found"
        failures += bool(problems)
        lockups = f", {len(trace['lockups'])} lockup latches" if trace["lockups"] else ""
        print(f"{'FAIL' if problems else 'PASS'} chain {chain} ({args.scan_in}[{chain}] to {args.scan_out}[{chain}]): "
              f"{found}{lockups}" + (f" ({'; '.join(problems)})" if problems else ""))

    # Scan is full, so a scan flop outside every chain is a fault as well.
    outside = len(all_flops) - len(visited)
    coverage = f"{len(visited)} of {len(all_flops)} scan flops in the chains"
    if outside:
        failures += 1
        print(f"FAIL coverage: {coverage}")
    else:
        print(f"PASS coverage: {coverage}")

    print(f"chain order held against the reports of: {', '.join(sorted(reports)) or 'none'}")
    print("time: " + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in times.items()))
    print(f"{chains + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
