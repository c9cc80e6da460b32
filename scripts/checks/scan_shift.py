#!/usr/bin/env python3

import argparse
import glob
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

PASS, FAIL, CANNOT_RUN = 0, 1, 2

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]:(){},.;=~]")
CHAIN_LINE = re.compile(r"^scan: (?:top )?chain (\d+) has (\d+) flops")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "RVT", "SLVT")
TAIL_CYCLES = 256


class CannotRun(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb) in order
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = []      # (master, name, [(pin, bits)])
        self.aliases = []        # (left, right) from assign


def bits_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CannotRun(f"netlist: expected {expected!r}, found {token!r} at token {self.at}")
        self.at += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take().lstrip("\\"))
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases.extend(zip(left, right))
            elif word in ("supply0", "supply1", "tri"):
                self.skip_to(";")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind != "wire":
                module.ports.append((name, kind, msb, lsb))
            if self.take() == ";":
                return

    def expression(self, module):
        """Returns the bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{token}[{i}]" for i in bits_of(msb, lsb)]
            self.take("]")
            return [f"{token}[{msb}]"]
        if token in module.ranges:
            return [f"{token}[{i}]" for i in bits_of(*module.ranges[token])]
        return [token]

    def instance(self, module, master):
        name = self.take()
        if name == "#":
            raise CannotRun(f"netlist: parameters on {master} are not supported")
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            net = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            pins.append((pin, net))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlist(path):
    try:
        with open(path) as handle:
            return Parser(handle.read()).modules()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def pin_bits(pin, nets, master, modules):
    """Names each bit of a pin connection, using the master's port range where it is a bus."""
    port = modules.get(master)
    if port is not None:
        for name, _, msb, lsb in port.ports:
            if name == pin and msb is not None:
                indices = bits_of(msb, lsb)
                if len(indices) != len(nets):
                    raise CannotRun(f"{master}.{pin} has {len(indices)} bits, connected to {len(nets)}")
                return [(f"{pin}[{i}]", net) for i, net in zip(indices, nets)]
    if len(nets) > 1:
        raise CannotRun(f"{master}.{pin}: a bus connection to a pin of unknown width")
    return [(pin, net) for net in nets]


# CELL MODELS
def liberty_files(platform):
    chosen = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no SS Liberty for {group} {flavour} under {platform}")
            chosen.append(found[-1])
    return chosen


def clock_gate_model(name):
    # Yosys leaves out cells described by a statetable, so the gate is written here.
    return f"""module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def build_cell_models(platform, work, used):
    library_dir = os.path.join(work, "liberty")
    os.makedirs(library_dir, exist_ok=True)
    plain = []
    for path in liberty_files(platform):
        target = os.path.join(library_dir, os.path.basename(path).removesuffix(".gz"))
        if not os.path.exists(target):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rb") as source, open(target + ".part", "wb") as copy:
                shutil.copyfileobj(source, copy)
            os.replace(target + ".part", target)
        plain.append(target)

    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
    script += f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(models):
        raise CannotRun("yosys could not turn the Liberty files into models:\n" + result.stderr[-2000:])

    with open(models) as handle:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), flags=re.M))
    gates = sorted(name for name in used if CLOCK_GATE.match(name) and name not in modelled)
    with open(models, "a") as handle:
        for name in gates:
            handle.write("\n" + clock_gate_model(name))
    return models, modelled | set(gates)


# CHAIN TRACE
class Nets:
    def __init__(self, module, modules):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        for master, name, pins in module.instances:
            definition = modules.get(master)
            directions = {}
            if definition is not None:
                for port, direction, msb, lsb in definition.ports:
                    for index in ([None] if msb is None else bits_of(msb, lsb)):
                        directions[port if index is None else f"{port}[{index}]"] = direction
            outputs = {}
            for pin, nets in pins:
                for bit, net in pin_bits(pin, nets, master, modules):
                    net = self.find(net)
                    if directions.get(bit) == "output":
                        outputs[bit] = net
                        self.drivers.setdefault(net, []).append((name, bit))
                    else:
                        self.loads.setdefault(net, []).append((master, name, bit))
            self.outputs[name] = outputs

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b


def trace_chain(nets, start, end, outputs, blocks):
    """Follows a chain from a scan input to a scan output through buffers, inverters and blocks."""
    net = nets.find(start)
    end = nets.find(end)
    elsewhere = None
    flops, inverters, inversions = [], 0, 0
    segments = []
    seen = set()
    while True:
        # Look through buffers and inverters for the next stage.
        frontier = [(net, 0)]
        stages = []
        reached_end = None
        visited = {net}
        while frontier:
            current, parity = frontier.pop()
            if current == end:
                reached_end = parity
            elif current in outputs:
                elsewhere = outputs[current]
            for master, name, pin in nets.loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    stages.append(("flop", master, name, None, parity))
                elif master in blocks and pin.startswith("scan_in["):
                    stages.append(("block", master, name, pin, parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = nets.outputs[name].get("Y")
                    if output is not None and output not in visited:
                        visited.add(output)
                        frontier.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        if len(stages) > 1:
            names = ", ".join(stage[2] for stage in stages)
            return None, f"branches to {len(stages)} scan inputs after {len(flops)} flops ({names})"
        if stages and reached_end is not None:
            return None, f"reaches the scan output and another scan input after {len(flops)} flops"
        if not stages:
            if reached_end is None and elsewhere is not None:
                return None, f"ends at scan_out[{elsewhere}] after {len(flops)} flops"
            if reached_end is None:
                return None, f"broken after {len(flops)} flops"
            inversions += reached_end
            return {"flops": len(flops), "parity": inversions % 2, "inverters": inverters,
                    "segments": segments}, None
        kind, master, name, pin, parity = stages[0]
        inversions += parity
        inverters += parity
        if name + (pin or "") in seen:
            return None, f"loops back to {name} after {len(flops)} flops"
        seen.add(name + (pin or ""))
        if kind == "flop":
            flops.append(name)
            inversions += 1
            net = nets.outputs[name].get("QN")
            if net is None:
                return None, f"{name} has no QN connection"
        else:
            index = int(pin[len("scan_in["):-1])
            if index not in blocks[master]:
                return None, f"runs into {name}.{pin}, which has no checked chain"
            length, block_parity = blocks[master][index]
            flops.extend([None] * length)
            inversions += block_parity
            segments.append(f"{name}.{pin}")
            net = nets.outputs[name].get(f"scan_out[{index}]")
            if net is None:
                return None, f"{name}.scan_out[{index}] is not connected"


def read_scan_log(path):
    counts = {}
    if path:
        try:
            with open(path) as handle:
                for line in handle:
                    match = CHAIN_LINE.match(line)
                    if match:
                        counts[int(match.group(1))] = int(match.group(2))
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        if not counts:
            raise CannotRun(f"{path} has no chain lengths")
    return counts


# BLOCK STUB
def block_stub(definition, chains):
    """A hardened block stands in as a shift register a chain, of the length and parity found at its own level."""
    lines = [f"module {definition.name} ("]
    lines.append(",\n".join(f"  {name}" for name, _, _, _ in definition.ports) + ");")
    for name, direction, msb, lsb in definition.ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    for name, direction, msb, lsb in definition.ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    for index, (length, parity) in sorted(chains.items()):
        lines.append(f"  reg [{length - 1}:0] chain_{index};")
        lines.append(f"  always @(posedge clk_core) if (scan_en) chain_{index} <= "
                     + (f"{{chain_{index}[{length - 2}:0], scan_in[{index}]}};" if length > 1
                        else f"scan_in[{index}];"))
        lines.append(f"  assign scan_out[{index}] = chain_{index}[{length - 1}]" + (" ^ 1'b1;" if parity else ";"))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# TESTBENCH
def input_value(name):
    if name in ("scan_en", "test_mode"):
        return "1'b1"
    if re.match(r"^(rst|reset).*_n$", name) or re.match(r".*_(rst|reset)_n$", name):
        return "1'b1"
    return "'0"


def testbench(top, width, cycles, clocks, pattern_file, trace_file):
    lines = [
        f"// Generated by scripts/checks/scan_shift.py for {top.name}.",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        f"  reg [{width - 1}:0] scan_in_bits;",
        f"  wire [{width - 1}:0] scan_out_bits;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle, trace;",
    ]
    connections = []
    for name, direction, msb, lsb in top.ports:
        if name == "scan_in":
            connections.append(f".scan_in(scan_in_bits)")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out_bits)")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif direction == "input":
            connections.append(f".{name}({input_value(name)})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top.name} dut (\n    " + ",\n    ".join(connections) + ");")
    lines += [
        "  always #5 clock = ~clock;",
        "  initial begin",
        f"    $readmemh(\"{pattern_file}\", pattern);",
        f"    trace = $fopen(\"{trace_file}\", \"w\");",
        "    scan_in_bits = '0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      scan_in_bits = pattern[cycle];",
        "      #1 $fwrite(trace, \"%h\\n\", scan_out_bits);",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def sequences(width, cycles, seed):
    """A walking one and a walking zero, each offset by the chain number, then random bits."""
    generator = random.Random(seed)
    columns = []
    for chain in range(width):
        walk = [1 if (i + chain) % 16 == 0 else 0 for i in range(32)]
        walk += [0 if (i + chain) % 16 == 0 else 1 for i in range(32)]
        columns.append(walk + [generator.getrandbits(1) for _ in range(cycles - len(walk))])
    return columns


def measure(sent, received, longest):
    """Every (lag, parity) at which the output repeats the input from the lag on."""
    sent_bits = sum(bit << t for t, bit in enumerate(sent))
    received_bits = sum(bit << t for t, bit in enumerate(received))
    found = []
    for lag in range(0, min(longest, len(sent) - 64) + 1):
        mask = (1 << (len(sent) - lag)) - 1
        difference = (received_bits >> lag) ^ (sent_bits & mask)
        if difference == 0:
            found.append((lag, 0))
        elif difference == mask:
            found.append((lag, 1))
    return found


# MAIN
def run(args):
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise CannotRun(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    ports = {name: (direction, msb, lsb) for name, direction, msb, lsb in top.ports}
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            raise CannotRun(f"{args.top} has no port {name}")
    if ports["scan_in"][1] is None or ports["scan_out"][1] != ports["scan_in"][1]:
        raise CannotRun(f"{args.top}: scan_in and scan_out must be buses of one width")
    width = ports["scan_in"][1] + 1
    clocks = args.clock
    for name in clocks:
        if name not in ports:
            raise CannotRun(f"{args.top} has no clock port {name}")

    # Blocks
    blocks = {}
    block_sources = []
    for spec in args.block:
        try:
            block_netlist, block_result = spec.split(":")
        except ValueError:
            raise CannotRun(f"--block takes NETLIST:RESULT, got {spec}")
        block_modules = read_netlist(block_netlist)
        try:
            with open(block_result) as handle:
                result = json.load(handle)
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read {block_result}: {error}")
        if result.get("status") != "PASS":
            raise CannotRun(f"{block_result}: the block's own chains did not pass")
        definition = block_modules.get(result.get("top"))
        if definition is None:
            raise CannotRun(f"{block_netlist} has no module named in {block_result}")
        names = {name for name, _, _, _ in definition.ports}
        if not {"clk_core", "scan_en", "scan_in", "scan_out"} <= names:
            raise CannotRun(f"{definition.name} lacks clk_core, scan_en, scan_in or scan_out")
        chains = {int(index): (chain["length"], chain["parity"]) for index, chain in result["chains"].items()}
        blocks[definition.name] = chains
        modules[definition.name] = definition
        stub = os.path.join(args.work, f"{definition.name}_stub.v")
        with open(stub, "w") as handle:
            handle.write(f"// Generated by scripts/checks/scan_shift.py from {block_result}.\n")
            handle.write(block_stub(definition, chains))
        block_sources.append(stub)

    # Cell models
    used = {master for master, _, _ in top.instances}
    models, modelled = build_cell_models(args.platform, args.work, used)
    with open(models) as handle:
        cell_modules = declared_ports(handle.read())
    modules.update({name: module for name, module in cell_modules.items() if name not in modules})
    model_files = list(args.model)
    for path in model_files:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            modelled.add(name)
            modules.setdefault(name, model_ports(text, name))
    missing = sorted(used - modelled - set(blocks))
    if missing:
        raise CannotRun("no model for " + ", ".join(missing))

    # Block chain order: block b's chain c is scan chain first + b * chains + c.
    expected_via = {}
    if blocks:
        instances = sorted((name for master, name, _ in top.instances if master in blocks),
                           key=lambda name: [int(part) if part.isdigit() else part
                                             for part in re.split(r"(\d+)", name)])
        for position, name in enumerate(instances):
            master = next(master for master, instance, _ in top.instances if instance == name)
            count = len(blocks[master])
            for chain in range(count):
                expected_via[args.block_first + position * count + chain] = [f"{name}.scan_in[{chain}]"]

    # Static trace
    nets = Nets(top, modules)
    stitched = read_scan_log(args.scan_log)
    outputs = {nets.find(f"scan_out[{index}]"): index for index in range(width)}
    traced = {}
    for index in range(width):
        chain, problem = trace_chain(nets, f"scan_in[{index}]", f"scan_out[{index}]", outputs, blocks)
        traced[index] = (chain, problem)
    trace_seconds = time.time() - started

    # Simulation
    expected = [chain["flops"] for chain, _ in traced.values() if chain]
    longest = max(expected + [max(stitched.values(), default=0), 1])
    cycles = longest + TAIL_CYCLES
    columns = sequences(width, cycles, args.seed)
    pattern_file = os.path.abspath(os.path.join(args.work, "pattern.hex"))
    trace_file = os.path.abspath(os.path.join(args.work, "scan_out.hex"))
    with open(pattern_file, "w") as handle:
        for t in range(cycles):
            word = sum(columns[chain][t] << chain for chain in range(width))
            handle.write(f"{word:0{(width + 3) // 4}x}\n")
    bench = os.path.join(args.work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(top, width, cycles, clocks, pattern_file, trace_file))

    build = os.path.join(args.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    if os.path.exists(trace_file):
        os.remove(trace_file)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-O1", "--build-jobs", str(args.jobs),
               "-CFLAGS", "-O1", "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
               bench, args.netlist, *block_sources, models, *model_files]
    compile_started = time.time()
    with open(os.path.join(args.work, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CannotRun(f"Verilator failed, see {args.work}/verilator.log")
    compile_seconds = time.time() - compile_started
    simulate_started = time.time()
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        result = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed + 1}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CannotRun(f"the simulation failed, see {args.work}/simulation.log")
    simulate_seconds = time.time() - simulate_started

    with open(trace_file) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles:
        raise CannotRun(f"the simulation gave {len(words)} cycles of {cycles}")
    try:
        values = [int(word, 16) for word in words]
    except ValueError:
        raise CannotRun("the simulation trace holds a value that is not hex")

    # Results
    report = {"top": args.top, "netlist": args.netlist, "cycles": cycles, "chains": {}}
    failures = 0
    print(f"{'chain':>5} {'stitched':>8} {'traced':>7} {'length':>7} {'parity':>6}  result")
    for index in range(width):
        chain, problem = traced[index]
        received = [(value >> index) & 1 for value in values]
        found = measure(columns[index], received, longest + 64)
        lengths = ",".join(str(lag) for lag, _ in found) or "-"
        log_count = stitched.get(index)
        notes = []
        if problem:
            notes.append(problem)
        if log_count is None and stitched and not (chain and chain["segments"]):
            notes.append("not in the scan log")
        if chain and log_count is not None and chain["flops"] != log_count:
            notes.append(f"traced {chain['flops']} flops, the scan stage stitched {log_count}")
        if chain and blocks and chain["segments"] != expected_via.get(index, []):
            notes.append("expected " + (" ".join(expected_via[index]) if index in expected_via
                                        else "the top's own flops only"))
        if len(found) != 1:
            notes.append("no single length and parity fit the output" if found else "the output never repeats the input")
        elif chain and found[0] != (chain["flops"], chain["parity"]):
            notes.append(f"simulated {found[0][0]} cycles parity {found[0][1]}, "
                         f"traced {chain['flops']} flops parity {chain['parity']}")
        ok = not notes
        failures += not ok
        traced_text = str(chain["flops"]) if chain else "-"
        parity_text = ("inv" if found[0][1] else "true") if len(found) == 1 else "-"
        print(f"{index:>5} {log_count if log_count is not None else '-':>8} {traced_text:>7} {lengths:>7} "
              f"{parity_text:>6}  {'PASS' if ok else 'FAIL'}"
              + (f" ({chain['inverters']} inverters)" if chain and chain["inverters"] else "")
              + (f" via {', '.join(chain['segments'])}" if chain and chain["segments"] else "")
              + ("  " + "; ".join(notes) if notes else ""))
        if ok:
            report["chains"][str(index)] = {"length": found[0][0], "parity": found[0][1]}
    if stitched and set(stitched) - set(range(width)):
        failures += 1
        print(f"the scan log names chains beyond {width - 1}")

    status = "PASS" if failures == 0 else "FAIL"
    report["status"] = status
    with open(os.path.join(args.work, "chains.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"trace {trace_seconds:.1f} s, compile {compile_seconds:.1f} s, simulation {simulate_seconds:.2f} s "
          f"({cycles} cycles)")
    print(f"SCAN SHIFT {status} ({args.top}: {width - failures} of {width} chains)")
    return PASS if failures == 0 else FAIL


def declared_ports(text):
    """Port directions of cell models, which declare each one-bit port on a line of its own."""
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, flags=re.S | re.M):
        module = Module(name)
        for direction, ports in re.findall(r"^\s*(input|output)\s+([^;\[]+);", body, flags=re.M):
            for port in ports.split(","):
                module.ports.append((port.strip(), direction, None, None))
        modules[name] = module
    return modules


def model_ports(text, name):
    """Port directions of a behavioural model with ANSI ports, enough for the trace."""
    body = re.search(rf"module\s+{name}\s*\((.*?)\);", text, flags=re.S).group(1)
    module = Module(name)
    for direction, rest in re.findall(r"(input|output|inout)\s+((?:reg\s+|wire\s+)?(?:\[[^\]]+\])?\s*\w+)", body):
        match = re.match(r"(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\])?\s*(\w+)", rest)
        msb = int(match.group(1)) if match.group(1) else None
        lsb = int(match.group(2)) if match.group(2) else None
        module.ports.append((match.group(3), direction, msb, lsb))
        if msb is not None:
            module.ranges[match.group(3)] = (msb, lsb)
    return module


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a layout netlist and check what comes out.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for models, testbench and results")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven at 10 ns")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--block", action="append", default=[],
                        help="NETLIST:RESULT of a hardened block whose chains passed at its own level")
    parser.add_argument("--block-first", type=int, default=0,
                        help="first scan chain that runs through a block, in the order of the block instances")
    parser.add_argument("--scan-log", help="log of the scan stage, with the flops stitched into each chain")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    try:
        return run(args)
    except CannotRun as error:
        print(f"SCAN SHIFT CANNOT RUN ({args.top}): {error}")
        return CANNOT_RUN
    except subprocess.TimeoutExpired as error:
        print(f"SCAN SHIFT CANNOT RUN ({args.top}): {error.cmd[0]} ran past {args.timeout} s")
        return CANNOT_RUN
    except Exception as error:  # a crash is never a pass
        print(f"SCAN SHIFT CANNOT RUN ({args.top}): {type(error).__name__}: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
