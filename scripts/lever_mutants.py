#!/usr/bin/env python3
# Mutants of the power levers

import argparse
import json
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import compare_kit_logs as kit  # noqa: E402
import prove_cuts as cuts  # noqa: E402
import prove_mutants as proof  # noqa: E402
import run_bench  # noqa: E402

DESIGN = "designs/l2c_top.json"
TIE_LOW = ("scan_en", "scan_mode", "test_enable")
PRECEDENCE = ("||", "&&", "|", "^", "&")
DUAL = {"||": "&&", "&&": "||", "|": "&", "&": "|", "^": "|"}
UNARY_BEFORE = set("([{|&^~!=<>?:+-*/,")

print_lock = threading.Lock()


def log(message):
    with print_lock:
        print(f"lever-mutants: {message}", flush=True)


def command(arguments, logfile, cwd, limit=None):
    start = time.time()
    with open(logfile, "w") as handle:
        handle.write("# " + " ".join(str(word) for word in arguments) + "\n")
        handle.flush()
        try:
            code = subprocess.run(arguments, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=limit,
                                  env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start


# sources

def git(*arguments, binary=False):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise SystemExit(f"git {' '.join(arguments)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout if binary else result.stdout.decode()


def unpack_base(commit, patches, folder):
    archive = git("archive", commit, "rtl", DESIGN, binary=True)
    folder.mkdir(parents=True)
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)

    # apply the working tree's patches of the base, in the order given
    for name in patches:
        path = ROOT / name
        if not path.is_file():
            raise SystemExit(f"lever-mutants: FAIL missing base patch {path}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", str(path)],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"lever-mutants: FAIL base patch {name} does not apply: "
                             f"{(result.stdout + result.stderr).strip()}")
        log(f"base patched with {name}")
    return json.loads((folder / DESIGN).read_text())


# Take the sources once, because rtl/ of the work tree can change while the check runs.
def snapshot(source, folder):
    shutil.copytree(source / "rtl", folder / "rtl")
    for name in ("tb", "model"):
        shutil.copytree((source / name) if (source / name).is_dir() else (ROOT / name), folder / name)
    design = source / DESIGN if (source / DESIGN).is_file() else ROOT / DESIGN
    return json.loads(design.read_text())


def changed_lines(out):
    result = subprocess.run(["git", "diff", "--no-index", "--no-color", "--no-renames", "-U0", "base/rtl", "tree/rtl"],
                            cwd=out, capture_output=True, text=True)
    if result.returncode not in (0, 1):
        raise SystemExit(f"git diff of base/rtl and tree/rtl: {result.stderr.strip()}")
    changes = {}
    path = None
    for line in result.stdout.splitlines():
        if line.startswith("+++ "):
            name = line[4:].strip()
            path = None if name == "/dev/null" else name[len("b/tree/"):]
            if path:
                changes.setdefault(path, set())
        elif line.startswith("@@") and path:
            match = re.match(r"@@ -\S+ \+(\d+)(?:,(\d+))? @@", line)
            first, count = int(match.group(1)), int(match.group(2) or 1)
            # A deletion alone touches the lines on both sides of it.
            changes[path].update(range(first, first + count) if count else (first, first + 1))
    return changes


# mutation sites

def closing(text, start):
    """Offset of the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"no closing bracket after offset {start}")


def strip_comments(text):
    """The text with comments blanked, so that offsets stay the same."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def module_at(text, offset):
    names = [match for match in re.finditer(r"^\s*module\s+(\w+)", text, flags=re.M) if match.start() < offset]
    return names[-1].group(1) if names else None


def split_top(text, operator):
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and char == "?":
            return None
        elif depth == 0 and text.startswith(operator, index):
            after = text[index + len(operator):index + len(operator) + 1]
            before = text[:index].rstrip()
            doubled = len(operator) == 1 and (after in "|&~" or text[index - 1:index] in "|&~")
            unary = not before or before[-1] in UNARY_BEFORE
            if not doubled and not unary:
                parts.append(text[start:index].strip())
                start = index + len(operator)
                index = start
                continue
        index += 1
    parts.append(text[start:].strip())
    return parts


def operator_mutants(expression):
    """(change, replacement) pairs: the top operator swapped, and each of its terms dropped."""
    text = expression.strip()
    for operator in PRECEDENCE:
        parts = split_top(text, operator)
        if parts is None:
            return []
        if len(parts) > 1:
            break
    else:
        if text.startswith("(") and closing(text, 0) == len(text) - 1:
            return operator_mutants(text[1:-1])
        return []

    def grouped(term):
        whole = term.startswith("(") and closing(term, 0) == len(term) - 1
        return term if whole or re.fullmatch(r"[!~]?[\w.\[\]':]+", term) else f"({term})"

    dual = DUAL[operator]
    mutants = [(f"'{operator}' made '{dual}'", f" {dual} ".join(grouped(part) for part in parts))]
    for index, part in enumerate(parts):
        rest = parts[:index] + parts[index + 1:]
        mutants.append((f"term '{part}' of '{operator}' dropped", f" {operator} ".join(rest)))
    return mutants


def find_sites(path, text, changed):
    """Every mutant of one changed file: (group, line, change, start, end, replacement)."""
    code = strip_comments(text)
    mutants = []
    gates = []

    def touched(start, end):
        return any(line in changed for line in range(line_of(code, start), line_of(code, end) + 1))

    # new or changed clock gates
    for match in re.finditer(r"\bl2c_clock_gate\s+(\w+)\s*\(", code):
        end = closing(code, match.end() - 1)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", code[match.end():end]):
            open_at = match.end() + pin.end() - 1
            pins[pin.group(1)] = (open_at + 1, closing(code, open_at))
        if not {"clk", "enable", "gclk"} <= pins.keys():
            raise SystemExit(f"{path}:{line_of(code, match.start())}: gate {match.group(1)} lacks a pin")
        gate = {"name": match.group(1), "start": match.start(),
                "clk": code[slice(*pins["clk"])].strip(), "gclk": code[slice(*pins["gclk"])].strip()}
        gates.append(gate)
        if not touched(match.start(), end):
            continue
        start, stop = pins["enable"]
        enable = code[start:stop].strip()
        group = f"{path}:{gate['name']}:{line_of(code, match.start())}"
        line = line_of(code, start)
        mutants.append((group, line, f"{gate['name']} enable tied 1'b1", start, stop, "1'b1"))
        mutants.append((group, line, f"{gate['name']} enable tied 1'b0", start, stop, "1'b0"))
        mutants.append((group, line, f"{gate['name']} enable inverted", start, stop, f"~({enable})"))
        for change, replacement in operator_mutants(enable):
            mutants.append((group, line, f"{gate['name']} enable: {change}", start, stop, replacement))

    # registers moved to a gated clock
    for match in re.finditer(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)", code):
        if not touched(match.start(), match.end()):
            continue
        feeding = [gate for gate in gates if gate["gclk"] == match.group(1) and gate["start"] < match.start()]
        if not feeding:
            continue
        gate = feeding[-1]
        group = f"{path}:{gate['name']}:{line_of(code, gate['start'])}"
        mutants.append((group, line_of(code, match.start()), f"always_ff back on {gate['clk']}",
                        match.start(1), match.end(1), gate["clk"]))

    # other changed expressions
    for match in re.finditer(r"\bassign\s+([\w\[\]:.]+)\s*=\s*([^;]+);|\bif\s*\(", code):
        if match.group(0).startswith("assign"):
            start, stop = match.start(2), match.end(2)
            where = match.group(1)
        else:
            start, stop = match.end(), closing(code, match.end() - 1)
            where = "condition"
        if not touched(start, stop):
            continue
        group = f"{path}:{line_of(code, start)}"
        for change, replacement in operator_mutants(code[start:stop]):
            mutants.append((group, line_of(code, start), f"{where}: {change}", start, stop, replacement))
    return mutants


def draw(mutants, limit, seed):
    """Every mutant up to the limit, else the same number from each group in turn."""
    if len(mutants) <= limit:
        return mutants
    generator = random.Random(seed)
    groups = {}
    for mutant in mutants:
        groups.setdefault(mutant["group"], []).append(mutant)
    queues = [generator.sample(members, len(members)) for _, members in sorted(groups.items())]
    chosen = []
    while len(chosen) < limit:
        for queue in queues:
            if queue and len(chosen) < limit:
                chosen.append(queue.pop(0))
    return sorted(chosen, key=lambda mutant: mutant["number"])


# bench runs

def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def file_list(design, tree, bench, folder):
    copy = dict(design, files=[str(tree / name) for name in design["files"]],
                bench=dict(design["bench"], files=[str(bench / name) for name in design["bench"]["files"]]))
    listing = run_bench.file_list(copy, folder)
    listing.write_text(listing.read_text() + str(bench / kit.LOGGER) + "\n")
    return listing


def simulate(settings, listing, plusargs, folder, limit):
    """One bench run: (status, seconds), status PASS or the reason."""
    name = run_name(plusargs)
    ports = folder / f"{name}.ports"
    output = folder / f"{name}.log"
    ports.unlink(missing_ok=True)
    words = shlex.split(settings.sim) + ["-f", str(listing), "--top", settings.top, "-DFUNCTIONAL",
                                         "--timescale", "1ns/1ps"]
    seed = run_bench.random_seed(plusargs)
    if seed is not None:
        if seed < 0 or not settings.sim_random:
            return "random start without a seed or without --sim-random", 0.0
        words += shlex.split(settings.sim_random.format(seed=seed, scope=f"{settings.top}.dut"))
    words += plusargs.split() + [f"+period_ns={settings.period}", f"+port_log={ports}"]
    code, seconds = command(words, output, folder, limit)
    if code == "timeout":
        return f"timed out after {limit:.0f} s", seconds
    if code != 0:
        return f"exit {code}, {run_bench.verdict(output)}", seconds
    result = run_bench.verdict(output)
    if result != "PASS":
        return result, seconds
    counts = re.findall(r"^port log: (\d+) lines in", output.read_text(errors="replace"), flags=re.M)
    written = sum(1 for _ in ports.open()) if ports.is_file() else None
    if not counts or written != int(counts[-1]):
        return f"port log holds {written} lines, its logger reported {counts[-1] if counts else 'none'}", seconds
    return "PASS", seconds


def first_difference(reference, other):
    """Where a port log leaves the reference, or an empty text where both agree."""
    index, message = kit.compare(reference, other, ("reference", "other"))
    if not message:
        return ""
    if not message.startswith("first difference"):
        return message.splitlines()[0]
    lines = [path.read_text(errors="replace").splitlines() for path in (other, reference)]
    cycle = next((side[index].split()[0] for side in lines if index < len(side)), "?")
    return f"port log line {index + 1}, cycle {cycle}"


# proofs

READ = "read_slang --top {top} --keep-hierarchy --ignore-timing --ignore-assertions --unroll-limit 100000 {files}"

YOSYS_PORTS = READ + """
hierarchy -top {instance}
write_json dut.json
"""

YOSYS_COPY = """read_json dut.json
read_verilog -sv harness.v
hierarchy -top harness
proc
flatten
opt_clean
memory_map
opt_clean
setundef -undriven -zero
clk2fflogic {peepopt}
memory_map -formal
opt_clean
check -assert
write_json copy.json
"""

YOSYS_MITER = """read_json gold.prepared.json
rename harness gold
read_json gate.prepared.json
rename harness gate
miter -equiv -flatten -make_assert -make_outputs gold gate miter
hierarchy -top miter
opt -fast
check -assert
stat
write_rtlil miter.il
"""

BOOT = """  reg [1:0] boot_q = 2'd0;
  always @(posedge {clock}) begin
    if (boot_q != 2'd2) boot_q <= boot_q + 2'd1;
  end
"""


def instances(files, top, folder):
    """Port widths and cell count of each elaborated instance module of the top."""
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "modules.ys"
    script.write_text(READ.format(top=top, files=" ".join(files)) + "\nwrite_json modules.json\n")
    code, _ = command(["yosys", "-q", "-s", script.name], folder / "modules.log", folder)
    if code != 0:
        raise RuntimeError(f"elaboration of {top} failed, see {folder / 'modules.log'}")
    design = json.loads((folder / "modules.json").read_text())["modules"]
    (folder / "modules.json").unlink()
    return {name: (tuple((port, len(value["bits"])) for port, value in module["ports"].items()),
                   len(module["cells"]))
            for name, module in design.items()}


def harness_text(module, instance):
    ports = module["ports"]
    names = list(ports)
    clocks = [name for name in names if "clk" in name and ports[name]["direction"] == "input"]
    main = next((name for name in ("clk", "clk_core") if name in clocks), clocks[0] if clocks else None)
    if main is None:
        raise RuntimeError("the module has no clock input")
    header = []
    pins = []
    for name in names:
        port = ports[name]
        width = len(port["bits"])
        if port["direction"] not in ("input", "output"):
            raise RuntimeError(f"port {name} is {port['direction']}")
        if name in TIE_LOW and port["direction"] == "input":
            pins.append(f"    .{name} ({width}'d0)")
            continue
        header.append(f"  {port['direction']} wire {f'[{width - 1}:0] ' if width > 1 else ''}{name}")
        if port["direction"] == "input" and re.fullmatch(r"rst\w*_n", name):
            pins.append(f"    .{name} ({name} & (boot_q == 2'd2))")
        else:
            pins.append(f"    .{name} ({name})")
    text = ("// Lever proof harness\nmodule harness (\n" + ",\n".join(header) + "\n);\n"
            + BOOT.format(clock=main) + f"\n  \\{instance} u_dut (\n" + ",\n".join(pins) + "\n  );\nendmodule\n")
    return text, main, {name for name in clocks if name != main}


# The start input of a register feeds the sampling flop that clk2fflogic put behind it, so it is
# traced from the multiplexer on that flop's output back to the flop's data, which is the register.
def start_inputs(module):
    """The start input of each register bit, as {bit: (port, index)}."""
    first = module["netnames"]["proof.first"]["bits"]
    owner = {bit: (name, index) for name, port in module["ports"].items() if name.startswith("init:")
             for index, bit in enumerate(port["bits"])}
    sampled = {}
    for cell in module["cells"].values():
        if cell["type"] == "$ff":
            sampled.update(zip(cell["connections"]["Q"], cell["connections"]["D"]))
    table = {}
    for cell in module["cells"].values():
        if cell["type"] == "$mux" and cell["connections"]["S"] == first:
            for raw, source in zip(cell["connections"]["A"], cell["connections"]["B"]):
                if source in owner and raw in sampled:
                    table[sampled[raw]] = owner[source]
    return table


# An array declared packed in one copy and unpacked in the other has one start input per word
# in the unpacked copy. The packed copy's inputs for the same vector are replaced by words of the
# same names, element k taking bits k*W up, where the word count and width fit the vector exactly.
# The vector is found by its own name, because its start input can carry the name of an alias
# (an output port that it drives).
def match_arrays(copies):
    """Stems of the arrays whose start inputs were split into words."""
    matched = []
    for packed_side, words_side in (("gold", "gate"), ("gate", "gold")):
        module = copies[packed_side]["modules"]["harness"]
        packed = module["ports"]
        other = copies[words_side]["modules"]["harness"]["ports"]
        words = {}
        for name, port in other.items():
            found = re.fullmatch(r"init:(.+)\[(\d+)\]", name)
            if found and name not in packed:
                words.setdefault(found.group(1), {})[int(found.group(2))] = len(port["bits"])
        table = start_inputs(module) if words else {}
        for stem, widths in sorted(words.items()):
            net = module["netnames"].get(stem)
            if net is None or f"init:{stem}" in other or len(set(widths.values())) != 1:
                continue
            width = widths[min(widths)]
            if sorted(widths) != list(range(len(widths))) or len(widths) * width != len(net["bits"]):
                continue

            # every bit must start from an input that holds nothing else
            sources = [table.get(bit) for bit in net["bits"]]
            if None in sources:
                continue
            used = {name for name, _ in sources}
            if len(set(sources)) != len(sources) or any(
                    name in other or name not in packed
                    or len(packed[name]["bits"]) != sum(1 for source in sources if source[0] == name)
                    for name in used):
                continue
            bits = [packed[name]["bits"][index] for name, index in sources]
            for name in used:
                del packed[name]
            for index in range(len(widths)):
                packed[f"init:{stem}[{index}]"] = {"direction": "input",
                                                   "bits": bits[index * width:(index + 1) * width]}
            matched.append(stem)
    return matched


def share_ports(work):
    """Give each copy the inputs that only the other one has: (arrays matched by word, registers in one copy)."""
    copies = {side: json.loads((work / f"{side}.prepared.json").read_text()) for side in ("gold", "gate")}
    matched = match_arrays(copies)
    alone = sorted(name[5:] for side, other in (("gold", "gate"), ("gate", "gold"))
                   for name in copies[side]["modules"]["harness"]["ports"]
                   if name.startswith("init:") and name not in copies[other]["modules"]["harness"]["ports"])
    for mine, other in (("gold", "gate"), ("gate", "gold")):
        source = copies[mine]["modules"]["harness"]
        target = copies[other]["modules"]["harness"]
        for name, port in source["ports"].items():
            if name in target["ports"]:
                continue
            if port["direction"] == "output":
                raise RuntimeError(f"output {name} exists in the {mine} copy alone")
            start = 1 + proof.highest_bit(target)
            bits = list(range(start, start + len(port["bits"])))
            target["ports"][name] = {"direction": port["direction"], "bits": bits}
            target["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    for side, design in copies.items():
        (work / f"{side}.prepared.json").write_text(json.dumps(design))
    return matched, alone


def build_copy(side, files, top, instance, work):
    folder = work / side
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "ports.ys").write_text(YOSYS_PORTS.format(top=top, files=" ".join(files), instance=instance))
    code, seconds = command(["yosys", "-q", "-s", "ports.ys"], folder / "ports.log", folder)
    if code != 0:
        raise RuntimeError(f"{side}: elaboration failed, see {folder / 'ports.log'}")
    module = json.loads((folder / "dut.json").read_text())["modules"][instance]
    harness, clock, free = harness_text(module, instance)
    (folder / "harness.v").write_text(harness)

    # The latch model closes a loop where an enable depends on the flops behind its own gate.
    # Such a copy is built again with the gate as a flop on the falling edge and an AND gate,
    # which is the same while the inputs are held across the falling edge.
    for model, peepopt in (("latch", "-nopeepopt"), ("flop", "")):
        (folder / f"{model}.ys").write_text(YOSYS_COPY.format(peepopt=peepopt))
        code, more = command(["yosys", "-q", "-l", f"{model}.yosys.log", "-s", f"{model}.ys"],
                             folder / f"{model}.log", folder)
        seconds += more
        if code == 0:
            break
        if "loop" not in (folder / f"{model}.yosys.log").read_text(errors="replace"):
            raise RuntimeError(f"{side}: build failed, see {folder / f'{model}.yosys.log'}")
    else:
        raise RuntimeError(f"{side}: build failed with both gate models, see {folder / 'flop.yosys.log'}")
    netlist = proof.Netlist(folder / "copy.json")
    try:
        proof.prepare(netlist, clock, free)
    except SystemExit as error:
        raise RuntimeError(f"{side}: {error}")
    share_words(netlist)
    netlist.save(work / f"{side}.prepared.json")
    return model, seconds


# A memory whose entries load on gated clocks of their own keeps its words until after
# clk2fflogic, so they are given their shared start here.
def share_words(netlist):
    module = netlist.module
    first = module["netnames"]["proof.first"]["bits"]
    public = {tuple(net["bits"]): name for name, net in module["netnames"].items() if not net["hide_name"]}
    words = [name for name, cell in module["cells"].items() if cell["type"] == "$ff" and name.startswith("$memory")]
    for name in words:
        cell = module["cells"][name]
        q = cell["connections"]["Q"]
        stem = public.get(tuple(q))
        if stem is None:
            raise RuntimeError(f"memory word {name} has no public name")
        source = netlist.bits(len(q))
        module["ports"][f"init:{stem}"] = {"direction": "input", "bits": source}
        raw = netlist.bits(len(q))
        cell["connections"]["Q"] = raw
        netlist.mux(raw, source, first, q)
    return len(words)


def trace_difference(path):
    """(step, outputs that differ in it) of a counterexample trace."""
    codes = {}
    scope = []
    values = {}
    last = {}
    step = 0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and len(scope) == 1 and re.match(r"(gold|gate)_", words[4]):
            codes.setdefault(words[3], []).append(words[4])
        elif words[0].startswith("#"):
            # A step starts every 10 time units, and the trace ends with the start of one more.
            if int(words[0][1:]) % 10 == 0 and int(words[0][1:]) > 0:
                last = dict(values)
                step = int(words[0][1:]) // 10 - 1
        elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
            for name in codes[words[1]]:
                values[name] = words[0][1:]
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            for name in codes[words[0][1:]]:
                values[name] = words[0][0]
    differing = sorted(name[5:] for name in last if name.startswith("gold_")
                       and last.get("gate_" + name[5:]) is not None
                       and last[name].lstrip("0") != last["gate_" + name[5:]].lstrip("0"))
    return step, differing


# Engines run in sessions of their own, so that each can be stopped with all it started.
engines_running = set()
stopping = threading.Event()


def stop_engines():
    stopping.set()
    for process in list(engines_running):
        try:
            os.killpg(process.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass


def scorr_status(work, text):
    """Status of the scorr run. Where scorr leaves no latch, the output that it wrote is a constant."""
    reduced = work / "scorr.aig"
    if reduced.is_file():
        lines = reduced.read_bytes().split(b"\n")
        header = lines[0].split()
        if len(header) == 6 and header[3] == b"0" and header[5] == b"0":
            outputs = [line.strip() for line in lines[1:1 + int(header[4])]]
            return "fail" if b"1" in outputs else "pass"
    return proof.status_of(text)


def solve(work, engines, depth, limit):
    """Run the engines of one miter side by side until one decides or the limit is reached."""
    (work / "prove.sby").write_text(proof.SBY_PROVE)
    (work / "bmc.sby").write_text(proof.SBY_BMC.format(depth=depth))
    model = work / "prove" / "model"
    running = {}
    results = {}
    start = time.time()

    def launch(engine, words):
        handle = open(work / f"{engine}.log", "w")
        handle.write("# " + " ".join(words) + "\n")
        handle.flush()
        process = subprocess.Popen(words, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=dict(os.environ, TMPDIR="/tmp"))
        engines_running.add(process)
        running[engine] = (process, handle)

    for engine in engines:
        if engine in ("prove", "bmc"):
            launch(engine, ["sby", "-f", f"{engine}.sby"])
    waiting = "scorr" in engines
    while running or waiting:
        time.sleep(2)

        # scorr reads the model that the prove task writes
        if waiting and (model / "design_aiger.aig").is_file() and (model / "design_aiger.ywa").is_file():
            time.sleep(2)
            seconds = max(10, int(limit - (time.time() - start)))
            launch("scorr", ["yosys-abc", "-c", f"read_aiger {model / 'design_aiger.aig'}; fold; strash; "
                             f"print_stats; scorr -v; print_stats; write_aiger {work / 'scorr.aig'}; "
                             f"pdr -v -T {seconds}"])
            waiting = False
        for engine, (process, handle) in list(running.items()):
            if process.poll() is None:
                continue
            handle.close()
            engines_running.discard(process)
            del running[engine]
            text = (work / f"{engine}.log").read_text(errors="replace")
            status = scorr_status(work, text) if engine == "scorr" else proof.status_of(text)
            results[engine] = status or f"error {process.returncode}"

        # A BMC run that passes is a bound, not a proof.
        decided = "fail" in results.values() or "pass" in (results.get("prove"), results.get("scorr"))
        late = time.time() - start > limit or stopping.is_set()
        if waiting and (decided or late or "prove" in results):
            results["scorr"] = "not run"
            waiting = False
        if running and (decided or late):
            for engine, (process, handle) in running.items():
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                handle.close()
                engines_running.discard(process)
                results[engine] = "stopped" if decided else "timeout"
            running = {}
    return results


def prove(job, settings, lib):
    """Verdict of one miter: (kind, text, seconds), kind one of equal, differs, undecided."""
    label, module, sides = job["label"], job["module"], job["sides"]
    work = settings.out / "proofs" / label
    if stopping.is_set():
        return "undecided", "not run, the check was stopped", 0.0
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()
    try:
        models = []
        instance = None
        for side in ("gold", "gate"):
            tree, design, names = sides[side]
            found = sorted(name for name in names if name == module or name.startswith(module + "$"))
            if not found:
                raise RuntimeError(f"{module} is not instantiated in the {side} copy")
            # One instance stands for all only where they share their ports and cells.
            if len({names[name] for name in found}) > 1:
                raise RuntimeError(f"the instances of {module} differ in the {side} copy, so each needs a proof")
            if instance is None:
                instance = found[0]
            elif instance not in found:
                raise RuntimeError(f"instance {instance} is missing in the {side} copy")
            files = [str(lib / "sg13g2_slgcp_1.sv"), str(lib / "macros.sv")] + [str(tree / name)
                                                                                for name in design["files"]]
            model, _ = build_copy(side, files, design["top"], instance, work)
            models.append(model)
        job["matched"], alone = share_ports(work)
        if job["matched"]:
            log(f"{label}: start state shared by word with the unpacked copy: {', '.join(job['matched'])}")
        if alone:
            shown = ", ".join(alone[:4]) + (f" and {len(alone) - 4} more" if len(alone) > 4 else "")
            log(f"{label}: {len(alone)} registers in one copy only start free ({shown})")
        (work / "miter.ys").write_text(YOSYS_MITER)
        code, _ = command(["yosys", "-l", "miter.yosys.log", "-s", "miter.ys"], work / "miter.log", work)
        if code != 0:
            raise RuntimeError(f"miter failed, see {work / 'miter.yosys.log'}")
        where = instance.split("$", 1)[1] if "$" in instance else instance
        log(f"{label}: miter of {where} built in {time.time() - start:.0f} s, gate model {'/'.join(models)}")
        results = solve(work, settings.engines, settings.depth, settings.proof_seconds)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        return "undecided", f"error: {error}", time.time() - start
    seconds = time.time() - start
    summary = ", ".join(f"{engine} {status}" for engine, status in results.items())
    if results.get("prove") == "pass" or results.get("scorr") == "pass":
        reduced = (work / "scorr.aig").is_file() and (work / "scorr.aig").read_bytes().split()[3] == b"0"
        engine = "PDR" if results.get("prove") == "pass" else ("scorr" if reduced else "scorr and PDR")
        return "equal", f"proved equal ({engine}, {where})", seconds
    if "fail" in results.values():
        # The scorr run writes no trace, so a BMC run to its frame gives one.
        if results.get("scorr") == "fail" and "fail" not in (results.get("prove"), results.get("bmc")):
            text = (work / "scorr.log").read_text(errors="replace")
            frame = int((re.findall(r"asserted in frame (\d+)", text) or ["40"])[-1])
            (work / "bmc.sby").write_text(proof.SBY_BMC.format(depth=frame + 4))
            code, more = command(["sby", "-f", "bmc.sby"], work / "bmc.log", work, settings.proof_seconds)
            seconds += more
            results["bmc"] = proof.status_of((work / "bmc.log").read_text(errors="replace")) or f"error {code}"
        traces = [work / engine / "engine_0" / "trace.vcd" for engine in ("prove", "bmc")
                  if results.get(engine) == "fail"]
        trace = next((path for path in traces if path.is_file()), None)
        if trace:
            step, signals = trace_difference(trace)
            shown = ", ".join(signals[:4]) + (f" and {len(signals) - 4} more" if len(signals) > 4 else "")
            return "differs", f"differs at step {step} (cycle {step // 2}): {shown or 'see trace'}", seconds
        return "differs", f"differs ({summary}), no trace", seconds
    return "undecided", f"undecided ({summary})", seconds


# main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="c9cf43a", help="commit of the RTL before the levers")
    parser.add_argument("--base-patch", action="append", default=[], metavar="PATCH",
                        help="patch from the working tree applied to the base, for a change of function made "
                             "after the levers; can be repeated")
    parser.add_argument("--source", default=str(ROOT), help="folder whose rtl/ holds the levers")
    parser.add_argument("--out", default="build/lever-mutants")
    parser.add_argument("--sim", required=True, help="four-state simulator command, reading -f FILES")
    parser.add_argument("--sim-random", default="",
                        help="four-state simulator options for a random start, with {seed} and {scope}")
    parser.add_argument("--limit", type=int, default=60, help="most mutants to draw")
    parser.add_argument("--seed", type=int, default=1, help="seed of the draw over the limit")
    parser.add_argument("--threads", type=int, default=4, help="CPUs for the runs and the proof engines")
    parser.add_argument("--proof-seconds", type=int, default=600)
    parser.add_argument("--engines", default="prove,scorr", help="of prove, bmc and scorr, each one thread")
    parser.add_argument("--depth", type=int, default=80, help="BMC depth in half cycles")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    settings = parser.parse_args()

    out = ROOT / settings.out
    settings.out = out
    settings.base_name = settings.base + "".join(f" with {name}" for name in settings.base_patch)
    settings.engines = settings.engines.split(",")
    settings.threads = max(1, settings.threads)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    summary = out / "summary.txt"
    started = time.time()

    # Hold the check and all that it starts to as many CPUs as threads, because the simulator
    # builds on more threads than it is given for the run.
    cpus = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, cpus[-settings.threads:])

    # base and lever sources
    source = Path(settings.source).resolve()
    base_design = unpack_base(settings.base, settings.base_patch, out / "base")
    design = snapshot(source, out / "tree")
    bench = out / "tree"
    changes = changed_lines(out)
    listed = set(design["files"])
    log(f"{sum(len(lines) for lines in changes.values())} changed lines in {len(changes)} files of {source / 'rtl'}"
        f" against {settings.base_name}")

    # draw the mutants
    mutants = []
    for path in sorted(changes):
        if path not in listed:
            log(f"{path} is not a source of {DESIGN}, so it gets no mutant")
            continue
        text = (out / "tree" / path).read_text()
        for group, line, change, start, stop, replacement in find_sites(path, text, changes[path]):
            mutants.append({"number": len(mutants) + 1, "group": group, "path": path, "line": line,
                            "module": module_at(text, start), "change": change, "start": start, "stop": stop,
                            "replacement": replacement})
    drawn = draw(mutants, settings.limit, settings.seed)
    modules = {mutant["module"]: mutant["path"] for mutant in mutants}
    unmutated = sorted(path for path in changes if path in listed and path not in modules.values())
    for path in unmutated:
        log(f"{path} changed without a mutation site, so only the port logs against {settings.base_name} cover it")
    log(f"{len(mutants)} mutants on {len({m['group'] for m in mutants})} sites in {len(modules)} modules"
        + (f", {len(drawn)} drawn with seed {settings.seed}" if len(drawn) < len(mutants) else ""))
    for mutant in drawn:
        log(f"  m{mutant['number']:<3} {mutant['path']}:{mutant['line']}  {mutant['change']}")
    if settings.list:
        return 0
    if not drawn:
        log("FAIL no mutant: no lever found in the changed lines")
        summary.write_text("FAIL no mutant: no lever found in the changed lines\n")
        return 1

    # write each mutant's sources
    for mutant in drawn:
        folder = out / f"m{mutant['number']}"
        shutil.copytree(out / "tree" / "rtl", folder / "rtl")
        text = (out / "tree" / mutant["path"]).read_text()
        mutated = text[:mutant["start"]] + mutant["replacement"] + text[mutant["stop"]:]
        (folder / mutant["path"]).write_text(mutated)
        (folder / "mutation.diff").write_text(subprocess.run(
            ["diff", "-u", str(out / "tree" / mutant["path"]), str(folder / mutant["path"])],
            capture_output=True, text=True).stdout)

    # bench settings
    settings.top = design["bench"]["top"]
    settings.period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    pool = ThreadPoolExecutor(max_workers=settings.threads)

    # every run on the base and on the unmutated levers
    log(f"{len(runs)} runs on the base RTL and on the levers, {settings.threads} at a time")
    reference = {}
    for side, rtl_design in (("base", base_design), ("tree", design)):
        folder = out / "runs" / side
        folder.mkdir(parents=True)
        listing = file_list(rtl_design, out / side, bench, folder)
        futures = {plusargs: pool.submit(simulate, settings, listing, plusargs, folder, 900) for plusargs in runs}
        for plusargs, future in futures.items():
            reference[(side, plusargs)] = future.result()
            status, seconds = reference[(side, plusargs)]
            log(f"{side} {run_name(plusargs)}: {status} in {seconds:.1f} s")
    problems = [f"{side} {run_name(plusargs)}: {status}" for (side, plusargs), (status, _) in reference.items()
                if status != "PASS"]
    for plusargs in runs:
        if reference[("base", plusargs)][0] == "PASS" and reference[("tree", plusargs)][0] == "PASS":
            name = run_name(plusargs)
            difference = first_difference(out / "runs" / "base" / f"{name}.ports",
                                          out / "runs" / "tree" / f"{name}.ports")
            if difference:
                problems.append(f"levers against base, {name}: {difference}")
    for problem in problems:
        log(f"FAIL {problem}")

    # each mutant's runs, the quickest catchers first, up to the first catch
    catches = {plusargs: 0 for plusargs in runs}
    costs = {plusargs: max(reference[("tree", plusargs)][1], 0.1) for plusargs in runs}
    limit = {plusargs: max(120.0, 20 * costs[plusargs]) for plusargs in runs}
    verdicts = {}

    def hunt(mutant):
        folder = out / f"m{mutant['number']}"
        listing = file_list(design, folder, bench, folder)
        spent = 0.0
        order = sorted(runs, key=lambda plusargs: (-catches[plusargs] / costs[plusargs], costs[plusargs]))
        for plusargs in order:
            if stopping.is_set():
                return "not run", "not run, the check was stopped", spent
            status, seconds = simulate(settings, listing, plusargs, folder, limit[plusargs])
            spent += seconds
            name = run_name(plusargs)
            if status == "PASS":
                status = first_difference(out / "runs" / "tree" / f"{name}.ports", folder / f"{name}.ports")
                if not status:
                    continue
            catches[plusargs] += 1
            return "caught", f"caught by {name}: {status}", spent
        return "survived", f"passes {len(runs)} runs with equal port logs", spent

    if any(status != "PASS" for (side, _), (status, _) in reference.items() if side == "tree"):
        log("the unmutated levers fail a run, so no mutant is simulated")
        for mutant in drawn:
            verdicts[mutant["number"]] = ["not run", "not simulated, the unmutated levers fail a run", 0.0, 0.0]
    else:
        log(f"simulating {len(drawn)} mutants, {settings.threads} at a time")
        futures = {pool.submit(hunt, mutant): mutant["number"] for mutant in drawn}
        for future in as_completed(futures):
            kind, text, seconds = future.result()
            verdicts[futures[future]] = [kind, text, seconds, 0.0]
            log(f"m{futures[future]}: {text} ({seconds:.1f} s)")
    pool.shutdown()

    # proofs of the levers against the base, and of every survivor against the levers
    lib = out / "proofs" / "lib"
    lib.mkdir(parents=True)
    (lib / "sg13g2_slgcp_1.sv").write_text(proof.CLOCK_GATE)
    (lib / "macros.sv").write_text(proof.MACROS)
    trees = {}
    for side, rtl_design in (("base", base_design), ("tree", design)):
        files = [str(lib / "sg13g2_slgcp_1.sv"), str(lib / "macros.sv")]
        files += [str(out / side / name) for name in rtl_design["files"]]
        try:
            names = instances(files, rtl_design["top"], out / "proofs" / f"modules-{side}")
        except RuntimeError as error:
            log(f"FAIL {error}")
            names = {}
        trees[side] = (out / side, rtl_design, names)
    jobs = [{"label": f"lever-{module}", "module": module, "sides": {"gold": trees["base"], "gate": trees["tree"]}}
            for module in sorted(modules)]
    for mutant in drawn:
        if verdicts[mutant["number"]][0] == "survived":
            folder = out / f"m{mutant['number']}"
            jobs.append({"label": f"m{mutant['number']}", "module": mutant["module"], "number": mutant["number"],
                         "sides": {"gold": trees["tree"], "gate": (folder, design, trees["tree"][2])}})
    parallel = max(1, settings.threads // len(settings.engines))
    log(f"{len(jobs)} proofs, {parallel} at a time with {', '.join(settings.engines)}, "
        f"{settings.proof_seconds} s each")
    levers = {}
    with ThreadPoolExecutor(max_workers=parallel) as proofs:
        futures = {proofs.submit(prove, job, settings, lib): job for job in jobs}
        for future in as_completed(futures):
            job = futures[future]
            kind, text, seconds = future.result()
            log(f"{job['label']}: {text} in {seconds:.0f} s")
            if "number" in job:
                verdicts[job["number"]] = [kind, text, verdicts[job["number"]][2], seconds]
            else:
                levers[job["module"]] = (kind, text, seconds)

    # Each module or mutant that differs at its module's ports is judged at the cuts around it, and a
    # cut with rules on its inputs counts only where each rule is proved at its source.
    files = {side: [str(out / side / name) for name in rtl_design["files"]]
             for side, rtl_design in (("base", base_design), ("tree", design))}
    cut_jobs = []
    for module, (kind, _, _) in sorted(levers.items()):
        if kind != "equal":
            for cut in cuts.RELEASE_CUTS.get(module, []):
                cut_jobs.append(cuts.make_job(f"lever-{module}-{cut}", cut, files["base"], files["tree"],
                                              settings.base, "levers", owner=("lever", module)))
    for mutant in drawn:
        number = mutant["number"]
        if verdicts[number][0] in ("differs", "undecided") and not stopping.is_set():
            gate = [str(out / f"m{number}" / name) for name in design["files"]]
            for cut in cuts.MUTANT_CUTS.get(mutant["module"], []):
                cut_jobs.append(cuts.make_job(f"m{number}-{cut}", cut, files["tree"], gate, "levers",
                                              f"m{number}", owner=("mutant", number)))
    sources = []
    waiting = [source for job in cut_jobs for source in cuts.RULE_SOURCES.get(job["cut"]["name"], [])]
    while waiting:
        label = waiting.pop(0)
        if label not in sources:
            sources.append(label)
            job = dict(cuts.source_job(label, files["tree"]), owner=("rule", label))
            cut_jobs.append(job)
            waiting += cuts.RULE_SOURCES.get(job["cut"]["name"], [])
    cut_settings = argparse.Namespace(out=out / "cuts", engines=settings.engines, depth=settings.depth,
                                      seconds=settings.proof_seconds)
    cut_results = {}
    if cut_jobs:
        log(f"{len(cut_jobs)} cut proofs, {parallel} at a time, {settings.proof_seconds} s each")
        with ThreadPoolExecutor(max_workers=parallel) as proofs:
            futures = {proofs.submit(cuts.run_job, job, cut_settings): job for job in cut_jobs}
            for future in as_completed(futures):
                job = futures[future]
                cut_results[job["label"]] = future.result()
                kind, text, seconds = cut_results[job["label"]]
                log(f"{job['label']} at {cuts.cut_text(job['cut'])}: {text} in {seconds:.0f} s")
    cut_of = {job["label"]: job["cut"]["name"] for job in cut_jobs}

    def proved(label):
        return cut_results[label][0] == "equal" and all(proved(source)
                                                         for source in cuts.RULE_SOURCES.get(cut_of[label], []))

    rules = {label: proved(label) for label in sources}
    for label, done in rules.items():
        if not done:
            problems.append(f"rule source {label}: {cut_results[label][1]}")
    for job in cut_jobs:
        kind, text, seconds = cut_results[job["label"]]
        owner, key = job["owner"]
        if owner == "rule":
            continue
        needed = cuts.RULE_SOURCES.get(job["cut"]["name"], [])
        if kind == "equal" and not all(rules[source] for source in needed):
            kind, text = "undecided", f"{text}, but its rules are not all proved ({', '.join(needed)})"
        elif kind == "equal" and needed:
            text += f", with the rules of {', '.join(needed)}"
        where = f"cut {job['cut']['name']}"
        if owner == "lever":
            previous = levers[key]
            if previous[0] != "equal":
                levers[key] = (kind, f"{where}: {text}" if kind == "equal" else f"{previous[1]}; {where}: {text}",
                               previous[2] + seconds)
        else:
            previous = verdicts[key]
            if previous[0] != "equal":
                verdicts[key] = [kind, f"{where}: {text}" if kind == "equal" else f"{previous[1]}; {where}: {text}",
                                 previous[2], previous[3] + seconds]

    # table
    rows = [("mutant", "file:line", "change", "result", "bench s", "proof s")]
    for module, (kind, text, seconds) in sorted(levers.items()):
        rows.append(("lever", modules[module], f"{module} against {settings.base_name}", text, "", f"{seconds:.0f}"))
    for mutant in drawn:
        kind, text, bench_seconds, proof_seconds = verdicts[mutant["number"]]
        rows.append((f"m{mutant['number']}", f"{mutant['path']}:{mutant['line']}", mutant["change"], text,
                     f"{bench_seconds:.1f}", f"{proof_seconds:.0f}" if proof_seconds else ""))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table.insert(1, "  ".join("-" * width for width in widths))

    caught = sum(1 for value in verdicts.values() if value[0] == "caught")
    equal = sum(1 for value in verdicts.values() if value[0] == "equal")
    open_mutants = [number for number, value in verdicts.items() if value[0] not in ("caught", "equal")]
    problems += [f"lever {module}: {text}" for module, (kind, text, _) in levers.items() if kind != "equal"]
    problems += [f"m{number}: {verdicts[number][1]}" for number in sorted(open_mutants)]
    verdict = "PASS" if not problems else "FAIL"
    head = [f"{verdict} {caught} caught, {equal} proved equal, {len(open_mutants)} open, of {len(drawn)} mutants"
            + (f" drawn from {len(mutants)}" if len(drawn) < len(mutants) else ""),
            f"levers in {source / 'rtl'} against {settings.base_name}, {time.time() - started:.0f} s", ""]
    notes = [f"{path}: changed without a mutation site, covered by the port logs against {settings.base_name} only"
             for path in unmutated]
    arrays = {job["label"]: job["matched"] for job in jobs if job.get("matched")}
    notes.append(f"{sum(len(stems) for stems in arrays.values())} registers matched by word between packed and "
                 f"unpacked arrays, in {len(arrays)} proofs")
    notes += [f"  {label}: {', '.join(stems)}" for label, stems in sorted(arrays.items())]
    text = "\n".join(head + table + [""] + notes + [f"FAIL {problem}" for problem in problems]) + "\n"
    summary.write_text(text)
    print(text, end="", flush=True)
    log(f"summary in {summary}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    def stop(number, frame):
        stop_engines()
        cuts.lever.stop_engines()
        raise SystemExit(f"lever-mutants: stopped by signal {number}")

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    try:
        sys.exit(main())
    finally:
        stop_engines()
        cuts.lever.stop_engines()
