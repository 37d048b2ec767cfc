#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_*.v", "asap7sc7p5t_INVBUF_RVT_*.v", "asap7sc7p5t_OA_RVT_*.v",
              "asap7sc7p5t_SIMPLE_RVT_*.v", "empty.v"]
OWN_MODELS = [HERE / "cells.v", HERE / "srams.v"]
TESTBENCH = HERE / "scan_shift_tb.sv"
VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    pass


# NETLIST PARSER
# Only the subset that OpenROAD's write_verilog produces is accepted: one flat
# module with port and wire declarations, plain assigns and instances with
# named connections. Anything else stops the check.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.assigns = []
        self.instances = {}
        self.module = None
        self.tokenize()
        self.position = 0
        self.parse()

    def tokenize(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail_at(position, "unexpected character")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start(), match.end()))
        if position != len(self.text):
            self.fail_at(position, "unexpected character")
        self.tokens.append(("end", "", len(self.text), len(self.text)))

    def fail_at(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            self.fail_at(token[2], f"expected {wanted}, found '{token[1]}'")
        self.position += 1
        return token

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")[1]
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            self.port_order.append(self.take("name")[1])
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, value, start, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout"):
                self.declaration(value)
            elif value == "wire":
                self.declaration(None)
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                self.fail_at(start, f"unexpected '{value}'")
        if self.peek()[0] != "end":
            self.fail_at(self.peek()[2], "more than one module (a hierarchical netlist is not supported)")
        missing = [port for port in self.port_order if port not in self.ports]
        if missing:
            raise CheckError(f"{self.path}: ports without a direction: {' '.join(missing[:5])}")

    def declaration(self, direction):
        self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take("number")[1])
            self.take("symbol", ":")
            lsb = int(self.take("number")[1])
            self.take("symbol", "]")
            bounds = (msb, lsb)
        while True:
            name = self.take("name")[1]
            if bounds:
                self.ranges[name] = bounds
            if direction:
                self.ports[name] = direction
            if self.take("symbol")[1] == ";":
                break

    def assignment(self):
        self.take()
        target = self.expression()
        self.take("symbol", "=")
        source = self.expression()
        self.take("symbol", ";")
        if len(target) != len(source):
            self.fail_at(self.peek()[2], "assign with unequal widths")
        self.assigns.extend(zip(target, source))

    def instance(self):
        master = self.take("name")[1]
        if self.peek()[1] == "#":
            self.fail_at(self.peek()[2], "parameter overrides are not supported")
        name = plain(self.take("name")[1])
        if name in self.instances:
            self.fail_at(self.peek()[2], f"instance {name} defined twice")
        instance = Instance(master, name)
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression()
            end = self.tokens[self.position - 1][3]
            self.take("symbol", ")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.instances[name] = instance

    # Bits are (net, index) pairs, with index None for a scalar, so that an
    # escaped name holding brackets stays apart from a bit of a bus.
    def expression(self):
        kind, value, start, _ = self.peek()
        if value == "{":
            self.take()
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take("symbol", "}")
            return bits
        if kind == "number":
            self.take()
            return self.constant(value, start)
        name = self.take("name")[1]
        if self.peek()[1] != "[":
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            return [(name, None)]
        self.take()
        msb = int(self.take("number")[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take()
            lsb = int(self.take("number")[1])
        self.take("symbol", "]")
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def constant(self, value, start):
        match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", value)
        if not match:
            self.fail_at(start, f"unsupported constant {value}")
        digits = match.group(2).replace("_", "").lower()
        width = int(match.group(1))
        digits = digits.rjust(width, "0")[-width:]
        return [("'" + digit, None) for digit in digits]


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def plain(name):
    return name.replace("\\", "")


# CELL MODELS
# Module headers are read from the model files to learn pin directions, and
# single-gate bodies mark buffers and inverters for the path trace.
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[[^\]]*\])?\s*([^;]*);")
GATE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)


class Model:
    def __init__(self, name, ports, body, path):
        self.name = name
        self.ports = ports
        self.path = path
        self.role = None
        inputs = [pin for pin, (direction, _) in ports.items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in ports.items() if direction == "output"]
        function = re.sub(r"specify.*?endspecify", "", body, flags=re.S)
        gates = GATE.findall(function)
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
            gate, output, source = gates[0]
            if output == outputs[0] and source == inputs[0]:
                self.role = "buffer" if gate == "buf" else "inverter"
                self.input = source
                self.output = output

    def direction(self, pin):
        entry = self.ports.get(pin)
        return entry[0] if entry else None


def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in MODULE.finditer(text):
            name, header, body = match.groups()
            ports = {}
            for direction, width, names in DIRECTION.findall((header or "") + body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin:
                        ports[pin] = (direction, width or "")
            if name in models:
                raise CheckError(f"model {name} defined in {models[name].path} and {path}")
            models[name] = Model(name, ports, body, path)
    return models


def kit_model_files():
    folder = PLATFORM / "verilog" / "stdcell"
    files = []
    for pattern in KIT_MODELS:
        found = sorted(folder.glob(pattern))
        if len(found) != 1:
            raise CheckError(f"expected one kit model {pattern} in {folder}, found {len(found)}")
        files += found
    return files


# Cells of other thresholds reuse the RVT model under their own name. A cell
# without a model is accepted only where it has no connections (tap, fill).
def complete_models(netlist, models, path):
    lines = []
    for master in sorted({instance.master for instance in netlist.instances.values()}):
        if master in models:
            continue
        match = VT_SUFFIX.match(master)
        base = models.get(match.group(1) + "R") if match else None
        if base:
            pins = list(base.ports)
            lines.append(f"module {master} ({', '.join(pins)});")
            for pin in pins:
                direction, width = base.ports[pin]
                lines.append(f"  {direction} {width + ' ' if width else ''}{pin};")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            lines.append(f"  {base.name} base ({connections});")
            lines.append("endmodule")
            models[master] = Model(master, dict(base.ports), "", path)
            models[master].role = base.role
            if base.role:
                models[master].input = base.input
                models[master].output = base.output
            continue
        users = [instance for instance in netlist.instances.values() if instance.master == master]
        if any(instance.pins for instance in users):
            raise CheckError(f"no simulation model for {master} ({users[0].name})")
        lines.append(f"module {master};")
        lines.append("endmodule")
        models[master] = Model(master, {}, "", path)
    path.write_text("\n".join(lines) + "\n")


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.conflicts = set()
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in self.bits(port):
                    self.drive(bit, ("port", bit_name(bit)))
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source))
        for instance in netlist.instances.values():
            model = models[instance.master]
            for pin, bits in instance.pins.items():
                direction = model.direction(pin)
                if direction is None:
                    raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")
                if direction == "output":
                    for bit in bits:
                        self.drive(bit, ("pin", instance, pin))

    def bits(self, name):
        if name not in self.netlist.ranges:
            return [(name, None)]
        msb, lsb = self.netlist.ranges[name]
        return [(name, index) for index in range(min(msb, lsb), max(msb, lsb) + 1)]

    def drive(self, bit, driver):
        if bit[0].startswith("'"):
            raise CheckError(f"a constant is driven by {driver}")
        if bit in self.drivers:
            self.conflicts.add(bit)
        self.drivers[bit] = driver

    # Follows a bit back through assigns, buffers and inverters (and clock
    # gates, if asked) to the first other driver, counting inversions.
    def trace(self, bit, through_clock_gates=False):
        inversions = 0
        for _ in range(100000):
            if bit[0].startswith("'"):
                return ("constant", bit[0][1:]), inversions
            if bit in self.conflicts:
                return ("conflict", bit_name(bit)), inversions
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", bit_name(bit)), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            model = self.models[instance.master]
            if model.role:
                inversions += model.role == "inverter"
                source = instance.pins.get(model.input, [])
            elif through_clock_gates and pin == "GCLK" and "CLK" in instance.pins:
                source = instance.pins["CLK"]
            else:
                return driver, inversions
            if len(source) != 1:
                return ("open", f"{instance.name}/{model.input}"), inversions
            bit = source[0]
        return ("loop", bit_name(bit)), inversions


def describe(end):
    if end[0] == "pin":
        return f"{end[1].name}/{end[2]} ({end[1].master})"
    if end[0] == "port":
        return f"port {end[1]}"
    return f"{end[0]} {end[1]}"


# CHAIN FILE
def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise CheckError(f"{path}: empty")
    header = [field.strip().lstrip("#").lower() for field in lines[0].split("\t")]
    columns = {}
    for name in ("chain", "position", "instance", "clock"):
        if name not in header:
            raise CheckError(f"{path}:1: no column {name} in the header")
        columns[name] = header.index(name)
    inverted_column = header.index("inverted") if "inverted" in header else None
    chains = {}
    seen = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        try:
            chain = int(fields[columns["chain"]])
            position = int(fields[columns["position"]])
            inverted = int(fields[inverted_column]) if inverted_column is not None else None
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
        instance = plain(fields[columns["instance"]].strip())
        clock = fields[columns["clock"]].strip()
        if not instance or not clock or inverted not in (None, 0, 1):
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
        if instance in seen:
            raise CheckError(f"{path}:{number}: {instance} already on line {seen[instance]}")
        seen[instance] = number
        chains.setdefault(chain, {})
        if position in chains[chain]:
            raise CheckError(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = (instance, clock, inverted)
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    result = {}
    for chain, rows in sorted(chains.items()):
        if sorted(rows) != list(range(len(rows))):
            raise CheckError(f"{path}: chain {chain} positions are not 0 to {len(rows) - 1}")
        clocks = {rows[position][1] for position in rows}
        if len(clocks) != 1:
            raise CheckError(f"{path}: chain {chain} lists clocks {' '.join(sorted(clocks))}")
        result[chain] = [rows[position] for position in range(len(rows))]
    return result


# STRUCTURE
# Every link of a chain must run from the previous flop's QN (scan_in for the
# first) to the next SI through nothing but buffers and inverters, every flop
# must be clocked from its chain's clock port, and every SE and clock gate SE
# must come from scan_en without inversion.
def check_structure(netlist, graph, chains, models):
    problems = {chain: [] for chain in chains}
    general = []
    polarity = {}
    scan_in = graph.bits("scan_in") if "scan_in" in netlist.ports else []
    scan_out = graph.bits("scan_out") if "scan_out" in netlist.ports else []
    if len(scan_in) != len(chains) or len(scan_out) != len(chains):
        general.append(f"{len(chains)} chains in the chain file, ports scan_in[{len(scan_in)}] scan_out[{len(scan_out)}]")

    # Spare flops are tied off and never stitched, so they are left out of the
    # flush, and one found on a chain fails that chain.
    every_scan_flop = {name for name, instance in netlist.instances.items()
                       if "SI" in models[instance.master].ports and "SE" in models[instance.master].ports}
    spares = {name for name in every_scan_flop if name.startswith(SPARE_PREFIX)}
    scan_flops = every_scan_flop - spares
    listed = set()
    for chain, rows in chains.items():
        for instance_name, _, _ in rows:
            listed.add(instance_name)
            if instance_name in spares:
                problems[chain].append(f"spare flop {instance_name} is on the chain")
            elif instance_name not in netlist.instances:
                problems[chain].append(f"{instance_name} is not in the netlist")
            elif instance_name not in scan_flops:
                problems[chain].append(f"{instance_name} is a {netlist.instances[instance_name].master}, not a scan flop")
    unlisted = sorted(scan_flops - listed)
    if unlisted:
        general.append(f"{len(unlisted)} scan flops on no chain, first {unlisted[0]}")

    for chain, rows in chains.items():
        if problems[chain] or chain >= len(scan_in):
            continue
        inversions = 0
        source = ("port", f"scan_in[{chain}]")
        for position, (instance_name, clock, inverted) in enumerate(rows):
            instance = netlist.instances[instance_name]
            end, count = trace_pin(graph, instance, "SI")
            if not same_source(end, source):
                problems[chain].append(f"SI of position {position} ({instance_name}) comes from {describe(end)}, "
                                       f"expected {describe(source)}")
            inversions += count
            if inverted is not None and inverted != inversions % 2:
                problems[chain].append(f"position {position} has inverted {inverted}, the path gives {inversions % 2}")
            inversions += 1
            source = ("pin", instance, "QN")

            end, count = trace_pin(graph, instance, "CLK", through_clock_gates=True)
            if end != ("port", clock) or count % 2:
                problems[chain].append(f"CLK of position {position} ({instance_name}) comes from {describe(end)}"
                                       f"{' inverted' if count % 2 else ''}, expected port {clock}")
        end, count = graph.trace(scan_out[chain]) if chain < len(scan_out) else (("open", "scan_out"), 0)
        if not same_source(end, source):
            problems[chain].append(f"scan_out[{chain}] comes from {describe(end)}, expected {describe(source)}")
        polarity[chain] = (inversions + count) % 2

    for instance in netlist.instances.values():
        model = models[instance.master]
        if "SE" not in model.ports or instance.name in spares:
            continue
        end, count = trace_pin(graph, instance, "SE")
        if end != ("port", "scan_en") or count % 2:
            message = f"SE of {instance.name} comes from {describe(end)}{' inverted' if count % 2 else ''}"
            chain = next((chain for chain, rows in chains.items() if instance.name in {row[0] for row in rows}), None)
            (problems[chain] if chain is not None else general).append(message)
    return problems, general, polarity, len(spares)


def trace_pin(graph, instance, pin, through_clock_gates=False):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        return ("open", f"{instance.name}/{pin}"), 0
    return graph.trace(bits[0], through_clock_gates)


def same_source(end, source):
    if end[0] != source[0]:
        return False
    if end[0] == "port":
        return end[1] == source[1]
    return end[1] is source[1] and end[2] == source[2]


# BAD INPUT
# Swaps the SI connections of two neighbouring flops in the middle of a
# chain, which drops the first of them from the shift path.
def break_chain(netlist, chains, chain, path):
    rows = chains.get(chain)
    if not rows or len(rows) < 3:
        raise CheckError(f"chain {chain} is missing or too short to break")
    position = len(rows) // 2
    first = netlist.instances[rows[position][0]]
    second = netlist.instances[rows[position + 1][0]]
    spans = sorted([first.spans["SI"], second.spans["SI"]])
    text = netlist.text
    pieces = [text[:spans[0][0]], text[spans[1][0]:spans[1][1]], text[spans[0][1]:spans[1][0]],
              text[spans[0][0]:spans[0][1]], text[spans[1][1]:]]
    path.write_text("".join(pieces))
    print(f"break: SI of chain {chain} positions {position} and {position + 1} swapped in {path}")


# SIMULATION
def patterns(chains, margin):
    lengths = {chain: len(rows) for chain, rows in chains.items()}
    cycles = max(2 * (length + margin) for length in lengths.values())
    result = {}
    for chain, length in lengths.items():
        stretch = length + margin
        pairs = [(cycle // 2) % 2 for cycle in range(stretch)]
        single = [1] + [0] * (stretch - 1)
        result[chain] = pairs + single + [0] * (cycles - 2 * stretch)
    return result, cycles


def write_inputs(work, netlist, chains, stimulus, cycles):
    width = len(chains)
    with open(work / "stimulus.mem", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(width))) + "\n")

    driven = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "rst_n", "ring_rst_n": "ring_rst_n",
              "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}
    missing = [port for port in driven if port not in netlist.ports]
    if missing:
        raise CheckError(f"netlist has no port {' '.join(missing)}")
    connections = []
    for port in netlist.port_order:
        if port in driven:
            connections.append(f".{port}({driven[port]})")
        elif netlist.ports[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    body = ",\n    ".join(connections)
    (work / "scan_dut.svh").write_text(f"{netlist.module} dut (\n    {body}\n);\n")


# A tool runs in its own process group, so that a time-out also stops the
# compiler jobs that Verilator starts.
def run_tool(command, log, timeout, cwd):
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with code {returncode} (log {log}):\n" + "\n".join(tail))
    return time.monotonic() - started


def simulate(args, work, sources, chains, cycles):
    plusargs = [f"+cycles={cycles}", f"+stimulus={work / 'stimulus.mem'}"]
    width = len(chains)
    if args.simulator == "verilator":
        jobs = str(min(os.cpu_count() or 1, 16))
        objects = work / "obj"
        if objects.exists():
            shutil.rmtree(objects)
        command = ["verilator", "--binary", "--timing", "-j", jobs, "--top-module", "scan_shift_tb",
                   "-Mdir", str(objects), "-o", "scan_shift", f"-GCHAINS={width}", f"-I{work}",
                   "--x-assign", "fast", "--x-initial", "fast", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-CFLAGS", "-O0"] + [str(source) for source in sources]
        build = run_tool(command, work / "build.log", args.timeout, work)
        run = [str(objects / "scan_shift")] + plusargs
    else:
        image = work / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={width}",
                   f"-I{work}"] + [str(source) for source in sources]
        build = run_tool(command, work / "build.log", args.timeout, work)
        run = ["vvp", "-n", str(image)] + plusargs
    shift = run_tool(run, work / "shift.log", args.timeout, work)

    outputs = {}
    done = False
    for line in (work / "shift.log").read_text().splitlines():
        match = re.fullmatch(r"OUT (\d+) ([01xzXZ]+)", line.strip())
        if match:
            bits = match.group(2).lower()
            if len(bits) != width:
                raise CheckError(f"shift log has {len(bits)} scan outputs, expected {width}")
            outputs[int(match.group(1))] = bits[::-1]
        elif line.strip() == f"DONE {cycles}":
            done = True
    if not done or sorted(outputs) != list(range(cycles)):
        raise CheckError(f"shift run did not finish {cycles} cycles (log {work / 'shift.log'})")
    return outputs, build, shift


def compare(chain, length, margin, expected_polarity, stimulus, outputs, cycles):
    wrong = []
    for cycle in range(length, cycles):
        expected = str(stimulus[cycle - length] ^ expected_polarity)
        if outputs[cycle][chain] != expected:
            wrong.append((cycle, outputs[cycle][chain], expected))
    if not wrong:
        return None
    cycle, seen, expected = wrong[0]
    message = (f"shift: {len(wrong)} of {cycles - length} cycles wrong, first at cycle {cycle} "
               f"(scan_out {seen}, expected {expected})")

    # The pairs pattern never holds a lone bit, so the first lone bit after
    # the single one went in shows the chain's real length and polarity.
    single = stimulus.index(1, length + margin)
    stream = [outputs[cycle][chain] for cycle in range(cycles)]
    for cycle in range(single + 1, cycles - 2):
        if stream[cycle - 1] == stream[cycle + 1] == stream[cycle + 2] != stream[cycle] and stream[cycle] in "01":
            word = "true" if stream[cycle] == "1" else "inverted"
            message += f"; the single one came out after {cycle - single} cycles, {word}"
            break
    return message


# MAIN
def newest_chain_file():
    files = sorted((ROOT / "build" / "ttag").glob("**/scan_chains.tsv"), key=lambda path: path.stat().st_mtime)
    if not files:
        raise CheckError("no scan_chains.tsv under build/ttag")
    return files[-1]


# The netlist beside the chain file is ttag.v. The views also hold
# ttag_power.v, whose supply pins no cell model here has, so it is never
# taken in its place.
def netlist_beside(chain_file):
    netlist = chain_file.parent / "ttag.v"
    if not netlist.is_file():
        raise CheckError(f"no ttag.v beside {chain_file}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of the scan-inserted netlist in shift mode.")
    parser.add_argument("--chains", type=Path, help="scan_chains.tsv (default: the newest under build/ttag)")
    parser.add_argument("--netlist", type=Path, help="netlist (default: ttag.v beside the chain file)")
    parser.add_argument("--work", type=Path, help="run folder (default: build/scan/<stage>)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--margin", type=int, default=16, help="cycles beyond the chain length in each pattern")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for each tool run")
    parser.add_argument("--break", dest="break_chain", type=int, metavar="CHAIN",
                        help="swap two SI connections of CHAIN in a copy of the netlist (the check must fail)")
    args = parser.parse_args()
    if args.margin < 4:
        parser.error("the margin must be at least 4 cycles")

    started = time.monotonic()
    try:
        chain_file = (args.chains or newest_chain_file()).resolve()
        netlist_file = (args.netlist or netlist_beside(chain_file)).resolve()
        for path in (chain_file, netlist_file):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        work = args.work or ROOT / "build" / "scan" / chain_file.parent.name
        if args.break_chain is not None:
            work = work.with_name(work.name + f"_break{args.break_chain}")
        work = work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        print(f"chains {chain_file}")
        print(f"netlist {netlist_file}")

        chains = read_chains(chain_file)
        netlist = Netlist(netlist_file.read_text(), netlist_file)
        if args.break_chain is not None:
            broken = work / "netlist_broken.v"
            break_chain(netlist, chains, args.break_chain, broken)
            netlist = Netlist(broken.read_text(), broken)
            netlist_file = broken
        kit = kit_model_files()
        models = read_models(kit + OWN_MODELS)
        aliases = work / "cell_aliases.v"
        complete_models(netlist, models, aliases)
        graph = Graph(netlist, models)
        problems, general, polarity, spare_count = check_structure(netlist, graph, chains, models)
        parsed = time.monotonic() - started
        print(f"netlist {len(netlist.instances)} instances, {sum(len(rows) for rows in chains.values())} "
              f"flops in {len(chains)} chains, read in {parsed:.1f} s")
        print(f"{spare_count} spare scan flops ({SPARE_PREFIX}*) left out of the flush")

        stimulus, cycles = patterns(chains, args.margin)
        write_inputs(work, netlist, chains, stimulus, cycles)
        sources = kit + OWN_MODELS + [aliases, netlist_file, TESTBENCH]
        outputs, build, shift = simulate(args, work, sources, chains, cycles)
        print(f"{args.simulator} build {build:.1f} s, shift {cycles} cycles {shift:.1f} s")
    except CheckError as error:
        print(f"FAIL {error}")
        print("SCAN FAIL")
        return 1
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("SCAN FAIL")
        return 1

    passed = not general
    for message in general:
        print(f"FAIL {message}")
    for chain, rows in sorted(chains.items()):
        length = len(rows)
        reasons = problems[chain][:3]
        if len(problems[chain]) > 3:
            reasons.append(f"{len(problems[chain]) - 3} more")
        # Without a clean path the polarity is that of the flops alone.
        expected_polarity = polarity.get(chain, length % 2)
        mismatch = compare(chain, length, args.margin, expected_polarity, stimulus[chain], outputs, cycles) \
            if chain < len(outputs[0]) else "no scan output"
        if mismatch:
            reasons.append(mismatch)
        word = "inverted" if expected_polarity else "true"
        status = "FAIL" if reasons else "PASS"
        passed = passed and not reasons
        print(f"{status} chain {chain} length {length} polarity {word}" + (": " + "; ".join(reasons) if reasons else ""))
    print(f"total {time.monotonic() - started:.1f} s")
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
