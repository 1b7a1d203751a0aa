#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "scan_shift"
CELL_MODELS = ROOT / "scripts" / "cell_models"
BENCH = ROOT / "scripts" / "scan_shift_tb.sv"

LEVELS = {
    "bfd_engine": {"chains": 8, "clocks": ("core_clk",), "held_high": ("rst_n", "scan_en", "test_mode")},
    "bfd_cluster": {"chains": 9, "clocks": ("core_clk", "fabric_clk"),
                    "held_high": ("core_rst_n", "fabric_rst_n", "scan_en", "test_mode")},
}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")
MARKER_BITS = 32
GUARD_BITS = 16


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {shown(path)}")
    return path


def shown(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+)
  | (?P<symbol>[^\s])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


def constant_bits(text):
    width, _, value = text.replace(" ", "").partition("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        number = None
    else:
        number = int(digits, base)
    count = int(width)
    return [("const", None if number is None else (number >> i) & 1) for i in reversed(range(count))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Parser:
    def __init__(self, text, source):
        self.tokens = tokenize(text)
        self.source = source
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", 0, 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"{self.source}: expected '{value}' near '{token[1]}' (offset {token[2]})")
        self.position += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            value = self.peek()[1]
            if value == "module":
                module = self.module()
                found[module.name] = module
            else:
                raise CheckError(f"{self.source}: unexpected '{value}' outside a module")
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise CheckError(f"{self.source}: parameters of module {module.name} are not supported")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                    continue
                module.ports.append(self.take()[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def declaration(self, module, ansi=False):
        direction = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = self.range()
        while True:
            name = self.take()[1]
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            if bits is not None:
                module.ranges[name] = bits
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                self.take(",")
                return
            self.take(",")
        if not ansi:
            self.take(";")

    def item(self, module):
        value = self.peek()[1]
        if value in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
            self.declaration(module)
        elif value == "assign":
            self.take("assign")
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            module.assigns.append((left, right))
        elif self.peek()[0] == "name":
            self.instance(module)
        else:
            raise CheckError(f"{self.source}: unexpected '{value}' in module {module.name}")

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise CheckError(f"{self.source}: parameters on instance of {master} are not supported")
        instance = Instance(master, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            first = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            last = self.tokens[self.position - 1][3]
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (first, last)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # A net expression as a list of bits, most significant first. A bit is (name, index) with index None for a
    # scalar, or ("const", value).
    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                raise CheckError(f"{self.source}: unsized constant {value} in module {module.name}")
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"{self.source}: unexpected '{value}' in a net expression of module {module.name}")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            return [(name, i) for i in span(msb, lsb)]
        if name in module.ranges:
            return [(name, i) for i in span(*module.ranges[name])]
        return [(name, None)]


def span(msb, lsb):
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


def read_verilog(path):
    return Parser(existing(path).read_text(), shown(path)).modules()


# Bit indices of a port, most significant first, or None for a scalar.
def port_bits(master, pin):
    if pin in master.ranges:
        return list(span(*master.ranges[pin]))
    return [None]


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second[0] == "const":
                first, second = second, first
            self.parent[second] = first


def bit_name(bit):
    name, index = bit
    if name == "const":
        return f"constant {index}"
    return name if index is None else f"{name}[{index}]"


# Structural chain trace

def is_scan_flop(master):
    return "SI" in master.directions and ("QN" in master.directions or "Q" in master.directions)


def is_latch(name):
    return re.match(r"^D[HL]Lx", name) is not None


def is_repeater(name):
    return re.match(r"^(BUF|HB|INV|CKINV)", name) is not None


def is_sequential(master):
    return re.match(r"^(DFF|SDF|DHL|DLL)", master.name) is not None


# Ports that the shift holds at 1 at any level; the gate at a chain's end that joins its scan output with test mode
# passes the chain's data while they are held.
HELD_HIGH = sorted({port for settings in LEVELS.values() for port in settings["held_high"]})


def is_and_gate(name):
    return re.match(r"^AND[2-5]x", name) is not None


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.traces = {}
        self.off_chain = {}
        self.plain_flops = {}

    def master(self, name):
        if name in self.modules:
            return self.modules[name]
        if name in self.cells:
            return self.cells[name]
        raise CheckError(f"no model for cell or module {name}")

    def connectivity(self, module):
        nets = Nets()
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"assignment of {len(right)} bits to {len(left)} in module {module.name}")
            for a, b in zip(left, right):
                nets.join(a, b)

        # index every pin bit by its net
        sinks = {}
        drivers = {}
        for instance in module.instances:
            master = self.master(instance.master)
            for pin, bits in instance.pins.items():
                direction = master.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{instance.master} has no pin {pin} (instance {instance.name})")
                indices = port_bits(master, pin)
                if bits and len(indices) != len(bits):
                    raise CheckError(f"pin {pin} of {instance.name} has {len(bits)} bits for {len(indices)}")
                for index, bit in zip(indices, bits):
                    root = nets.find(bit)
                    if direction == "output":
                        drivers.setdefault(root, []).append((instance, pin, index))
                    else:
                        sinks.setdefault(root, []).append((instance, pin, index))
        return nets, sinks, drivers

    # Follow the chains of one module from its scan inputs. Returns per chain a dict with the flops in order, the
    # blocks passed, the total length, the inversion parity and the end reached.
    def trace(self, module_name):
        if module_name in self.traces:
            return self.traces[module_name]
        module = self.modules[module_name]
        nets, sinks, drivers = self.connectivity(module)
        masters = {instance.name: self.master(instance.master) for instance in module.instances}
        outputs = {}
        inputs = {}
        for port in module.ports:
            ends = outputs if module.directions.get(port) == "output" else inputs
            for index in port_bits(module, port):
                ends.setdefault(nets.find((port, index)), []).append((port, index))
        chains = len(port_bits(module, "scan_in")) if "scan_in" in module.directions else 0

        # nets that a held-high input port drives, directly or through non-inverting repeaters
        held = set()
        pending = [root for root, ends in inputs.items() if any(port in HELD_HIGH for port, _ in ends)]
        while pending:
            net = pending.pop()
            if net in held:
                continue
            held.add(net)
            for instance, pin, _ in sinks.get(net, []):
                name = masters[instance.name].name
                if pin == "A" and is_repeater(name) and not name.startswith(("INV", "CKINV")) and instance.pins.get("Y"):
                    pending.append(nets.find(instance.pins["Y"][0]))

        def chain_sinks(root):
            found = []
            pending = [(root, 0)]
            seen = set()
            while pending:
                net, parity = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for port, index in outputs.get(net, []):
                    if port == "scan_out":
                        found.append(("port", (port, index), parity))
                for instance, pin, index in sinks.get(net, []):
                    master = masters[instance.name]
                    if master.name in self.modules:
                        if pin == "scan_in":
                            found.append(("block", (instance, index), parity))
                    elif pin == "SI" and is_scan_flop(master):
                        found.append(("flop", instance, parity))
                    elif pin == "D" and is_latch(master.name):
                        found.append(("latch", instance, parity))
                    elif pin == "A" and is_repeater(master.name):
                        output = instance.pins.get("Y")
                        if output:
                            pending.append((nets.find(output[0]), parity ^ master.name.startswith(("INV", "CKINV"))))
                    elif is_and_gate(master.name) and instance.pins.get("Y") and all(
                            nets.find(bits[0]) in held for other, bits in instance.pins.items()
                            if other not in (pin, "Y") and bits):
                        # an AND whose other inputs are all held high passes the chain's data
                        pending.append((nets.find(instance.pins["Y"][0]), parity))
            return found

        results = []
        visited = {}
        for k in range(chains):
            result = {"flops": [], "latches": 0, "blocks": [], "length": 0, "parity": 0, "end": None}
            net = nets.find(("scan_in", k))
            parity = 0
            while result["end"] is None:
                sources = [f"{instance.name}.{pin}" for instance, pin, _ in drivers.get(net, [])]
                sources += [bit_name(bit) for bit in inputs.get(net, [])]
                if len(sources) > 1:
                    result["end"] = f"meets net {bit_name(net)} with {len(sources)} drivers: {', '.join(sources[:4])}"
                    break
                found = chain_sinks(net)
                if not found:
                    result["end"] = f"stops at net {bit_name(net)}, which reaches no scan input,"
                    break
                if len(found) > 1:
                    names = ", ".join(describe(item) for item in found[:4])
                    result["end"] = f"branches at net {bit_name(net)} to {names}"
                    break
                kind, item, step = found[0]
                parity ^= step
                if kind == "port":
                    port, index = item
                    if (port, index) != ("scan_out", k):
                        result["end"] = f"reaches {bit_name(item)} instead of scan_out[{k}]"
                    else:
                        result["end"] = "scan_out"
                    break
                if kind == "flop":
                    if item.name in visited:
                        result["end"] = f"loops back to {item.name}, already on chain {visited[item.name]}"
                        break
                    visited[item.name] = k
                    result["flops"].append(item)
                    output = "QN" if "QN" in masters[item.name].directions else "Q"
                    parity ^= output == "QN"
                elif kind == "latch":
                    result["latches"] += 1
                    output = "Q"
                else:
                    instance, index = item
                    inner = self.trace(instance.master)
                    if index >= len(inner):
                        result["end"] = f"enters {instance.name} on a missing chain {index}"
                        break
                    chain = inner[index]
                    result["blocks"].append((instance.name, index, chain))
                    if index != k:
                        result["end"] = f"enters chain {index} of {instance.name}"
                        break
                    if chain["end"] != "scan_out":
                        result["end"] = f"{instance.name} chain {index} {chain['end']}"
                        break
                    parity ^= chain["parity"]
                    bits = instance.pins.get("scan_out", [])
                    indices = port_bits(self.modules[instance.master], "scan_out")
                    if index not in indices:
                        result["end"] = f"{instance.name} has no scan_out[{index}]"
                        break
                    net = nets.find(bits[indices.index(index)])
                    continue
                bits = item.pins.get(output, [])
                if not bits:
                    result["end"] = f"open at the {output} pin of {item.name}"
                    break
                net = nets.find(bits[0])
            result["parity"] = parity
            result["length"] = len(result["flops"]) + sum(chain["length"] for _, _, chain in result["blocks"])
            results.append(result)

        module_flops = [i for i in module.instances if is_scan_flop(masters[i.name])]
        self.traces[module_name] = results
        self.off_chain[module_name] = [i.name for i in module_flops if i.name not in visited]
        self.plain_flops[module_name] = [i.name for i in module.instances
                                         if is_sequential(masters[i.name]) and not is_scan_flop(masters[i.name])
                                         and not is_latch(i.master)]
        return results


def describe(item):
    kind, thing, _ = item
    if kind == "port":
        return bit_name(thing)
    if kind == "block":
        return f"{thing[0].name}.scan_in[{thing[1]}]"
    return f"{thing.name}.{'SI' if kind == 'flop' else 'D'}"


# Cell models

def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    files = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            pattern = f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{threshold}_TT_nldm_2*.lib*"
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise CheckError(f"no kit Liberty file matches {pattern}")
            files.append(Path(matches[0]))
    return files


# Write functional models of the kit's cells from its typical Liberty files, keeping only the cells used.
def write_cell_models(work, used, timeout):
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files())
    script += f"write_verilog -noattr {work / 'kit_cells_all.v'}"
    status, lines, seconds = run(["yosys", "-q", "-p", script], work / "cells.log", timeout, {"TMPDIR": "/tmp"})
    if status != 0:
        raise CheckError(f"yosys could not read the kit's Liberty files, see {shown(work / 'cells.log')}")
    text = (work / "kit_cells_all.v").read_text()
    kept = [block for block in re.findall(r"^module .*?^endmodule\n", text, re.M | re.S)
            if re.match(r"module (\S+?)\(", block).group(1) in used]
    path = work / "kit_cells.v"
    path.write_text("".join(kept))
    (work / "kit_cells_all.v").unlink()
    say(f"   cells: {len(kept)} kit cell models written from Liberty in {seconds:.1f} s")
    return path


# Tools

# Stream the tool's output to its log, pass selected lines on, and kill it when the time is up.
def run(command, log, timeout, environment=None, progress=None):
    start = time.monotonic()
    env = dict(os.environ, **(environment or {}))
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               env=env, start_new_session=True)
    timer = threading.Timer(timeout, lambda: os.killpg(process.pid, 9))
    timer.start()
    lines = []
    with open(log, "w") as output:
        for line in process.stdout:
            output.write(line)
            output.flush()
            lines.append(line.rstrip("\n"))
            if progress and progress(line):
                say(f"   {line.rstrip()}")
    process.wait()
    timed_out = not timer.is_alive() and process.returncode != 0
    timer.cancel()
    if timed_out:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {shown(log)}")
    return process.returncode, lines, time.monotonic() - start


# Testbench pieces

def write_wrapper(work, level, top):
    settings = LEVELS[level]
    chains = settings["chains"]
    for port in ("scan_in", "scan_out") + settings["clocks"] + settings["held_high"]:
        if port not in top.directions:
            raise CheckError(f"{level} has no port {port}")
    for port in ("scan_in", "scan_out"):
        if len(port_bits(top, port)) != chains:
            raise CheckError(f"{level} has {len(port_bits(top, port))} {port} bits, expected {chains}")

    connections = []
    tied = []
    for port in top.ports:
        width = len(port_bits(top, port))
        if port in ("scan_in", "scan_out"):
            value = port
        elif port in settings["clocks"]:
            value = "clock"
        elif port in settings["held_high"]:
            value = "1'b1"
        elif top.directions[port] == "input":
            value = f"{width}'d0"
            tied.append(port)
        else:
            value = ""
        connections.append(f"        .{port}({value})")
    lines = [
        "// Scan shift mode wrapper",
        "",
        "module scan_shift_dut (",
        "    input clock,",
        f"    input [{chains - 1}:0] scan_in,",
        f"    output [{chains - 1}:0] scan_out",
        ");",
        f"    {level} level (",
        ",\n".join(connections),
        "    );",
        "endmodule",
    ]
    path = work / "scan_shift_dut.sv"
    path.write_text("\n".join(lines) + "\n")
    say(f"   bench: {', '.join(settings['clocks'])} on the 100 MHz scan clock, "
        f"{', '.join(settings['held_high'])} held at 1, {len(tied)} other inputs at 0")
    return path


# One marker word a chain. Each begins and ends with a 1 against the fill of 0s, is balanced, and differs from
# every other marker and its complement.
def markers(chains):
    generator = random.Random(20480)
    full = (1 << MARKER_BITS) - 1
    words = []
    while len(words) < chains:
        word = generator.getrandbits(MARKER_BITS)
        if word >> (MARKER_BITS - 1) == 0 or word & 1 == 0:
            continue
        if word in words or (word ^ full) in words or bin(word).count("1") < 12 or bin(word).count("1") > 20:
            continue
        words.append(word)
    return [[(word >> (MARKER_BITS - 1 - i)) & 1 for i in range(MARKER_BITS)] for word in words]


def write_stimulus(work, chains, fill, cycles, patterns):
    rows = []
    for cycle in range(cycles):
        bits = []
        for k in reversed(range(chains)):
            offset = cycle - fill
            bits.append(str(patterns[k][offset]) if 0 <= offset < MARKER_BITS else "0")
        rows.append("".join(bits))
    path = work / "stimulus.mem"
    path.write_text("\n".join(rows) + "\n")
    return path


# Find the first cycle at which chain k's output shows a marker, true or inverted, between runs of the fill value.
def measure(responses, k, fill, window, patterns):
    stream = [int(row[len(row) - 1 - k]) for row in responses]
    for delay in range(window + 1):
        start = fill + delay
        seen = stream[start:start + MARKER_BITS]
        if len(seen) < MARKER_BITS:
            break
        for j, pattern in enumerate(patterns):
            for inverted in (0, 1):
                if seen != [bit ^ inverted for bit in pattern]:
                    continue
                before = stream[start - GUARD_BITS:start]
                after = stream[start + MARKER_BITS:start + MARKER_BITS + GUARD_BITS]
                if before == [inverted] * GUARD_BITS and after == [inverted] * GUARD_BITS:
                    return delay, inverted, j
    return None


def verilator_build(work, level, files, chains, depth, threads, timeout):
    # Verilate the engine once as a hierarchical block. Flattened, or merely kept from inlining, the eight
    # engines take Verilator more than ten minutes instead of two.
    config = work / "scan_shift.vlt"
    lines = ["`verilator_config"]
    hierarchy = []
    if level == "bfd_cluster":
        lines.append("hier_block -module \"bfd_engine\"")
        hierarchy = ["--hierarchical"]
    config.write_text("\n".join(lines) + "\n")
    command = ["verilator", "--binary", "--timing", *hierarchy, "--threads", "1", "--top-module", "scan_shift_tb",
               f"-GCHAINS={chains}", f"-GDEPTH={depth}", "--timescale", "1ns/1ps",
               "-j", str(threads), "--build-jobs", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(work / "obj"), "-o", "scan_shift_sim",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               str(config)] + [str(path) for path in files]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    status, lines, seconds = run(command, work / "compile.log", timeout,
                                 progress=lambda line: line.startswith("%Error"))
    binary = work / "obj" / "scan_shift_sim"
    if status != 0 or not binary.is_file():
        raise CheckError(f"verilator build failed (exit {status}), see {shown(work / 'compile.log')}")
    warnings = {}
    for line in lines:
        kind = re.match(r"%Warning-(\w+):", line)
        if kind:
            warnings[kind.group(1)] = warnings.get(kind.group(1), 0) + 1
    if warnings:
        say(f"   note: verilator warnings {', '.join(f'{kind} {count}' for kind, count in sorted(warnings.items()))}, "
            f"see {shown(work / 'compile.log')}")
    say(f"   compiled in {seconds:.0f} s")
    return binary


# The check of one level

def break_netlist(work, path, module, chain, result, name=None):
    flops = result["flops"]
    if not flops:
        raise CheckError(f"chain {chain} has no scan flip-flop of its own in {module.name} to disconnect")
    position = len(flops) // 2
    if name is not None:
        position = [flop.name for flop in flops].index(name)
    victim = flops[position]
    first, last = victim.spans["SI"]
    text = path.read_text()
    copy = work / f"{path.stem}.break{chain}.v"
    copy.write_text(text[:first] + "1'b0" + text[last:])
    say(f"   break: {shown(copy)} is {shown(path)} with SI of {victim.name} "
        f"(flop {position + 1} of chain {chain}) tied to 0")
    return copy


def check_level(arguments):
    level = arguments.level
    settings = LEVELS[level]
    chains = settings["chains"]
    folder = level if arguments.revision == "A" else f"{level}_eco"
    engine_folder = "bfd_engine" if arguments.revision == "A" else "bfd_engine_eco"
    broken = arguments.break_chain is not None or arguments.break_flop is not None
    work = BUILD / (f"{folder}.break" if broken else folder)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    failures = []

    # read the netlists
    netlist = Path(arguments.netlist or ROOT / "build" / folder / "6_final.v")
    netlists = [existing(netlist)]
    if level == "bfd_cluster":
        netlists.insert(0, existing(arguments.engine_netlist or ROOT / "build" / engine_folder / "6_final.v"))
    start = time.monotonic()
    modules = {}
    for path in netlists:
        found = read_verilog(path)
        modules.update(found)
        say(f"   read {shown(path)}: {', '.join(found)}")
    if level not in modules:
        raise CheckError(f"no module {level} in {', '.join(str(shown(path)) for path in netlists)}")

    # read the models
    hand = sorted(CELL_MODELS.glob("*.v"))
    macros = macro_models()
    used = {instance.master for module in modules.values() for instance in module.instances} - set(modules)
    kit = write_cell_models(work, used, arguments.timeout)
    cells = {}
    for path in [kit] + hand + macros:
        cells.update(read_models(path))
    missing = sorted(used - set(cells))
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {', '.join(missing[:8])}")
    say(f"   models: {len(used)} cell types, hand-written {', '.join(p.name for p in hand)}, "
        f"macros {', '.join(p.stem for p in macros)}")

    # break one chain
    design = Design(modules, cells)
    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < chains:
            raise CheckError(f"--break-chain must lie between 0 and {chains - 1}")
        traced = design.trace(level)
        netlist = break_netlist(work, netlist, modules[level], arguments.break_chain, traced[arguments.break_chain])
        modules.update(read_verilog(netlist))
        netlists[-1] = netlist
        design = Design(modules, cells)
    elif arguments.break_flop is not None:
        traced = design.trace(level)
        holding = [k for k, result in enumerate(traced) if arguments.break_flop in [f.name for f in result["flops"]]]
        if not holding:
            raise CheckError(f"no chain of {level} holds the scan flip-flop {arguments.break_flop}")
        netlist = break_netlist(work, netlist, modules[level], holding[0], traced[holding[0]], arguments.break_flop)
        modules.update(read_verilog(netlist))
        netlists[-1] = netlist
        design = Design(modules, cells)

    # trace the chains in the netlist
    traced = design.trace(level)
    say(f"   traced in {time.monotonic() - start:.1f} s")
    expected = {}
    for k, result in enumerate(traced):
        blocks = result["blocks"]
        parts = [f"{len(result['flops'])} own"] + [f"{name} {chain['length']}" for name, _, chain in blocks]
        if result["latches"]:
            parts.append(f"{result['latches']} latches")
        if result["end"] == "scan_out":
            expected[k] = (result["length"], result["parity"])
            say(f"   netlist chain {k}: {result['length']} scan flops ({', '.join(compact(parts))}), "
                f"{'inverting' if result['parity'] else 'non-inverting'}")
        else:
            failures.append(f"chain {k} in the netlist {result['end']} after {result['length']} scan flops")
            say(f"   netlist chain {k}: {result['end']} after {result['length']} scan flops")
    for name, off in design.off_chain.items():
        if off:
            failures.append(f"{len(off)} scan flip-flops of {name} on no chain, e.g. {', '.join(off[:3])}")
    for name, plain in design.plain_flops.items():
        if plain:
            say(f"   note: {len(plain)} flip-flops of {name} without scan: {', '.join(plain[:6])}")
    if level == "bfd_cluster":
        engines = [i for i in modules[level].instances if i.master == "bfd_engine"]
        entered = {(name, index) for result in traced for name, index, _ in result["blocks"]}
        unused = [f"{i.name} chain {j}" for i in engines for j in range(len(design.trace("bfd_engine")))
                  if (i.name, j) not in entered]
        if unused:
            failures.append(f"{len(unused)} engine chains not on a cluster chain, e.g. {', '.join(unused[:3])}")

    # size the run: a fill long enough to flush the longest chain, then a marker on each chain
    longest = max([length for length, _ in expected.values()] + [1])
    if len(expected) < chains:
        longest = max(longest, total_scan_flops(design, level) // chains)
    window = arguments.cycles or 2 * longest + 64
    fill = window
    cycles = fill + window + MARKER_BITS + GUARD_BITS
    patterns = markers(chains)
    stimulus = write_stimulus(work, chains, fill, cycles, patterns)

    # compile
    wrapper = write_wrapper(work, level, modules[level])
    files = [kit] + hand + macros + netlists + [wrapper, existing(BENCH)]
    say(f"   compile: verilator, {len(files)} files, {arguments.threads} threads")
    binary = verilator_build(work, level, files, chains, max(cycles, 1024), arguments.threads, arguments.timeout)

    # simulate
    response = work / "response.txt"
    say(f"   simulate: {cycles} shift cycles (fill {fill}, marker {MARKER_BITS} bits, window {window})")
    command = [str(binary), f"+cycles={cycles}", f"+stimulus={stimulus}", f"+response={response}"]
    (work / "run.cmd").write_text(" ".join(command) + "\n")
    status, lines, seconds = run(command, work / "run.log", arguments.timeout,
                                 progress=lambda line: line.startswith("SHIFT"))
    if status != 0 or f"SHIFT DONE {cycles} cycles" not in lines:
        raise CheckError(f"simulation did not finish (exit {status}), see {shown(work / 'run.log')}")
    say(f"   simulated in {seconds:.0f} s")
    responses = response.read_text().split()
    if len(responses) != cycles or any(len(row) != chains or set(row) - set("01") for row in responses):
        raise CheckError(f"response file {shown(response)} has {len(responses)} rows, expected {cycles} of "
                         f"{chains} known bits")

    # compare each chain's measured length with the netlist
    rows = []
    measured = {}
    for k in range(chains):
        found = measure(responses, k, fill, window, patterns)
        netlist_length = expected.get(k, (None, None))[0]
        shown_length = "-" if netlist_length is None else str(netlist_length)
        if found is None:
            failures.append(f"chain {k} broken: the marker on scan_in[{k}] did not reach scan_out[{k}] "
                            f"within {window} shift cycles")
            rows.append((k, shown_length, "none", "-", "BROKEN"))
            continue
        delay, inverted, source = found
        measured[k] = delay
        verdict = "PASS"
        if source != k:
            failures.append(f"chain {k}: scan_out[{k}] shows the marker of scan_in[{source}] after {delay} cycles")
            verdict = "CROSSED"
        elif netlist_length is None:
            failures.append(f"chain {k}: {delay} shift cycles, not comparable with the netlist chain (above)")
            verdict = "UNTRACED"
        elif delay != netlist_length:
            word = "too short" if delay < netlist_length else "too long"
            failures.append(f"chain {k} {word}: {delay} shift cycles, {netlist_length} scan flops in the netlist")
            verdict = word.upper()
        elif inverted != expected[k][1]:
            failures.append(f"chain {k}: data arrives {'inverted' if inverted else 'true'}, the netlist has "
                            f"{'an odd' if expected[k][1] else 'an even'} number of inversions")
            verdict = "POLARITY"
        rows.append((k, shown_length, str(delay), "inverted" if inverted else "true", verdict))

    say("")
    say(f"   {'chain':>5}  {'netlist flops':>13}  {'measured':>8}  {'scan_out':>8}  result")
    for k, length, delay, polarity, verdict in rows:
        say(f"   {k:>5}  {length:>13}  {delay:>8}  {polarity:>8}  {verdict}")
    say("")
    return failures, measured


# Join runs of engines with equal chain lengths.
def compact(parts):
    result = []
    for part in parts:
        match = re.match(r"u_engine(\d+) (\d+)$", part)
        if match and result and re.match(rf"u_engine\d+(-\d+)? {match.group(2)}$", result[-1]):
            first = re.match(r"u_engine(\d+)", result[-1]).group(1)
            result[-1] = f"u_engine{first}-{match.group(1)} {match.group(2)}"
        else:
            result.append(part)
    return result


def total_scan_flops(design, name):
    module = design.modules[name]
    count = 0
    for instance in module.instances:
        if instance.master in design.modules:
            count += total_scan_flops(design, instance.master)
        elif is_scan_flop(design.master(instance.master)):
            count += 1
    return count


def macro_models():
    config = tomllib.loads(existing(ROOT / "signoff" / "bfd_engine.toml").read_text())
    models = []
    for macro in config.get("macro", []):
        for pattern in macro.get("model", []):
            matches = sorted(glob.glob(str(ROOT / os.path.expandvars(pattern))))
            if not matches:
                raise CheckError(f"no model file matches {pattern} for macro {macro['name']}")
            models.extend(Path(match) for match in matches)
    return models


# Port directions of cell and macro models. The hand-written models define each cell through a one-argument
# macro, which is expanded here.
def read_models(path):
    lines = existing(path).read_text().splitlines()
    templates = {}
    expanded = []
    index = 0
    while index < len(lines):
        line = lines[index]
        define = re.match(r"`define (\w+)\((\w+)\)\s*\\$", line)
        if define:
            body = []
            index += 1
            while index < len(lines):
                body.append(lines[index].rstrip("\\ "))
                if not lines[index].rstrip().endswith("\\"):
                    break
                index += 1
            templates[define.group(1)] = (define.group(2), "\n".join(body))
        else:
            use = re.match(r"`(\w+)\((\w+)\)\s*$", line)
            if use and use.group(1) in templates:
                argument, body = templates[use.group(1)]
                expanded.append(re.sub(rf"\b{argument}\b", use.group(2), body))
            elif not line.startswith("`"):
                expanded.append(line)
        index += 1

    modules = {}
    module = None
    tokens = tokenize("\n".join(expanded))
    position = 0
    while position < len(tokens):
        value = tokens[position][1]
        if value == "module":
            module = Module(tokens[position + 1][1])
            modules[module.name] = module
            position += 2
            continue
        if value not in ("input", "output", "inout") or module is None:
            position += 1
            continue
        direction = value
        position += 1
        while tokens[position][1] in ("wire", "reg", "logic", "signed"):
            position += 1
        bits = None
        if tokens[position][1] == "[":
            bits = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
            position += 5
        while tokens[position][0] == "name":
            name = tokens[position][1]
            module.directions[name] = direction
            if bits:
                module.ranges[name] = bits
            position += 1
            if tokens[position][1] != "," or tokens[position + 1][1] in ("input", "output", "inout"):
                break
            position += 1
    return modules


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a level's gate-level netlist")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--netlist", help="the level's netlist (default build/LEVEL/6_final.v)")
    parser.add_argument("--engine-netlist", help="the engine netlist that the cluster instantiates "
                                                 "(default build/bfd_engine/6_final.v)")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="simulate a copy of the netlist with one SI pin of chain N tied to 0")
    parser.add_argument("--break-flop", metavar="NAME",
                        help="simulate a copy of the netlist with the SI pin of this scan flip-flop tied to 0")
    parser.add_argument("--revision", choices=("A", "B"), default="A",
                        help="B reads the ECO's netlists from build/LEVEL_eco/ (default A)")
    parser.add_argument("--cycles", type=int, help="search window in shift cycles (default twice the longest chain)")
    parser.add_argument("--threads", type=int, default=4, help="threads for the build (at most 4)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()
    arguments.threads = max(1, min(arguments.threads, 4))

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            say(f"scan_shift: {tool} not found")
            return 2

    if arguments.engine_netlist and arguments.level != "bfd_cluster":
        parser.error("--engine-netlist applies to bfd_cluster only")

    label = f"{arguments.level} revision {arguments.revision}"
    if arguments.break_chain is not None:
        label += f" with chain {arguments.break_chain} broken"
    if arguments.break_flop is not None:
        label += f" with the scan input of {arguments.break_flop} tied to 0"
    say(f"== scan shift {label}")
    start = time.monotonic()
    try:
        failures, measured = check_level(arguments)
    except CheckError as error:
        say(f"== scan shift {label} ERROR: {error}")
        return 2
    seconds = time.monotonic() - start
    for failure in failures:
        say(f"   FAIL {failure}")
    if failures:
        say(f"== scan shift {label} FAIL: {len(failures)} problems ({seconds:.0f} s)")
        return 1
    lengths = ", ".join(str(measured[k]) for k in sorted(measured))
    say(f"== scan shift {label} PASS: {len(measured)} chains shift, lengths {lengths} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
