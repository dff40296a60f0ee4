#!/usr/bin/env python3
# Scan shift simulation

import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

LEVELS = ("pso_slice", "pso_stress", "pso_top")
HARD_BLOCKS = {"pso_top": ("pso_slice", "pso_stress")}
REPOSITORY = Path(__file__).resolve().parent.parent
SRAM_MODELS = (REPOSITORY / "tb/models/fakeram_256x128.sv", REPOSITORY / "tb/models/fakeram_256x64.sv")
CLOCK_PORTS = ("clk", "ring_clk")
HIGH_PORTS = ("scan_en", "scan_mode", "rst_n", "ring_rst_n")
NO_CHAIN_END = "*sync*stage1*"
EXTRA_BITS = 256
SHIFT_PERIOD_NS = 10
CLOCK_TO_Q_NS = 0.010
SEED = 7


class NetlistError(Exception):
    pass


def bit(name, index):
    # A space keeps a bit of a vector apart from an escaped name that ends in brackets
    return f"{name} [{index}]"


def say(level, text):
    print(f"scan-shift: {level} {text}" if level else f"scan-shift: {text}", flush=True)


# Netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.#=])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, "0")
    return [f"const:{value}" for value in bits]


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    path: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit(name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, value):
        kind, text, line = self.take()
        if text != value:
            raise NetlistError(f"{self.path}:{line}: expected '{value}', found '{text}'")

    def name(self):
        kind, text, line = self.take()
        if kind not in ("word", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found '{text}'")
        return text

    def integer(self):
        kind, text, line = self.take()
        if kind != "number" or not text.isdigit():
            raise NetlistError(f"{self.path}:{line}: expected a number, found '{text}'")
        return int(text)

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def modules(self):
        found = []
        while self.peek() is not None:
            kind, text, line = self.take()
            if text != "module":
                raise NetlistError(f"{self.path}:{line}: expected 'module', found '{text}'")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.name(), self.path)
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    raise NetlistError(f"{self.path}:{self.line()}: ANSI port lists are not read")
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")
        raw_instances = []
        raw_assigns = []
        while True:
            word = self.peek()
            if word is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                width = self.range()
                while True:
                    net = self.name()
                    if width:
                        module.ranges[net] = width
                    if word in ("input", "output", "inout"):
                        module.directions[net] = word
                    if self.peek() != ",":
                        break
                    self.take()
                self.expect(";")
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.expect("=")
                    raw_assigns.append((left, self.expression(), self.line()))
                    if self.peek() != ",":
                        break
                    self.take()
                self.expect(";")
            else:
                raw_instances.append(self.instance())

        # Expand every reference to bits now that the declarations are known
        for cell, name, connections, line in raw_instances:
            instance = Instance(cell, name)
            for pin, expression in connections:
                bits = self.expand(module, expression)
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, net in enumerate(bits):
                        instance.pins[bit(pin, len(bits) - 1 - offset)] = net
            module.instances.append(instance)
        for left, right, line in raw_assigns:
            left_bits = self.expand(module, left)
            right_bits = self.expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{self.path}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}")
            module.assigns.extend(zip(left_bits, right_bits))
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return (msb, lsb)

    def instance(self):
        line = self.line()
        cell = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}:{line}: parameterized instance of {cell}")
        name = self.name()
        connections = []
        self.expect("(")
        while self.peek() != ")":
            if self.peek() != ".":
                raise NetlistError(f"{self.path}:{self.line()}: {name} connects by position")
            self.take()
            pin = self.name()
            self.expect("(")
            if self.peek() != ")":
                connections.append((pin, self.expression()))
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        return cell, name, connections, line

    def expression(self):
        kind, text, line = self.take()
        if text == "{":
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.expect("}")
            return ("concat", parts)
        if kind == "number":
            if "'" not in text:
                raise NetlistError(f"{self.path}:{line}: unsized constant {text}")
            return ("const", constant_bits(text))
        if kind not in ("word", "escaped"):
            raise NetlistError(f"{self.path}:{line}: unexpected '{text}'")
        if self.peek() == "[":
            self.take()
            first = self.integer()
            if self.peek() == ":":
                self.take()
                second = self.integer()
                self.expect("]")
                return ("slice", text, first, second)
            self.expect("]")
            return ("bit", text, first)
        return ("name", text)

    def expand(self, module, expression):
        kind = expression[0]
        if kind == "concat":
            return [net for part in expression[1] for net in self.expand(module, part)]
        if kind == "const":
            return expression[1]
        if kind == "bit":
            return [bit(expression[1], expression[2])]
        if kind == "slice":
            _, name, msb, lsb = expression
            step = -1 if msb >= lsb else 1
            return [bit(name, index) for index in range(msb, lsb + step, step)]
        return module.bits(expression[1])


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text, path), str(path)).modules()


# Cell library

@dataclass
class CellInfo:
    outputs: set
    kind: str = "logic"


def kit_directory():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set")
    directory = Path(home) / "platforms/asap7/verilog/stdcell"
    files = sorted(directory.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(files) < 5 or not (directory / "empty.v").is_file():
        raise NetlistError(f"the ASAP7 cell models are incomplete under $FLOW_HOME ({len(files)} files)")
    return directory, files + [directory / "empty.v"]


def read_cells(files):
    cells = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
    for path in files:
        for match in header.finditer(Path(path).read_text()):
            name, ports, body = match.groups()
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", body, re.M):
                outputs.update(part.strip() for part in declaration.group(1).split(","))
            info = CellInfo(outputs)
            function = body.split("// Timing")[0]
            if re.search(r"^\s*buf\s*\(\s*Y\s*,\s*A\s*\)\s*;", function, re.M) and ports.replace(" ", "") == "Y,A":
                info.kind = "buffer"
            elif re.search(r"^\s*not\s*\(\s*Y\s*,\s*A\s*\)\s*;", function, re.M) and ports.replace(" ", "") == "Y,A":
                info.kind = "inverter"
            elif name.startswith("SDF"):
                info.kind = "scan_flop"
            elif name.startswith("ICG"):
                info.kind = "clock_gate"
            cells.setdefault(name, info)
    for path in SRAM_MODELS:
        text = Path(path).read_text()
        name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        outputs = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
        cells[name] = CellInfo(outputs, "memory")
    return cells


def kit_name(cell):
    # LVT and SLVT cells share the RVT function, and only RVT models are in the platform
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


# Chain tracing

@dataclass
class Chain:
    index: int
    length: int = 0
    inversions: int = 0
    flops: list = field(default_factory=list)
    clocks: set = field(default_factory=set)


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chains = {}
        self.problems = {}
        self.scan_flops = {}

    def pin_is_output(self, cell, pin):
        if cell in self.modules:
            base = pin.split(" [")[0]
            return self.modules[cell].directions.get(base) == "output"
        info = self.cells.get(kit_name(cell))
        if info is None:
            raise NetlistError(f"no model for cell {cell}")
        return pin.split(" [")[0] in info.outputs

    def drivers(self, module):
        found = {}

        def add(net, driver):
            if net.startswith("const:"):
                return
            if net in found:
                raise NetlistError(f"{module.name}: net {net} has two drivers, {found[net]} and {driver}")
            found[net] = driver

        for port in module.ports:
            if module.directions[port] == "input":
                for net in module.bits(port):
                    add(net, ("port", net))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for instance in module.instances:
            for pin, net in instance.pins.items():
                if self.pin_is_output(instance.cell, pin):
                    add(net, ("pin", instance, pin))
        return found

    # Trace each chain back from its scan output, the hardened blocks' chains first
    def trace(self, name):
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in module.directions:
                raise NetlistError(f"{name} has no port {port}")
        count = len(module.bits("scan_out"))
        if len(module.bits("scan_in")) != count:
            raise NetlistError(f"{name}: scan_in and scan_out differ in width")
        for instance in module.instances:
            if instance.cell in self.modules:
                self.trace(instance.cell)
        drivers = self.drivers(module)
        chains = []
        problems = []
        used_flops = {}
        used_blocks = {}
        for index in range(count):
            chain = Chain(index)
            net = bit("scan_out", index) if "scan_out" in module.ranges else "scan_out"
            visited = set()
            while True:
                if net in visited:
                    problems.append(f"chain {index} is a loop at net {net}")
                    break
                visited.add(net)
                driver = drivers.get(net)
                if driver is None:
                    problems.append(f"chain {index} broken: net {net} has no driver")
                    break
                if driver[0] == "port":
                    if driver[1] != bit("scan_in", index) and driver[1] != "scan_in":
                        problems.append(f"chain {index} starts at port {driver[1]}")
                    break
                if driver[0] == "assign":
                    net = driver[1]
                    if net.startswith("const:"):
                        problems.append(f"chain {index} broken: tied to a constant")
                        break
                    continue
                _, instance, pin = driver
                if instance.cell in self.modules:
                    match = re.fullmatch(r"scan_out \[(\d+)\]", pin)
                    if not match:
                        problems.append(f"chain {index} broken: net {net} driven by {instance.name}.{pin}")
                        break
                    inner = self.chains[instance.cell][int(match.group(1))]
                    key = (instance.name, inner.index)
                    if key in used_blocks:
                        problems.append(f"chain {index} runs through {instance.name} chain {inner.index} again")
                        break
                    used_blocks[key] = index
                    for clock in inner.clocks:
                        port = clock.removeprefix("port ")
                        chain.clocks.add(self.clock_source(drivers, instance.pins.get(port)))
                    chain.length += inner.length
                    chain.inversions += inner.inversions
                    chain.flops.append(f"{instance.name}/chain {inner.index} ({inner.length} flops)")
                    net = instance.pins.get(bit("scan_in", inner.index))
                    if net is None:
                        problems.append(f"chain {index} broken: {instance.name}.scan_in[{inner.index}] is open")
                        break
                    continue
                info = self.cells[kit_name(instance.cell)]
                if info.kind == "scan_flop" and pin == "QN":
                    if instance.name in used_flops:
                        problems.append(f"chain {index} reaches {instance.name} of chain {used_flops[instance.name]}")
                        break
                    used_flops[instance.name] = index
                    chain.clocks.add(self.clock_source(drivers, instance.pins.get("CLK")))
                    chain.length += 1
                    chain.inversions += 1
                    chain.flops.append(instance.name)
                    net = instance.pins.get("SI")
                    if net is None:
                        problems.append(f"chain {index} broken: {instance.name}.SI is open")
                        break
                elif info.kind in ("buffer", "inverter") and pin == "Y":
                    chain.inversions += info.kind == "inverter"
                    net = instance.pins.get("A")
                    if net is None:
                        problems.append(f"chain {index} broken: {instance.name}.A is open")
                        break
                else:
                    problems.append(f"chain {index} broken: net {net} is driven by {instance.cell} {instance.name}.{pin}")
                    break
                if net.startswith("const:"):
                    problems.append(f"chain {index} broken: tied to a constant")
                    break
            if chain.length == 0:
                problems.append(f"chain {index} has no flops")
            elif fnmatch.fnmatchcase(chain.flops[0], NO_CHAIN_END):
                problems.append(f"chain {index} ends at the synchronizer stage {chain.flops[0]}")
            chain.flops.reverse()
            chains.append(chain)

        # check that every scan flop and block chain is on one chain
        flops = [instance.name for instance in module.instances
                 if instance.cell not in self.modules and self.cells[kit_name(instance.cell)].kind == "scan_flop"]
        missing = [flop for flop in flops if flop not in used_flops]
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain: {', '.join(missing[:5])}")
        for instance in module.instances:
            if instance.cell in self.modules:
                for inner in self.chains[instance.cell]:
                    if (instance.name, inner.index) not in used_blocks:
                        problems.append(f"{instance.name} chain {inner.index} is on no chain")
        # check that each chain shifts on one clock
        for chain in chains:
            if len(chain.clocks) != 1 or not next(iter(chain.clocks)).startswith("port "):
                problems.append(f"chain {chain.index} has the clocks {', '.join(sorted(chain.clocks))}")
        self.chains[name] = chains
        self.problems[name] = problems
        self.scan_flops[name] = len(flops)
        return chains

    def clock_source(self, drivers, net):
        # follow a clock pin back through buffers, inverters and clock gates
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return "an open net"
            if driver[0] == "port":
                return f"port {driver[1]}"
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            kind = cell_kind(self, instance.cell)
            if kind in ("buffer", "inverter"):
                net = instance.pins.get("A")
            elif kind == "clock_gate":
                net = instance.pins.get("CLK")
            else:
                return f"{instance.name}.{pin}"
        return "an open net"


# Simulation netlist

# Inputs that do not matter while scan_en is 1: a flop's D behind its scan multiplexer and a clock
# gate's functional enable behind its test enable. Leaving them open gives X there, which can only
# turn a chain that would shift into one that fails.
SHIFT_ONLY_PINS = {"scan_flop": ("CLK", "SE", "SI"), "clock_gate": ("CLK", "SE")}


def cell_kind(design, cell):
    return "block" if cell in design.modules else design.cells[kit_name(cell)].kind


# Fan-in of the scan outputs through the pins that act in shift
def cone(design, name, cones):
    if name in cones:
        return cones[name]
    module = design.modules[name]
    drivers = design.drivers(module)
    kept = {}
    assigns = set()
    inputs = set()
    seen = set()
    stack = list(module.bits("scan_out"))
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            inputs.add(driver[1])
            continue
        if driver[0] == "assign":
            assigns.add(net)
            stack.append(driver[1])
            continue
        instance = driver[1]
        if instance.name in kept:
            continue
        kind = cell_kind(design, instance.cell)
        if kind == "block":
            relevant = cone(design, instance.cell, cones)[2]
            pins = [pin for pin in instance.pins if pin in relevant]
        elif kind in SHIFT_ONLY_PINS:
            pins = [pin for pin in SHIFT_ONLY_PINS[kind] if pin in instance.pins]
        else:
            pins = [pin for pin in instance.pins if not design.pin_is_output(instance.cell, pin)]
        kept[instance.name] = (instance, set(pins))
        stack.extend(instance.pins[pin] for pin in pins)

    # Keep only the outputs that the cone uses, so that Icarus has no dangling nets to remove
    for instance, pins in kept.values():
        pins.update(pin for pin, net in instance.pins.items()
                    if net in seen and design.pin_is_output(instance.cell, pin))
    cones[name] = (kept, assigns, inputs)
    return cones[name]


def reference(net):
    if net.startswith("const:"):
        return f"1'b{net[6:]}"
    name, _, index = net.partition(" [")
    text = name + " " if name.startswith("\\") else name
    return f"{text}[{index}" if index else text


# RVT name of a cell, and each scan flop behind its clock-to-Q delay
def simulation_type(cell):
    name = kit_name(cell)
    return f"delayed_{name}" if name.startswith("SDF") else name


# Write a module with the given ports, cells as (instance, pins) and assigned nets
def write_module(design, module, ports, cells, assigns, path):
    lines = ["`timescale 1ns/1ps", "", f"module {module.name} ({', '.join(reference(port) for port in ports)});"]
    for port in ports:
        width = module.ranges.get(port)
        text = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {module.directions[port]} {text}{reference(port)};")

    # declare the nets
    sources = dict(module.assigns)
    declared = set(module.ports)
    nets = [instance.pins[pin] for instance, pins in cells for pin in pins]
    nets += [net for left in assigns for net in (left, sources[left])]
    for net in nets:
        if net.startswith("const:"):
            continue
        base = net.partition(" [")[0]
        if base in declared:
            continue
        declared.add(base)
        width = module.ranges.get(base)
        text = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  wire {text}{reference(base)};")

    for left in sorted(assigns):
        lines.append(f"  assign {reference(left)} = {reference(sources[left])};")
    flop_types = set()
    for instance, pins in cells:
        block = instance.cell in design.modules
        cell = instance.cell if block else simulation_type(instance.cell)
        if cell.startswith("delayed_"):
            flop_types.add(cell[len("delayed_"):])

        # connect a block's vector pin whole when any bit of it is used
        groups = {}
        for pin, net in instance.pins.items():
            base, _, index = pin.partition(" [")
            groups.setdefault(base, []).append((int(index[:-1]) if index else None, pin, net))
        connections = []
        for base, members in groups.items():
            if not any(pin in pins for _, pin, _ in members):
                continue
            if members[0][0] is None:
                connections.append(f".{base}({reference(members[0][2])})")
            else:
                members.sort(key=lambda member: -member[0])
                connections.append(f".{base}({{{', '.join(reference(net) for _, _, net in members)}}})")
        lines.append(f"  {cell} {reference(instance.name)} ({', '.join(connections)});")
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return flop_types


SCAN_FLOP_PRIMITIVE = """primitive scan_flop_qn (qn, clock, d, se, si);
  output qn;
  reg qn;
  input clock, d, se, si;
  table
    (01) ? 1 0 : ? : 1;
    (01) ? 1 1 : ? : 0;
    (01) 0 0 ? : ? : 1;
    (01) 1 0 ? : ? : 0;
    (01) 0 x 0 : ? : 1;
    (01) 1 x 1 : ? : 0;
    (?0) ? ? ? : ? : -;
    (1x) ? ? ? : ? : -;
    ? * ? ? : ? : -;
    ? ? * ? : ? : -;
    ? ? ? * : ? : -;
  endtable
endprimitive
"""


def delayed_flops(flop_types, cells_path, kit_flops):
    # Delay each scan flop's output, so that no flop sees its neighbour's new value through a
    # clock path with more zero-delay gates than the data path. By default the flop is a table of
    # the platform's function (QN takes the inverse of SE ? SI : D at a rising edge, and X at an
    # edge from or to X), because the platform's model with its timing checks runs about fifteen
    # times slower in Icarus.
    lines = ["`timescale 1ns/1ps", "", SCAN_FLOP_PRIMITIVE]
    for cell in sorted(flop_types):
        lines += [f"module delayed_{cell} (QN, D, SE, SI, CLK);", "  output QN;", "  input D, SE, SI, CLK;"]
        lines += ["  wire state;"]
        if kit_flops or not cell.startswith("SDFH"):
            lines += [f"  {cell} flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));"]
        else:
            lines += ["  scan_flop_qn flop (state, CLK, D, SE, SI);"]
        lines += [f"  buf #{CLOCK_TO_Q_NS} (QN, state);", "endmodule", ""]
    Path(cells_path).write_text("\n".join(lines))


def write_bench(module, chains, cycles, path):
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction != "input":
            continue
        elif port in CLOCK_PORTS:
            connections.append(f".{port}(clock)")
        elif port in HIGH_PORTS:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    text = f"""`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CYCLES = {cycles};
  localparam int CHAINS = {chains};

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              clock;
  integer            file;

  {module.name} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // shift every chain at once, scan_out sampled at the end of each cycle
  initial begin
    $readmemb("stimulus.mem", stimulus);
    file = $fopen("scan_out.txt", "w");
    clock = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{SHIFT_PERIOD_NS / 2} clock = 1'b1;
      #{SHIFT_PERIOD_NS / 2} clock = 1'b0;
      $fdisplay(file, "%b", scan_out);
      if (cycle % 1000 == 999) $display("scan-shift: {module.name} %0d of %0d cycles", cycle + 1, CYCLES);
    end
    $fclose(file);
    $display("scan-shift: {module.name} simulation done");
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def run_level(level, root, netlist_name, out_root, timeout, full, kit_flops):
    start = time.time()
    out = Path(out_root) / level
    out.mkdir(parents=True, exist_ok=True)
    names = [level] + list(HARD_BLOCKS.get(level, ()))
    paths = {name: Path(root) / name / netlist_name for name in names}

    # read the netlists
    _, kit_files = kit_directory()
    cells = read_cells(kit_files)
    modules = {}
    for name, path in paths.items():
        if not path.is_file():
            raise NetlistError(f"netlist {path} does not exist")
        say(level, f"reading {path}")
        for module in read_netlist(path):
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice")
            modules[module.name] = module
    for name in names:
        if name not in modules:
            raise NetlistError(f"{paths[name]} does not define {name}")

    # trace the chains
    design = Design(modules, cells)
    chains = design.trace(level)
    failed = False
    for name in reversed(names):
        for problem in design.problems.get(name, []):
            say(level, f"FAIL {name}: {problem}")
            failed = True
        say(level, f"{name}: {design.scan_flops[name]} scan flops, {len(design.chains[name])} chains traced")
    for chain in chains:
        parity = "inverting" if chain.inversions % 2 else "non-inverting"
        clock = ", ".join(sorted(clock.removeprefix("port ") for clock in chain.clocks))
        say(level, f"chain {chain.index}: {chain.length} flops, {chain.inversions} inversions ({parity}), clock {clock}")
    if failed:
        return False, time.time() - start
    longest = max(chain.length for chain in chains)
    cycles = longest + EXTRA_BITS

    # Write the simulation netlists, cut to the cones of the scan paths unless the whole is asked
    # for. A block inside the level keeps only the ports that its cone uses.
    cones = {}
    used_ports = {}
    flop_types = set()
    netlist_copies = []
    for name in names:
        module = modules[name]
        if full:
            kept_cells = [(instance, set(instance.pins)) for instance in module.instances]
            assigns = [left for left, _ in module.assigns]
        else:
            kept, assigns, _ = cone(design, name, cones)
            kept_cells = [kept[instance.name] for instance in module.instances if instance.name in kept]
        for instance, pins in kept_cells:
            if instance.cell in modules:
                used_ports.setdefault(instance.cell, set()).update(pin.partition(" [")[0] for pin in pins)
        ports = module.ports if full or name == level else [port for port in module.ports if port in used_ports[name]]
        copy = out / f"{name}.v"
        flop_types |= write_module(design, module, ports, kept_cells, assigns, copy)
        netlist_copies.append(copy)
        say(level, f"{name}: simulating {len(kept_cells)} of {len(module.instances)} cells")
    delayed_flops(flop_types, out / "delayed_flops.v", kit_flops)
    write_bench(modules[level], len(chains), cycles, out / "scan_shift_tb.sv")
    generator = random.Random(f"{SEED}-{level}")
    stimulus = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(out / "stimulus.mem", "w") as file:
        for bits in stimulus:
            file.write("".join(str(value) for value in reversed(bits)) + "\n")

    # compile
    compile_start = time.time()
    sources = [out / "scan_shift_tb.sv", out / "delayed_flops.v"] + netlist_copies
    sources += list(SRAM_MODELS) + kit_files
    command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb"] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines()[:10]:
            say(level, f"  {line}")
        say(level, "FAIL: Icarus could not compile the netlist")
        return False, time.time() - start
    say(level, f"compiled in {time.time() - compile_start:.1f} s, shifting {cycles} cycles")

    # simulate
    simulation_start = time.time()
    (out / "scan_out.txt").unlink(missing_ok=True)
    try:
        result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=out, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        say(level, f"FAIL: simulation timed out after {timeout} s")
        return False, time.time() - start
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("scan-shift:"):
            print(line, flush=True)
    if result.returncode != 0 or "simulation done" not in result.stdout:
        say(level, f"FAIL: simulation ended with status {result.returncode}, see {out / 'simulation.log'}")
        return False, time.time() - start
    say(level, f"simulated in {time.time() - simulation_start:.1f} s")

    # compare each chain with its input, delayed by its length and inverted by its parity
    samples = (out / "scan_out.txt").read_text().split()
    if len(samples) != cycles or any(len(sample) != len(chains) for sample in samples):
        say(level, f"FAIL: {len(samples)} samples of scan_out, expected {cycles}")
        return False, time.time() - start
    passed = True
    for chain in chains:
        column = len(chains) - 1 - chain.index
        invert = chain.inversions % 2
        mismatches = []
        unknown = 0
        for cycle in range(chain.length - 1, cycles):
            seen = samples[cycle][column]
            expected = str(stimulus[cycle - chain.length + 1][chain.index] ^ invert)
            if seen != expected:
                mismatches.append(cycle)
                unknown += seen not in "01"
        compared = cycles - chain.length + 1
        if mismatches:
            passed = False
            say(level, f"chain {chain.index} length {chain.length} FAIL: {len(mismatches)} of {compared} bits wrong "
                       f"({unknown} unknown), first at cycle {mismatches[0]}")
        else:
            say(level, f"chain {chain.index} length {chain.length} PASS ({compared} bits compared)")
    return passed, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Shift a random sequence through every scan chain of a netlist.")
    parser.add_argument("levels", nargs="+", choices=LEVELS)
    parser.add_argument("--netlist", default="final.v", help="netlist file name in each level's folder")
    parser.add_argument("--root", default="build", help="folder that holds one folder per level")
    parser.add_argument("--out", default="build/scan_shift", help="folder for the simulation files")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the scan cones")
    parser.add_argument("--kit-flops", action="store_true", help="simulate the platform's scan flop model")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit per level in seconds")
    arguments = parser.parse_args()

    results = []
    for level in arguments.levels:
        try:
            passed, seconds = run_level(level, arguments.root, arguments.netlist, arguments.out, arguments.timeout,
                                        arguments.full, arguments.kit_flops)
        except (NetlistError, OSError) as error:
            say(level, f"FAIL: {error}")
            passed, seconds = False, 0.0
        except Exception as error:
            say(level, f"FAIL: {type(error).__name__} {error}")
            passed, seconds = False, 0.0
        say(level, f"{'PASS' if passed else 'FAIL'} ({seconds:.1f} s)")
        results.append(passed)
    verdict = "PASS" if all(results) else "FAIL"
    say("", verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
