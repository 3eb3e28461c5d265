#!/usr/bin/env python3
# Scan shift check of a netlist

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SCAN_CELL_PIN = "SCD"
SHIFT_OUTPUTS = {"Q": 0, "Q_N": 1}
TIME_SCALE = "1ns/1ps"
SHIFT_PERIOD_NS = 10.0
CLOCK_LINE = re.compile(r"CLOCK period (\S+) ns, 1 ps delay (\S+) ns")


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


# cell models

def kit_folder(kit):
    folder = Path(kit or Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2")
    if not folder.is_dir():
        raise CheckError(f"no process kit at {folder}")
    return folder


def write_cell_models(kit, macros, out_dir, output_delay_ns=0.1):
    """Write simulation copies of the kit's cell and SRAM models, and return their paths."""
    stdcell = kit / "libs.ref/sg13g2_stdcell/verilog"
    sram = kit / "libs.ref/sg13g2_sram/verilog"
    out_dir.mkdir(parents=True, exist_ok=True)

    # Drop the timing blocks and take the pins in place of their delayed copies, so that no
    # simulator option is needed to connect them.
    cells = ""
    for name in ("sg13g2_udp.v", "sg13g2_stdcell.v"):
        source = stdcell / name
        if not source.is_file():
            raise CheckError(f"missing cell model {source}")
        cells += source.read_text() + "\n"
    cells = re.sub(r"\bspecify\b.*?\bendspecify\b", "", cells, flags=re.S)
    cells = re.sub(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\s*$", "", cells, flags=re.M)
    cells = re.sub(r"\bdelayed_(\w+)", r"\1", cells)

    # In zero-delay simulation a flop on a deeper branch of the clock tree can take its neighbour's
    # new value at the same edge, so give flop and latch outputs 0.1 ns.
    cells = re.sub(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #({output_delay_ns}) (\2, ", cells, flags=re.M)

    # Set the copies to 1ns/1ps. The kit's 1ns/10ps rounds a 1 ps output delay to 0, and every
    # file read after the models without a directive of its own takes it, the benches included.
    cells = f"`timescale {TIME_SCALE}\n" + re.sub(r"`timescale\b[^\n]*", f"`timescale {TIME_SCALE}", cells)
    cell_file = out_dir / "cells.v"
    cell_file.write_text(cells)
    files = [cell_file]

    # take the SRAMs' functional views
    kit_macros = [name for name in macros if name.startswith("RM_IHPSG13_")]
    if kit_macros:
        text = f"`timescale {TIME_SCALE}\n`define FUNCTIONAL\n"
        for name in kit_macros + ["RM_IHPSG13_1P_core_behavioral_bm_bist"]:
            source = sram / f"{name}.v"
            if not source.is_file():
                raise CheckError(f"missing SRAM model {source}")
            text += re.sub(r"`timescale\b[^\n]*", f"`timescale {TIME_SCALE}", source.read_text()) + "\n"
        sram_file = out_dir / "srams.v"
        sram_file.write_text(text)
        files.append(sram_file)
    return files


def clock_probe():
    """Return a module that prints the period of its clock and the length of a 1 ps delay."""
    return "\n".join([
        "module clock_probe (input logic clock);",
        "  realtime start;",
        "  realtime step;",
        "  initial begin",
        "    start = $realtime;",
        "    #1ps;",
        "    step = $realtime - start;",
        "    @(posedge clock) start = $realtime;",
        "    @(posedge clock) $display(\"CLOCK period %0.4f ns, 1 ps delay %0.4f ns\", ($realtime - start) / 1ns, step / 1ns);",
        "  end",
        "endmodule",
        "",
    ])


def time_scale_fault(lines, period_ns):
    """Return why a run's CLOCK line shows a time scale other than 1ns/1ps, or None."""
    found = [match for match in map(CLOCK_LINE.search, lines) if match]
    if not found:
        return "no CLOCK line, so the time scale was not measured"
    try:
        period, step = float(found[-1].group(1)), float(found[-1].group(2))
    except ValueError:
        return f"unparsed CLOCK line: {found[-1].group(0)}"
    if abs(period - period_ns) > 0.0005 or abs(step - 0.001) > 0.0005:
        return (f"time scale is not {TIME_SCALE}: clock period {period:.4f} ns where {period_ns} ns is set, "
                f"1 ps delay {step:.4f} ns")
    return None


def read_cell_pins(model_files):
    """Return each model's pins as {cell: {pin: (direction, width)}} and its shape."""
    cells = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            for decl in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", body):
                width = abs(int(decl.group(2)) - int(decl.group(3))) + 1 if decl.group(2) else 1
                for pin in decl.group(4).split(","):
                    pins[pin.strip()] = (decl.group(1), width)
            gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|ihp_\w+)\b", body, re.M)
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            shape = None
            if len(inputs) == 1 and len(pins) == 2 and gates in (["buf"], ["not"]):
                shape = "inverter" if gates == ["not"] else "buffer"
            elif SCAN_CELL_PIN in pins and any(gate.startswith("ihp_dff") for gate in gates):
                shape = "scan_flop"
            elif "D" in pins and "Q" in pins and any(gate.startswith("ihp_latch") for gate in gates):
                shape = "latch"
            cells[name] = {"pins": pins, "shape": shape}
    return cells


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=\#])
""", re.X | re.S)


class Tokens:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.items = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.fail(position, "unparsed text")
            if match.lastgroup != "space":
                self.items.append((match.lastgroup, match.group(), position))
            position = match.end()
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        excerpt = self.text[position:position + 60].split("\n")[0]
        raise CheckError(f"{self.path}:{line}: {message}: {excerpt!r}")

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: ends inside a statement")
        kind, text, position = self.items[self.index]
        if expected is not None and text != expected:
            self.fail(position, f"expected {expected!r}")
        self.index += 1
        return text

    def current(self):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: ends inside a statement")
        return self.items[self.index]

    def take_name(self):
        kind, text, position = self.current()
        if kind not in ("name", "escaped"):
            self.fail(position, "expected a name")
        self.index += 1
        return text

    def take_number(self):
        kind, text, position = self.current()
        if kind != "number":
            self.fail(position, "expected a number")
        self.index += 1
        return int(text)

    def here(self):
        return self.items[self.index][2] if self.index < len(self.items) else len(self.text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            return abs(msb - lsb) + 1
        return 1

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise CheckError(f"unknown bits in constant {text}")
    number = int(digits, base)
    width = int(size) if size else 32
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def parse_range(tokens):
    tokens.take("[")
    msb = tokens.take_number()
    tokens.take(":")
    lsb = tokens.take_number()
    tokens.take("]")
    return msb, lsb


def parse_expression(tokens, module):
    """Return the bits of a net expression, most significant first."""
    word = tokens.peek()
    if word == "{":
        tokens.take("{")
        bits = parse_expression(tokens, module)
        while tokens.peek() == ",":
            tokens.take(",")
            bits += parse_expression(tokens, module)
        tokens.take("}")
        return bits
    if tokens.current()[0] == "constant":
        return constant_bits(tokens.take())
    name = tokens.take_name()
    if tokens.peek() != "[":
        return module.bits(name)
    tokens.take("[")
    msb = tokens.take_number()
    if tokens.peek() == ":":
        tokens.take(":")
        lsb = tokens.take_number()
        tokens.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    tokens.take("]")
    return [f"{name}[{msb}]"]


def parse_netlist(path):
    """Read a structural netlist strictly, and return its modules by name."""
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    tokens = Tokens(path)
    modules = {}
    while tokens.peek() is not None:
        tokens.take("module")
        module = Module(tokens.take_name())
        tokens.take("(")
        while tokens.peek() != ")":
            module.ports.append(tokens.take_name())
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        while True:
            start = tokens.here()
            word = tokens.peek()
            if word == "endmodule":
                tokens.take()
                break
            if word in ("input", "output", "inout", "wire"):
                tokens.take()
                span = parse_range(tokens) if tokens.peek() == "[" else None
                while True:
                    name = tokens.take_name()
                    if word != "wire":
                        module.directions[name] = word
                    if span:
                        module.ranges[name] = span
                    if tokens.peek() != ",":
                        break
                    tokens.take(",")
                tokens.take(";")
            elif word == "assign":
                tokens.take()
                left = parse_expression(tokens, module)
                tokens.take("=")
                right = parse_expression(tokens, module)
                tokens.take(";")
                if len(left) != len(right):
                    tokens.fail(start, "assign of unequal widths")
                module.assigns.append((left, right))
            elif (tokens.current()[0] in ("name", "escaped") and tokens.index + 2 < len(tokens.items)
                  and tokens.items[tokens.index + 1][0] in ("name", "escaped") and tokens.peek(2) == "("):
                cell = tokens.take_name()
                name = tokens.take_name()
                tokens.take("(")
                pins = {}
                while tokens.peek() != ")":
                    tokens.take(".")
                    pin = tokens.take_name()
                    tokens.take("(")
                    pins[pin] = parse_expression(tokens, module) if tokens.peek() != ")" else []
                    tokens.take(")")
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
                tokens.take(";")
                module.instances.append((cell, name, pins, start))
            else:
                tokens.fail(start, "unparsed statement")
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            raise CheckError(f"{path}: module {module.name} has ports without a direction: {missing[:5]}")
        modules[module.name] = module
    return modules, tokens


# flat connectivity

class FlatDesign:
    def __init__(self):
        self.parent = {}
        self.leaves = []

    def find(self, node):
        parent = self.parent
        root = node
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(node, node) != root:
            parent[node], node = root, parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, tokens, top, cells):
    design = FlatDesign()
    top_module = modules[top]

    def visit(module, prefix, port_nodes):
        def node(bit):
            if bit.startswith("1'b"):
                return bit
            return port_nodes.get(bit, prefix + bit)

        for left, right in module.assigns:
            for first, second in zip(left, right):
                design.join(node(first), node(second))
        for cell, name, pins, position in module.instances:
            if cell in modules:
                child = modules[cell]
                child_nodes = {}
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        tokens[cell].fail(position, f"{cell} has no port {pin}")
                    if bits and len(bits) != child.width(pin):
                        tokens[module.name].fail(position, f"width of {name}.{pin}")
                    for port_bit, bit in zip(child.bits(pin), bits):
                        child_nodes[port_bit] = node(bit)
                visit(child, f"{prefix}{name}/", child_nodes)
            elif cell in cells:
                model = cells[cell]["pins"]
                leaf_pins = {}
                for pin, bits in pins.items():
                    if pin not in model:
                        tokens[module.name].fail(position, f"{cell} has no pin {pin}")
                    width = model[pin][1]
                    if bits and len(bits) != width:
                        tokens[module.name].fail(position, f"width of {name}.{pin}")
                    if width == 1:
                        if bits:
                            leaf_pins[pin] = node(bits[0])
                    else:
                        for index, bit in zip(range(width - 1, -1, -1), bits):
                            leaf_pins[f"{pin}[{index}]"] = node(bit)
                design.leaves.append((prefix + name, cell, leaf_pins))
            else:
                tokens[module.name].fail(position, f"no model of cell {cell}")

    visit(top_module, "", {})
    return design


def load_design(netlists, top, cells):
    modules = {}
    tokens = {}
    for path in netlists:
        say(f"scan: reading {path}")
        found, reader = parse_netlist(path)
        for name in found:
            tokens[name] = reader
        modules.update(found)
    if top not in modules:
        raise CheckError(f"no module {top} in {', '.join(map(str, netlists))}")
    design = flatten(modules, tokens, top, cells)
    return modules[top], design


# chain tracing

class Connectivity:
    def __init__(self, design, cells, top_module):
        self.design = design
        self.cells = cells
        self.loads = {}
        self.port_loads = {}
        self.scan_flops = []
        for index, (name, cell, pins) in enumerate(design.leaves):
            model = cells[cell]
            if model["shape"] == "scan_flop":
                self.scan_flops.append(index)
            for pin, node in pins.items():
                base = pin.split("[")[0]
                if model["pins"][base][0] == "input":
                    self.loads.setdefault(design.find(node), []).append((index, pin))
        for port in top_module.ports:
            if top_module.directions[port] == "output":
                for bit in top_module.bits(port):
                    self.port_loads.setdefault(design.find(bit), []).append(bit)

    def output_node(self, index, pin):
        return self.design.find(self.design.leaves[index][2][pin])

    def reach(self, node, inverted, wanted_pin):
        """Follow a net through buffers and inverters to scan pins and output ports."""
        found = []
        pending = [(node, inverted)]
        seen = set()
        while pending:
            node, inverted = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            for bit in self.port_loads.get(node, []):
                found.append(("port", bit, inverted))
            for index, pin in self.loads.get(node, []):
                name, cell, pins = self.design.leaves[index]
                shape = self.cells[cell]["shape"]
                if shape in ("buffer", "inverter"):
                    output = next(p for p, (d, _) in self.cells[cell]["pins"].items() if d == "output")
                    if output in pins:
                        pending.append((self.design.find(pins[output]), inverted ^ (shape == "inverter")))
                elif shape == "scan_flop" and pin == wanted_pin:
                    found.append(("flop", index, inverted))
                elif shape == "latch" and pin == "D" and wanted_pin == SCAN_CELL_PIN and "Q" in pins:
                    # a lockup latch between two clock domains passes the chain on
                    pending.append((self.design.find(pins["Q"]), inverted))
        return found


def trace_chain(connect, chain):
    """Return the flops of a chain in shift order and its inversion, or raise on a break."""
    design = connect.design
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    sources = [(design.find(start), 0)]
    flops = []
    members = set()
    where = start
    while True:
        hits = []
        for node, inverted in sources:
            hits += [hit for hit in connect.reach(node, inverted, SCAN_CELL_PIN)
                     if hit[0] == "flop" or hit[1].startswith("scan_out[")]
        if not hits:
            raise CheckError(f"chain {chain} breaks after {where}: no scan input or {end} follows")
        if len(hits) > 1:
            names = [design.leaves[hit[1]][0] if hit[0] == "flop" else hit[1] for hit in hits]
            raise CheckError(f"chain {chain} forks after {where} into {', '.join(names[:4])}")
        kind, target, inverted = hits[0]
        if kind == "port":
            if target != end:
                raise CheckError(f"chain {chain} ends at {target} instead of {end}")
            if not flops:
                raise CheckError(f"chain {chain} has no flops")
            return flops, inverted
        if target in members:
            raise CheckError(f"chain {chain} loops back to {design.leaves[target][0]}")
        flops.append(target)
        members.add(target)
        where = design.leaves[target][0]
        pins = design.leaves[target][2]
        sources = [(connect.output_node(target, pin), inverted ^ flip)
                   for pin, flip in SHIFT_OUTPUTS.items() if pin in pins]


def enable_faults(connect):
    """Return the scan flops whose SCE pin is not driven, uninverted, from scan_en."""
    design = connect.design
    driven = set()
    for kind, index, inverted in connect.reach(design.find("scan_en"), 0, "SCE"):
        if kind == "flop" and not inverted:
            driven.add(index)
    return [design.leaves[index][0] for index in connect.scan_flops if index not in driven]


# testbench

def level_settings(design_file):
    if not design_file.is_file():
        raise CheckError(f"missing design description {design_file}")
    level = json.loads(design_file.read_text())
    resets = [level["reset"]] + level.get("more_resets", [])
    return {
        "top": level["top"],
        "files": [design_file.resolve().parent.parent / name for name in level["files"]],
        "clocks": [clock["port"] for clock in level["clocks"]],
        "periods": [clock["period_ns"] for clock in level["clocks"]],
        "resets": {reset["port"]: 0 if reset["active"] == "low" else 1 for reset in resets},
        "macros": level.get("macros", []),
    }


def declaration(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        return f"[{msb}:{lsb}] {port}"
    return port


def write_shift_bench(path, module, settings, pattern_file, cycles):
    inputs = [port for port in module.ports if module.directions[port] == "input"]
    outputs = [port for port in module.ports if module.directions[port] != "input"]
    scan_width = module.width("scan_in")
    clocks = [port for port in settings["clocks"] if port in inputs]
    if not clocks:
        raise CheckError(f"{module.name} has none of the clock ports {settings['clocks']}")

    # The bench has no timescale directive, so it runs on the one that the netlist takes from the
    # cell models, and its probe measures that.
    lines = [
        "module scan_tb;",
        "",
        f"  logic [{scan_width - 1}:0] pattern [0:{cycles - 1}];",
    ]
    lines += [f"  logic {declaration(module, port)};" for port in inputs]
    lines += [f"  wire {declaration(module, port)};" for port in outputs]
    lines += ["", f"  {module.name} dut ("]
    lines += [",\n".join(f"    .{port}({port})" for port in module.ports)]
    lines += ["  );", "", f"  clock_probe u_clock_probe (.clock({clocks[0]}));"]
    lines += ["", "  initial begin", f"    $readmemb(\"{pattern_file}\", pattern);"]
    for port in inputs:
        if port in settings["resets"]:
            value = 1 - settings["resets"][port]
        elif port in ("scan_mode", "scan_en"):
            value = 1
        else:
            value = 0
        lines.append(f"    {port} = '{value};")
    lines += [
        "    #5;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD_NS / 2:g};",
        *[f"      {port} = 1'b1;" for port in clocks],
        f"      #{SHIFT_PERIOD_NS / 2:g};",
        *[f"      {port} = 1'b0;" for port in clocks],
        "      $display(\"scan: after %0d %b\", cycle + 1, scan_out);",
        "    end",
        "    $display(\"scan: shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines) + "\n" + clock_probe())


def run_simulator(sim, files, top, seed, out_dir, log_name, echo):
    """Run a testbench, stream its output, and return the exit code and the lines."""
    if not sim:
        raise CheckError("no simulator command: give --sim or set SIM")
    list_file = out_dir / f"{log_name}.f"
    list_file.write_text("".join(f"{path}\n" for path in files))
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"missing source {path}")
    command = shlex.split(sim) + ["-f", str(list_file), "--top", top, "--seed", str(seed)]
    say(f"{log_name}: running {' '.join(command)}")
    lines = []
    with open(out_dir / f"{log_name}.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=out_dir)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if echo(line):
                say(f"  {line}")
        code = process.wait()
    return code, lines


# checking

def measured_length(samples, pattern, inverted, cycles):
    for length in range(1, cycles):
        if all(samples.get(edge) == pattern[edge - length] ^ inverted for edge in range(max(length, 1), cycles + 1)):
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--design", type=Path, required=True, help="design description (designs/NAME.json)")
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="netlist of the level, then those of its hardened blocks")
    parser.add_argument("--sim", default=os.environ.get("SIM"), help="simulator command (default: $SIM)")
    parser.add_argument("--kit", help="IHP SG13G2 kit folder (default: $PDK_ROOT/ihp-sg13g2)")
    parser.add_argument("--out", type=Path, help="build folder (default: build/checks/scan-TOP)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=32, help="cycles beyond the longest chain")
    args = parser.parse_args()

    passed = 0
    failed = 0
    try:
        settings = level_settings(args.design)
        top = settings["top"]
        out_dir = (args.out or ROOT / "build/checks" / f"scan-{top}").resolve()
        out_dir.mkdir(parents=True, exist_ok=True)

        # write the models and read the netlist
        say(f"scan: writing cell models into {out_dir}")
        models = write_cell_models(kit_folder(args.kit), settings["macros"], out_dir)
        cells = read_cell_pins(models)
        module, design = load_design(args.netlist, top, cells)
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in module.directions:
                raise CheckError(f"{top} has no port {port}")
        connect = Connectivity(design, cells, module)
        say(f"scan: {len(design.leaves)} cells, {len(connect.scan_flops)} scan flops")

        # trace every chain
        chain_count = module.width("scan_in")
        chains = {}
        faults = {}
        for chain in range(chain_count):
            try:
                flops, inverted = trace_chain(connect, chain)
                chains[chain] = (flops, inverted)
                first = design.leaves[flops[0]][0] if flops else "-"
                last = design.leaves[flops[-1]][0] if flops else "-"
                polarity = ", inverted" if inverted else ""
                say(f"scan: chain {chain} has {len(flops)} flops{polarity} ({first} ... {last})")
            except CheckError as error:
                faults[chain] = str(error)
                say(f"scan: FAIL {error}")

        # find flops on no chain
        chained = {index for flops, _ in chains.values() for index in flops}
        loose = [design.leaves[index][0] for index in connect.scan_flops if index not in chained]
        if loose:
            failed += 1
            say(f"scan: FAIL {len(loose)} scan flops are on no chain, such as {', '.join(loose[:5])}")
        else:
            passed += 1
            say(f"scan: every one of {len(connect.scan_flops)} scan flops is on a chain")

        # check the scan enable tree
        unenabled = enable_faults(connect)
        if unenabled:
            failed += 1
            say(f"scan: FAIL scan_en does not reach SCE of {len(unenabled)} flops, such as {', '.join(unenabled[:5])}")
        else:
            passed += 1
            say("scan: scan_en reaches SCE of every scan flop")

        # Shift for twice the longest chain and the margin, so that every chain's pattern of at least
        # its own length and the margin leaves it whole.
        longest = max((len(flops) for flops, _ in chains.values()), default=0)
        cycles = 2 * longest + args.margin
        patterns = []
        for chain in range(chain_count):
            generator = random.Random(args.seed * 7919 + chain)
            patterns.append([generator.getrandbits(1) for _ in range(cycles)])
        if len({tuple(pattern) for pattern in patterns}) != chain_count:
            raise CheckError("two chains drew the same pattern; change --seed")
        pattern_file = out_dir / "patterns.mem"
        pattern_file.write_text("".join(
            "".join(str(patterns[chain][cycle]) for chain in reversed(range(chain_count))) + "\n"
            for cycle in range(cycles)))
        bench = out_dir / "scan_tb.sv"
        write_shift_bench(bench, module, settings, pattern_file, cycles)
        say(f"scan: shifting {cycles} cycles through {chain_count} chains")

        # run the shift
        sample_line = re.compile(r"scan: after (\d+) ([01xzXZ]+)$")
        code, lines = run_simulator(
            args.sim, models + [path.resolve() for path in args.netlist] + [bench], "scan_tb", args.seed, out_dir,
            "scan_shift", lambda line: not sample_line.search(line) or " after 100 " in line)
        samples = {}
        for line in lines:
            match = sample_line.search(line)
            if match:
                bits = match.group(2).lower()
                if len(bits) != chain_count:
                    raise CheckError(f"sample of {len(bits)} bits where scan_out has {chain_count}: {line}")
                samples[int(match.group(1))] = bits
        if code != 0 or not any(line.endswith("scan: shift done") for line in lines):
            raise CheckError(f"simulator ended with exit code {code} before the shift was done "
                             f"(see {out_dir / 'scan_shift.log'})")
        if len(samples) != cycles:
            raise CheckError(f"{len(samples)} samples of scan_out where {cycles} were due")
        fault = time_scale_fault(lines, SHIFT_PERIOD_NS)
        if fault:
            raise CheckError(f"{fault} (see {out_dir / 'scan_shift.log'})")
        say(f"scan: time scale {TIME_SCALE}, shift clock period {SHIFT_PERIOD_NS:.3f} ns measured")

        # compare each chain
        for chain in range(chain_count):
            if chain in faults:
                failed += 1
                say(f"scan: chain {chain} not compared, because the netlist breaks it")
                continue
            flops, inverted = chains[chain]
            column = {edge: (None if bits[chain_count - 1 - chain] in "xz" else int(bits[chain_count - 1 - chain]))
                      for edge, bits in samples.items()}
            length = len(flops)
            expected = {edge: patterns[chain][edge - length] ^ inverted for edge in range(max(length, 1), cycles + 1)}
            wrong = [edge for edge, bit in expected.items() if column[edge] != bit]
            found = measured_length(column, patterns[chain], inverted, cycles)
            if not wrong:
                passed += 1
                say(f"scan: chain {chain} passed, length {found} in simulation and {length} in the netlist, "
                    f"{cycles - length + 1} bits arrived intact")
                continue
            failed += 1
            seen = "no length fits the samples" if found is None else f"the samples fit a length of {found}"
            edge = wrong[0]
            say(f"scan: FAIL chain {chain}: {len(wrong)} wrong bits, the first after edge {edge} "
                f"(scan_out[{chain}] = {samples[edge][chain_count - 1 - chain]}, expected {expected[edge]}); "
                f"netlist length {length}, {seen}")
    except CheckError as error:
        say(f"scan: FAIL {error}")
        failed += 1

    say(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
