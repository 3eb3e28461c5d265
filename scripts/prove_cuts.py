#!/usr/bin/env python3
# Cut proofs of mutants and releases

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import prove_mutants as proof  # noqa: E402
import lever_mutants as lever  # noqa: E402

OUT = ROOT / "build" / "mutant-proofs"
DESIGN = "designs/l2c_top.json"
TOP = "l2c_top"
CLOCK = "clk_core"
TIE_LOW = {"scan_en", "scan_mode", "test_enable"}
RELEASE_13 = "c9cf43a"


def log(message):
    with lever.print_lock:
        print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def command(words, logfile, cwd, limit=None):
    return lever.command(words, logfile, cwd, limit)


# sources of one side

def tree_files(tree):
    design = json.loads((ROOT / DESIGN).read_text())
    return [str(Path(tree) / name) for name in design["files"]]


def release_tree(commit, folder):
    """The rtl/ of a commit, unpacked once."""
    if not (folder / "rtl").is_dir():
        archive = lever.git("archive", commit, "rtl", DESIGN, binary=True)
        folder.mkdir(parents=True, exist_ok=True)
        subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)
    return [str(folder / name) for name in json.loads((folder / DESIGN).read_text())["files"]]


def mutated_tree(base, folder, edits):
    """A copy of base's rtl/ with each (path, function) applied to its file, kept where it is
    already the same, because running proofs may read it."""
    texts = {path: edit((Path(base) / path).read_text()) for path, edit in edits}
    same = (folder / "rtl").is_dir() and all((folder / path).read_text() == text for path, text in texts.items())
    if not same or subprocess.run(["diff", "-rq", "-x", Path(edits[0][0]).name, str(Path(base) / "rtl"),
                                   str(folder / "rtl")], capture_output=True).returncode != 0:
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(Path(base) / "rtl", folder / "rtl")
        for path, text in texts.items():
            (folder / path).write_text(text)
    return tree_files(folder)


def patch_function(diff_path):
    """An edit that applies a unified diff of one file by its hunks."""
    hunks = []
    for block in re.split(r"^@@[^\n]*@@\n", Path(diff_path).read_text(), flags=re.M)[1:]:
        old = "".join(line[1:] + "\n" for line in block.splitlines() if line[:1] in (" ", "-"))
        new = "".join(line[1:] + "\n" for line in block.splitlines() if line[:1] in (" ", "+"))
        hunks.append((old, new))
    if not hunks:
        raise SystemExit(f"{diff_path}: no hunk")

    def apply(text):
        for old, new in hunks:
            text = proof.replace_once(text, old, new)
        return text
    return apply


def diff_path(diff_file):
    for line in Path(diff_file).read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split()[0]
            return name[name.index("rtl/"):]
    raise SystemExit(f"{diff_file}: no file named")


# elaboration and the cut

YOSYS_ELABORATE = """read_slang --top {top} --keep-hierarchy --ignore-timing --ignore-assertions --unroll-limit 100000 {defines}{files}
hierarchy -top {top}
proc
write_json full.json
"""

YOSYS_FLATTEN = """read_json kept.json
hierarchy -top {top}
flatten
opt_clean
write_json flat.json
"""

YOSYS_COPY = """read_json cut.json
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


def instance_module(modules, top, path):
    name = next((name for name in modules if name.endswith("$" + top + "." + path)), None)
    if name is None:
        raise RuntimeError(f"no instance {path} in {top}")
    return name


def library(folder):
    """The clock gate's model and the SRAM shells, written once."""
    lib = folder / "lib"
    lib.mkdir(parents=True, exist_ok=True)
    (lib / "sg13g2_slgcp_1.sv").write_text(proof.CLOCK_GATE)
    (lib / "macros.sv").write_text(proof.MACROS)
    return [str(lib / "sg13g2_slgcp_1.sv"), str(lib / "macros.sv")]


def read_design(files, folder, top, stem, kit=False):
    files = ([] if kit else library(folder.parent.parent)) + list(files)
    defines = "-D FUNCTIONAL=1 " if kit else ""
    (folder / f"{stem}.ys").write_text(YOSYS_ELABORATE.format(top=top, files=" ".join(files), defines=defines))
    code, _ = command(["yosys", "-q", "-l", f"{stem}.yosys.log", "-s", f"{stem}.ys"], folder / f"{stem}.log", folder)
    if code != 0:
        raise RuntimeError(f"elaboration failed, see {folder / f'{stem}.yosys.log'}")
    design = json.loads((folder / "full.json").read_text())
    (folder / "full.json").unlink()
    return design


def elaborate(files, folder, cut, scope=None, base=None):
    """The top flattened down to the cut's instances, as Yosys JSON. With a scope, only the
    instances under it come from files, and all others from base."""
    folder.mkdir(parents=True, exist_ok=True)
    top = cut.get("top", TOP)
    design = read_design(files, folder, top, "elaborate", cut.get("kit", False))
    if scope is not None:
        mutated = design
        design = read_design(base, folder, top, "elaborate-base")
        prefix = f"${top}.{scope}"
        taken = [name for name in mutated["modules"] if name.endswith(prefix) or (prefix + ".") in name]
        if not taken:
            raise RuntimeError(f"no instance under {scope}")
        if set(mutated["modules"]) != set(design["modules"]):
            raise RuntimeError("the mutated RTL has other instances than the base")
        for name in taken:
            design["modules"][name] = mutated["modules"][name]
    for path in cut["instances"]:
        module = design["modules"][instance_module(design["modules"], top, path)]
        module.setdefault("attributes", {})["keep_hierarchy"] = format(1, "032b")
    (folder / "kept.json").write_text(json.dumps(design))
    (folder / "flatten.ys").write_text(YOSYS_FLATTEN.format(top=top))
    code, _ = command(["yosys", "-q", "-l", "flatten.yosys.log", "-s", "flatten.ys"], folder / "flatten.log", folder)
    if code != 0:
        raise RuntimeError(f"flattening failed, see {folder / 'flatten.yosys.log'}")
    (folder / "kept.json").unlink()
    return json.loads((folder / "flat.json").read_text())


def safe(name):
    return re.sub(r"\W", "_", name).strip("_")


def extract(design, cut):
    """Module 'cut' of the kept instances: inputs are what they read and do not drive, outputs
    what they drive and anything outside reads. Returns (design, inputs, outputs)."""
    top_name = cut.get("top", TOP)
    top = design["modules"][top_name]
    # Flattened cell names escape each level ($flatten\u_bank3.\u_outbound.$0), so compare them
    # without the escapes.
    kept = set(cut["instances"]) | {name for name in top["cells"]
                                    if any(name.replace("\\", "").startswith((prefix, "$flatten" + prefix))
                                           for prefix in cut.get("prefixes", []))}
    missing = set(cut["instances"]) - set(top["cells"])
    if missing:
        raise RuntimeError(f"instances not found after flattening: {', '.join(sorted(missing))}")
    driven, read, outside = set(), set(), set()
    for name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin, "input")
            ints = {bit for bit in bits if isinstance(bit, int)}
            if name in kept:
                (driven if direction == "output" else read).update(ints)
            elif direction != "output":
                outside.update(ints)
    for port in top["ports"].values():
        if port["direction"] == "output":
            outside.update(bit for bit in port["bits"] if isinstance(bit, int))
    inputs_bits = read - driven
    output_bits = driven & outside

    # name each port after the net that holds its bits
    names = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: (item[1]["hide_name"], "." in item[0], len(item[0]), item[0])):
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    def group(bits):
        ports = {}
        for bit in sorted(bits, key=lambda bit: (names.get(bit, ""), top["netnames"][names[bit]]["bits"].index(bit)
                                                 if bit in names else bit)):
            ports.setdefault(safe(names.get(bit, f"bit{bit}")), []).append(bit)
        return ports

    inputs = group(inputs_bits)
    outputs = group(output_bits)
    probes = list(cut.get("probes", []))

    # Compare every named register of the cut, for an induction that must see all state.
    if cut.get("probe_registers"):
        held = {bit for name in kept for cell in [top["cells"][name]] if re.search(r"dff|dlatch", cell["type"])
                for bit in cell["connections"].get("Q", []) if isinstance(bit, int)}
        probes += sorted(name for name, net in top["netnames"].items()
                         if not net["hide_name"] and "$" not in name and net["bits"]
                         and all(bit in held for bit in net["bits"]) and name not in probes)
    for probe in dict.fromkeys(probes):
        bits = top["netnames"][probe]["bits"]
        if not set(bits) <= driven:
            raise RuntimeError(f"probe {probe} is not driven inside the cut")
        outputs["probe_" + safe(probe)] = bits
    clash = set(inputs) & set(outputs)
    if clash:
        raise RuntimeError(f"nets both read and driven at the cut: {', '.join(sorted(clash))}")
    module = {key: value for key, value in top.items() if key not in ("ports", "cells", "netnames")}
    module.update(attributes={}, ports={}, cells={}, netnames={})
    for name, bits in inputs.items():
        module["ports"][name] = {"direction": "input", "bits": bits}
    for name, bits in outputs.items():
        module["ports"][name] = {"direction": "output", "bits": bits}
    module["cells"] = {name: top["cells"][name] for name in kept}
    used = inputs_bits | driven
    for name, net in top["netnames"].items():
        if any(bit in used for bit in net["bits"] if isinstance(bit, int)):
            module["netnames"][name] = net
    for name, bits in list(inputs.items()) + list(outputs.items()):
        module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    modules = {name: value for name, value in design["modules"].items() if name != top_name}
    for value in modules.values():
        value.get("attributes", {}).pop("keep_hierarchy", None)
    modules["cut"] = module
    return {"creator": design.get("creator", ""), "modules": modules}, inputs, outputs


# harness around the cut

def harness_text(inputs, outputs, cut, check, side):
    """Verilog harness: free inputs, rule substitutes, reset held for two cycles at the start."""
    rules = dict(cut.get("rules", {}))
    if side == "gate":
        rules.update(cut.get("gate_rules", {}))
    masks = cut.get("masks", {})
    resets = {name for name in inputs if re.search(r"rst\w*_n$", name)}
    clock = cut.get("clock", CLOCK)
    ties = TIE_LOW | set(cut.get("ties", []))
    header = [f"  input wire {clock}"]
    pins = []
    body = []

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    for name, bits in inputs.items():
        if name == clock:
            pins.append(f"    .{name} ({clock})")
        elif name in ties:
            pins.append(f"    .{name} ({len(bits)}'d0)")
        else:
            header.append(f"  input wire {vector(len(bits))}{name}")
            if name in rules:
                driven = f"rule_{name}"
                body.append(f"  wire {vector(len(bits))}rule_{name};")
            elif name in resets:
                driven = f"({name} & (boot_q == 2'd2))"
            else:
                driven = name
            pins.append(f"    .{name} ({driven})")
    for name, width in cut.get("extra_inputs", {}).items():
        header.append(f"  input wire {vector(width)}{name}")
    for name, bits in outputs.items():
        if check is None:
            header.append(f"  output wire {vector(len(bits))}{name}")
        else:
            body.append(f"  wire {vector(len(bits))}{name};")
        if name in masks:
            body.append(f"  wire {vector(len(bits))}{name}_cut;")
            body.append(f"  assign {name} = {masks[name]};")
            pins.append(f"    .{name} ({name}_cut)")
        else:
            pins.append(f"    .{name} ({name})")
    # A single-copy invariant is an output that the reference copy ties high. The harness's own
    # state can also be compared, so that an induction starts both copies in the same phase.
    invariants = cut.get("invariants", {})
    shared = cut.get("shared", {})
    for name in invariants:
        header.append(f"  output wire {name}")
    for name, (width, _) in shared.items():
        header.append(f"  output wire {vector(width)}{name}")
    if check is not None:
        header.append("  output wire bad")
    text = "// Cut harness\n`default_nettype none\nmodule harness (\n" + ",\n".join(header) + "\n);\n"
    text += "  reg [1:0] boot_q = 2'd0;\n"
    text += f"  always @(posedge {clock}) begin\n    if (boot_q != 2'd2) boot_q <= boot_q + 2'd1;\n  end\n"
    text += "\n".join(body) + "\n"
    text += "".join(rule + "\n" for rule in rules.values() if rule)
    if side == "gate" and cut.get("gate_logic"):
        text += cut["gate_logic"] + "\n"
    for name, expression in invariants.items():
        value = expression if side == "gate" else "1'b1"
        text += f"  assign {name} = {value};\n"
    for name, (_, expression) in shared.items():
        text += f"  assign {name} = {expression};\n"
    if check is not None:
        # An undriven flag would read as zero and prove anything.
        if check and not re.search(r"assign bad\b", check):
            raise RuntimeError("the property does not drive bad")
        text += (check if check else "  assign bad = 1'b0;") + "\n"
    text += "  cut u_cut (\n" + ",\n".join(pins) + "\n  );\nendmodule\n"
    return text


def build_copy(side, files, cut, work, check=None, scope=None, base=None):
    """One prepared copy of the cut in work/side."""
    folder = work / side
    flat = elaborate(files, folder, cut, scope, base)
    design, inputs, outputs = extract(flat, cut)
    (folder / "flat.json").unlink()
    (folder / "ports.txt").write_text("".join(f"{'input ' if name in inputs else 'output'} {name} [{len(bits)}]\n"
                                              for name, bits in list(inputs.items()) + list(outputs.items())))
    for name in list(cut.get("rules", {})) + list(cut.get("gate_rules", {})):
        if name not in inputs:
            raise RuntimeError(f"rule on {name}, which is not an input of the cut")
    (folder / "cut.json").write_text(json.dumps(design))
    (folder / "harness.v").write_text(harness_text(inputs, outputs, cut, check, side))

    # The latch model closes a loop where an enable depends on the flops behind its own gate,
    # and such a copy takes the gate as a flop on the falling edge and an AND gate.
    models = ("latch", "flop") if not cut.get("flop_gates") else ("flop",)
    for model in models:
        (folder / f"{model}.ys").write_text(YOSYS_COPY.format(peepopt="-nopeepopt" if model == "latch" else ""))
        code, _ = command(["yosys", "-q", "-l", f"{model}.yosys.log", "-s", f"{model}.ys"], folder / f"{model}.log", folder)
        if code == 0:
            break
        if "loop" not in (folder / f"{model}.yosys.log").read_text(errors="replace"):
            raise RuntimeError(f"{side}: build failed, see {folder / f'{model}.yosys.log'}")
    else:
        raise RuntimeError(f"{side}: build failed with both gate models")
    netlist = proof.Netlist(folder / "copy.json")
    if cut.get("sram_rule"):
        mask_srams(netlist)
    try:
        counts = proof.prepare(netlist, cut.get("clock", CLOCK), set())
    except SystemExit as error:
        raise RuntimeError(f"{side}: {error}")
    lever.share_words(netlist)

    # Give the SRAM pins plain names, so that they show in the traces.
    ports = netlist.module["ports"]
    for name in [name for name, port in ports.items() if port["direction"] == "output" and re.search(r"\W", name)]:
        ports[safe(name)] = ports.pop(name)

    # A property compares its flag alone, and the SRAM pins stay unchecked.
    if check is not None:
        for name in [name for name, port in netlist.module["ports"].items()
                     if port["direction"] == "output" and name != "bad"]:
            del netlist.module["ports"][name]
    netlist.save(work / f"{side}.prepared.json")
    (folder / "copy.json").unlink()
    (folder / "cut.json").unlink()
    return model, inputs, outputs, counts


# The kit's SRAM model takes A_ADDR only with A_MEN and A_WEN or A_REN, and A_DIN and A_BM only
# with A_MEN and A_WEN, where A_BM selects the bits of A_DIN (RM_IHPSG13_1P_core_behavioral_bm_bist.v
# with A_BIST_EN low). The sram-* jobs prove it on that model.
def mask_srams(netlist):
    """Make each SRAM macro's address and data pins constant where the macro does not take them."""
    module = netlist.module

    def gate(kind, a, b):
        y = netlist.bits(len(a))
        parameters = dict(A_SIGNED=0, A_WIDTH=len(a), Y_WIDTH=len(a))
        connections = {"A": a, "Y": y}
        if b is not None:
            parameters.update(B_SIGNED=0, B_WIDTH=len(b))
            connections["B"] = b
        netlist.cell(kind, connections, **parameters)
        return y

    for name, cell in list(module["cells"].items()):
        if not cell["type"].startswith("RM_IHPSG13"):
            continue
        pins = cell["connections"]
        idle_bist = gate("$not", pins["A_BIST_EN"], None)
        enabled = gate("$and", pins["A_MEN"], idle_bist)
        access = gate("$and", enabled, gate("$or", pins["A_WEN"], pins["A_REN"]))
        write = gate("$and", enabled, pins["A_WEN"])
        pins["A_ADDR"] = gate("$and", pins["A_ADDR"], access * len(pins["A_ADDR"]))
        mask = gate("$and", pins["A_BM"], write * len(pins["A_BM"]))
        pins["A_DIN"] = gate("$and", pins["A_DIN"], mask)
        pins["A_BM"] = mask


# counterexamples

def read_trace(path):
    """Values of the miter's top-level signals at each step: [{name: bits}]."""
    codes, scope, values, steps = {}, [], {}, []
    current = 0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and len(scope) == 1:
            codes.setdefault(words[3], []).append(words[4])
        elif words[0].startswith("#"):
            stamp = int(words[0][1:])
            while stamp >= (current + 1) * 10:
                steps.append(dict(values))
                current += 1
        elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
            for name in codes[words[1]]:
                values[name] = words[0][1:]
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            for name in codes[words[0][1:]]:
                values[name] = words[0][0]
    steps.append(dict(values))
    return steps


def number(bits):
    return hex(int(bits.replace("x", "0").replace("z", "0"), 2)) if bits else "?"


def write_counterexample(trace, target, title):
    """Inputs of the cut per cycle and the first differing outputs, as text."""
    steps = read_trace(trace)
    first = None
    differing = []
    for index, values in enumerate(steps):
        differing = sorted(name[5:] for name in values if name.startswith("gold_")
                           and ("gate_" + name[5:]) in values
                           and number(values[name]) != number(values["gate_" + name[5:]]))
        if differing:
            first = index
            break
    inputs = sorted(name for name in steps[0] if name.startswith("in_") and not name.startswith("in_init_")
                    and name != "in_" + CLOCK)
    starts = sorted(name for name in steps[0] if name.startswith("in_init_") and int(number(steps[0][name]), 16))
    lines = [title, f"trace {trace}", "",
             "Each row gives the inputs taken at one rising edge of clk_core and held until the next.",
             "The row 'start' gives the inputs of step 0, before the first rising edge.", ""]
    lines += ["nonzero start values of registers without reset:"]
    lines += [f"  {name[8:]} = {number(steps[0][name])}" for name in starts] + [""]
    # The held inputs are taken in step 0 and at each rising edge, in the odd steps.
    last = first if first is not None else len(steps) - 1
    for step in [0] + list(range(1, last + 1, 2)):
        cells = " ".join(f"{name[3:]}={number(steps[step].get(name, ''))}" for name in inputs)
        lines.append(f"{'start' if step == 0 else f'cycle {step // 2:3d}'}: {cells}")
    lines.append("")
    if first is None:
        lines.append("no differing output found in the trace")
    else:
        lines.append(f"first difference at step {first} (cycle {first // 2}, "
                     f"{'after the rising edge' if first % 2 else 'after the falling edge'}):")
        for name in differing:
            lines.append(f"  {name}: release {number(steps[first]['gold_' + name])}, "
                         f"other {number(steps[first]['gate_' + name])}")
    target.write_text("\n".join(lines) + "\n")
    return first, differing


# one proof

SBY_INDUCTION = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
"""


def induction(work, depth, limit):
    """k-induction over depth steps: pass, fail (a trace from reset), undecided or timeout."""
    (work / "induction.sby").write_text(SBY_INDUCTION.format(depth=depth))
    code, _ = command(["sby", "-f", "induction.sby"], work / "induction.log", work, limit)
    text = (work / "induction.log").read_text(errors="replace")
    if "DONE (PASS" in text:
        return "pass"
    if "DONE (FAIL" in text:
        return "fail"
    if "DONE (UNKNOWN" in text:
        return "undecided"
    return "timeout" if code == "timeout" else f"error {code}"


def cut_text(cut):
    return ", ".join(cut["instances"] + [prefix + "*" for prefix in cut.get("prefixes", [])])


def run_job(job, settings):
    """(kind, text, seconds) of one job: kind equal, differs or undecided."""
    if lever.stopping.is_set():
        return "undecided", "not run, the proofs were stopped", 0.0
    work = settings.out / job["label"]
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()
    depth = job.get("induction") or job["cut"].get("induction")
    engines = (["induction"] if depth else []) + settings.engines
    record = {"label": job["label"], "cut": cut_text(job["cut"]), "rules": job["cut"].get("rules_text", []),
              "gold": job["gold_name"], "gate": job["gate_name"], "engines": engines,
              "limit_s": job.get("limit", settings.seconds)}
    try:
        models = []
        for side in ("gold", "gate"):
            check = None
            if "check" in job:
                check = "" if side == "gold" else job["check"]
            scope = job.get("scope") if side == "gate" else None
            model, inputs, outputs, counts = build_copy(side, job[side], job["cut"], work, check, scope, job["gold"])
            models.append(model)
        record["inputs"] = {name: len(bits) for name, bits in inputs.items()}
        record["outputs"] = {name: len(bits) for name, bits in outputs.items()}
        matched, alone = lever.share_ports(work)
        record["matched_words"] = matched
        record["registers_in_one_copy"] = alone
        (work / "miter.ys").write_text(lever.YOSYS_MITER)
        code, _ = command(["yosys", "-l", "miter.yosys.log", "-s", "miter.ys"], work / "miter.log", work)
        if code != 0:
            raise RuntimeError(f"miter failed, see {work / 'miter.yosys.log'}")
        stats = (work / "miter.yosys.log").read_text(errors="replace")
        cells = re.findall(r"Number of cells:\s+(\d+)", stats) or re.findall(r"^\s+(\d+) cells$", stats, flags=re.M)
        record["miter_cells"] = int(cells[-1]) if cells else None
        log(f"{job['label']}: miter of {cut_text(job['cut'])} built in {time.time() - start:.0f} s "
            f"({len(inputs)} inputs, {len(outputs)} outputs, gate model {'/'.join(models)})")
        # A job that names a depth tries k-induction first, alone, and the other engines only if
        # it does not decide.
        limit = job.get("limit", settings.seconds)
        results = {}
        if depth:
            results["induction"] = induction(work, depth, limit)
        if results.get("induction") not in ("pass", "fail"):
            results.update(lever.solve(work, settings.engines, settings.depth, max(60, limit - (time.time() - start))))
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        record.update(result="undecided", detail=f"error: {error}", seconds=round(time.time() - start))
        (work / "record.json").write_text(json.dumps(record, indent=1))
        return "undecided", f"error: {error}", time.time() - start
    seconds = time.time() - start
    record["engine_results"] = results
    summary = ", ".join(f"{engine} {status}" for engine, status in results.items())
    if results.get("induction") == "pass":
        kind, text = "equal", f"proved equal (k-induction, {depth} steps)"
    elif results.get("prove") == "pass" or results.get("scorr") == "pass":
        engine = "PDR" if results.get("prove") == "pass" else "scorr and PDR"
        kind, text = "equal", f"proved equal ({engine})"
    elif "fail" in results.values():
        if results.get("scorr") == "fail" and "fail" not in (results.get("prove"), results.get("bmc")):
            scorr_text = (work / "scorr.log").read_text(errors="replace")
            frame = int((re.findall(r"asserted in frame (\d+)", scorr_text) or ["40"])[-1])
            (work / "bmc.sby").write_text(proof.SBY_BMC.format(depth=frame + 4))
            code, more = command(["sby", "-f", "bmc.sby"], work / "bmc.log", work, settings.seconds)
            seconds += more
            results["bmc"] = proof.status_of((work / "bmc.log").read_text(errors="replace")) or f"error {code}"
        traces = [work / engine / "engine_0" / "trace.vcd" for engine in ("induction", "prove", "bmc")
                  if results.get(engine) == "fail"]
        trace = next((path for path in traces if path.is_file()), None)
        kind = "differs"
        if trace:
            target = work / "counterexample.txt"
            first, signals = write_counterexample(trace, target, f"{job['label']}: {job['gold_name']} against "
                                                                 f"{job['gate_name']} at {cut_text(job['cut'])}")
            shown = ", ".join(signals[:4]) + (f" and {len(signals) - 4} more" if len(signals) > 4 else "")
            text = f"differs at step {first} (cycle {first // 2 if first is not None else '?'}): {shown}"
            record["counterexample"] = str(target)
        else:
            text = f"differs ({summary}), no trace"
    else:
        kind, text = "undecided", f"undecided ({summary})"
    record.update(result=kind, detail=text, seconds=round(seconds))
    (work / "record.json").write_text(json.dumps(record, indent=1))
    return kind, text, seconds


# mutations of the top's survivors, each as sign-off describes it

def survivor_3(text):
    return proof.mutate_3(text)


def survivor_5(text):
    return proof.mutate_6(text)


def survivor_7(text):
    return proof.mutate_8(text)


def survivor_8(text):
    return proof.replace_once(
        text, "    assign selected = write_pointer_q == POINTER_BITS'(entry);\n",
        "    assign selected = (entry == 10) ? ((write_pointer_q | POINTER_BITS'(8)) == POINTER_BITS'(entry))\n"
        "                                    : (write_pointer_q == POINTER_BITS'(entry));\n")


def survivor_30(text):
    return proof.mutate_26(text)


def survivor_32(text):
    return proof.replace_once(text, "(inbound_hot[b] & (peer_owner_q | peer_shared_q))",
                              "(inbound_hot[b] & (peer_owner_q | (peer_shared_q & ~ENTRIES'(1 << 8))))")


# The same stuck bit on entry 0, which a short trace can reach, for a counterexample of the kind.
def survivor_32_entry0(text):
    return proof.replace_once(text, "(inbound_hot[b] & (peer_owner_q | peer_shared_q))",
                              "(inbound_hot[b] & (peer_owner_q | (peer_shared_q & ~ENTRIES'(1))))")


# The lever mutants that the release 1.4 lever check left open (seed 1), each as its mutation.diff.
PORT = "rtl/top/l2c_cluster_port.sv"
COPY = "rtl/top/l2c_line_copy.sv"
ANSWER_GATE = "(valid_q[e] & (own_pending_q[e] | peer_pending_q[e] | in_order_q[e]))"
LEVER_MUTANTS = {
    "m50": (PORT, "assign op_here[0] = op_valid[0] & (op_kind[0] != 3'(OP_FILL)) & (op_txn[0] == 4'(txn));",
            "assign op_here[0] = op_valid[0] & (op_txn[0] == 4'(txn));"),
    "m54": (PORT, "assign op_here[1] = op_valid[1] & (op_kind[1] != 3'(OP_FILL)) & (op_txn[1] == 4'(txn));",
            "assign op_here[1] = op_valid[1] & (op_txn[1] == 4'(txn));"),
    "m79": ("rtl/top/l2c_crossbar_centre.sv", ".enable      (beat_in | data_valid_q | ~rst_n),",
            ".enable      (beat_in | data_valid_q),"),
    "m106": (COPY, "end else if (push & selected) begin\n        local_q", "end else if (push | selected) begin\n        local_q"),
    "m107": (COPY, "end else if (push & selected) begin\n        local_q", "end else if (selected) begin\n        local_q"),
    "m109": (COPY, "if (push & selected) begin\n        id_q", "if (push | selected) begin\n        id_q"),
    "m118": ("rtl/top/l2c_order_point.sv", ".enable      " + ANSWER_GATE,
             ".enable      (valid_q[e] | (own_pending_q[e] | peer_pending_q[e] | in_order_q[e]))"),
    "m119": ("rtl/top/l2c_order_point.sv", ".enable      " + ANSWER_GATE,
             ".enable      ((own_pending_q[e] | peer_pending_q[e] | in_order_q[e]))"),
}


def lever_edit(label):
    path, old, new = LEVER_MUTANTS[label]
    return path, lambda text: proof.replace_once(text, old, new)


SURVIVORS = {
    3: ("rtl/top/l2c_request_queue.sv", survivor_3, "u_port0.u_queue"),
    5: ("rtl/bank/l2c_bank_outbound.sv", survivor_5, "u_bank3.u_outbound"),
    7: ("rtl/top/l2c_cluster_port.sv", survivor_7, "u_port0"),
    8: ("rtl/top/l2c_line_copy.sv", survivor_8, "u_port1.g_copy[0].u_copy"),
    30: ("rtl/bank/l2c_bank_outbound.sv", survivor_30, "u_bank3.u_outbound"),
    32: ("rtl/top/l2c_order_point.sv", survivor_32, "u_order"),
}


# rules on a cut's inputs, each with the job that proves it at its source

# A line's error flag on every beat from the centre equals the flag of its first beat.
RULE_RX_ERR = """  reg rule_inside_q;
  reg rule_err_q;
  wire rst_n_rule = rst_n & (boot_q == 2'd2);
  always @(posedge clk_core or negedge rst_n_rule) begin
    if (!rst_n_rule) begin
      rule_inside_q <= 1'b0;
      rule_err_q <= 1'b0;
    end else if (rx_valid) begin
      rule_inside_q <= ~rx_last;
      rule_err_q <= rule_inside_q ? rule_err_q : rx_err;
    end
  end
  assign rule_rx_err = rule_inside_q ? rule_err_q : rx_err;"""

# The banks drive no answer while their own reset synchronizers hold them in reset. Each bank's
# synchronizer takes rst_core_n as the top's own does, so both release on the same edge, and the
# top's rst_n stands for them here.
RULE_BANK_RESET = """  assign rule_bank_ans_valid = bank_ans_valid & {4{rst_n & (boot_q == 2'd2)}};"""

# Property of one bank: no answer and no outbound beat while its synchronizer holds it.
CHECK_BANK_RESET = """  reg check_sync1_q;
  reg check_sync2_q;
  wire rst_n_check = rst_core_n & (boot_q == 2'd2);
  always @(posedge clk_core or negedge rst_n_check) begin
    if (!rst_n_check) begin
      check_sync1_q <= 1'b0;
      check_sync2_q <= 1'b0;
    end else begin
      check_sync1_q <= 1'b1;
      check_sync2_q <= check_sync1_q;
    end
  end
  assign bad = ~check_sync2_q & (bank_ans_valid | bank_out_valid);"""

# Data that its valid does not mark is replaced by a free value in the gate copy of a reader.
GARBAGE_RX = """  assign rule_rx_data = rx_valid ? rx_data : rx_data_other;"""
GARBAGE_VICTIM = """  assign rule_victim_data = {victim_write[1] ? victim_data[255:128] : victim_data_other[255:128],
                             victim_write[0] ? victim_data[127:0] : victim_data_other[127:0]};"""

# A bank's out_ready, free while its out_valid is low.
GARBAGE_OUT_READY = """  assign rule_bank_out_ready = bank_out_valid ? bank_out_ready : bank_out_ready_other;"""

# The centre's data outputs compared only where their valids mark them.
MASKS_CENTRE = {
    "rx_data": "{{128{rx_valid[1]}}, {128{rx_valid[0]}}} & rx_data_cut",
    "victim_data": "{{128{victim_write[1]}}, {128{victim_write[0]}}} & victim_data_cut",
}

# The state of an op toward the banks, compared only for a valid FILL, the one op that writes it.
# A bank takes every kind from 4 up as a FILL, so those are compared too.
FILL_MARKS = ", ".join(f"{{3{{bank_op_valid[{bank}] & bank_op_kind[{3 * bank + 2}]}}}}" for bank in (3, 2, 1, 0))
MASKS_OPS = {"bank_op_state": f"{{{FILL_MARKS}}} & bank_op_state_cut"}
GARBAGE_OPS = """  assign rule_bank_op_state = (rule_bank_op_valid & bank_op_kind[2]) ? bank_op_state : bank_op_state_other;"""

# The bank port rules of the interface document: an op in cycle t only with ready high in t - 2,
# and a line op (kind 0 to 2) also with line_ready high in t - 2.
RULE_PORTS = """  reg [1:0] rule_ready_q = 2'd0;
  reg [1:0] rule_line_ready_q = 2'd0;
  always @(posedge clk_core) begin
    rule_ready_q <= {rule_ready_q[0], bank_ready};
    rule_line_ready_q <= {rule_line_ready_q[0], bank_line_ready};
  end
  assign rule_bank_op_valid = bank_op_valid & rule_ready_q[1] & ((bank_op_kind > 3'd2) | rule_line_ready_q[1]);"""

# Property of the ordering point: its ops keep the bank port rules.
CHECK_PORTS = """  reg [3:0] check_ready_1_q = 4'd0;
  reg [3:0] check_ready_2_q = 4'd0;
  reg [3:0] check_line_1_q = 4'd0;
  reg [3:0] check_line_2_q = 4'd0;
  always @(posedge clk_core) begin
    check_ready_1_q <= bank_ready;
    check_ready_2_q <= check_ready_1_q;
    check_line_1_q <= bank_line_ready;
    check_line_2_q <= check_line_1_q;
  end
  wire [3:0] check_line_op = {bank_op_kind[11:9] <= 3'd2, bank_op_kind[8:6] <= 3'd2, bank_op_kind[5:3] <= 3'd2,
                              bank_op_kind[2:0] <= 3'd2};
  assign bad = |(bank_op_valid & ~check_ready_2_q) | |(bank_op_valid & check_line_op & ~check_line_2_q);"""

# Property of a bank: no line is pushed into a full outbound queue.
CHECK_OUTBOUND_FULL = """  assign bad = probe_u_bank0_u_outbound_push & (probe_u_bank0_u_outbound_count_q == 4'd8);"""

# The same property with the reservation count and the skid buffer's bound that keep it, so that
# k-induction closes within three cycles. PDR ran 900 s on the bare property without a result.
RESERVE_PROBES = [f"u_bank0.{name}" for name in (
    "u_ready.reserved_q", "u_ready.line_ready_q", "u_ready.line_ready_history_q", "u_ready.line_arrival_q",
    "u_ready.line_pop_q", "u_skid.count_q", "u_skid.count_copy_q", "u_skid.head_q", "u_skid.tail_q",
    "u_tag_pipe.stage0_valid_q", "u_tag_pipe.stage1_valid_q", "u_tag_pipe.stage2_valid_q",
    "u_tag_pipe.stage0_op_q", "u_tag_pipe.stage1_op_q", "u_tag_pipe.stage2_op_q", "u_tag_pipe.line_kind_q",
    "u_tag_pipe.ans_data_q", "u_tag_pipe.ans_victim_q", "u_data_path.stage3_meta_q",
    "u_reset_sync.sync_stage1_q", "u_reset_sync.sync_stage2_q", "u_ready.ready_q", "u_ready.ready_history_q",
    "u_tag_pipe.write_pending_q", "u_tag_init.active_q")]

RESERVE_COUNT = """  function automatic [4:0] line_op(input valid, input [37:0] op);
    line_op = {{4'd0, valid & ~op[37] & ~(op[36] & op[35])}};
  endfunction

  function automatic snoop_op(input valid, input [37:0] op);
    snoop_op = valid & (op[37:35] == 3'd2 | op[37:35] == 3'd3);
  endfunction

  function automatic [2:0] backlog(input [2:0] count, input arrival, input held);
    backlog = count + {{2'd0, arrival}} - {{2'd0, (count + {{2'd0, arrival}} != 3'd0) & ~held}};
  endfunction

  // the skid buffer holds every op that ready has admitted and that can still arrive
  wire [1:0] check_ready_history = probe_u_bank0_u_ready_ready_history_q;
  wire [2:0] check_backlog_now = backlog({{1'b0, probe_u_bank0_u_skid_count_q}}, check_ready_history[1],
                                         probe_u_bank0_u_tag_pipe_write_pending_q);
  wire [2:0] check_backlog_first = backlog(check_backlog_now, check_ready_history[0],
                                           snoop_op(probe_u_bank0_u_tag_pipe_stage2_valid_q, probe_u_bank0_u_tag_pipe_stage2_op_q));
  wire [2:0] check_backlog_second = backlog(check_backlog_first, probe_u_bank0_u_ready_ready_q,
                                            snoop_op(probe_u_bank0_u_tag_pipe_stage1_valid_q, probe_u_bank0_u_tag_pipe_stage1_op_q));
  wire check_skid_kept = (check_backlog_now <= 3'd2) & (check_backlog_first <= 3'd2) & (check_backlog_second <= 3'd2);
  wire check_sweep_quiet = ~probe_u_bank0_u_tag_init_active_q
                           | ((probe_u_bank0_u_skid_count_q == 2'd0) & ~probe_u_bank0_u_ready_ready_q
                              & (check_ready_history == 2'd0) & ~probe_u_bank0_u_ready_line_ready_q);

  // count what holds an outbound entry
  wire [2:0] check_history = probe_u_bank0_u_ready_line_ready_history_q;
  wire [1:0] check_skid = probe_u_bank0_u_skid_count_q;
  wire check_arrival = probe_u_bank0_u_ready_line_arrival_q;
  wire check_stage3_line = probe_u_bank0_u_data_path_stage3_meta_q[52];
  wire check_kind3 = probe_u_bank0_u_tag_pipe_line_kind_q;
  wire [4:0] check_grants = {{4'd0, probe_u_bank0_u_ready_line_ready_q}} + {{4'd0, check_history[0]}}
                            + {{4'd0, check_history[1]}} + {{4'd0, check_history[2] & ~check_arrival}};
  wire [4:0] check_flight = line_op(check_skid != 2'd0, probe_u_bank0_u_skid_head_q)
                            + line_op(check_skid == 2'd2, probe_u_bank0_u_skid_tail_q)
                            + line_op(probe_u_bank0_u_tag_pipe_stage0_valid_q, probe_u_bank0_u_tag_pipe_stage0_op_q)
                            + line_op(probe_u_bank0_u_tag_pipe_stage1_valid_q, probe_u_bank0_u_tag_pipe_stage1_op_q)
                            + line_op(probe_u_bank0_u_tag_pipe_stage2_valid_q, probe_u_bank0_u_tag_pipe_stage2_op_q)
                            + {{4'd0, check_kind3}} + {{4'd0, probe_u_bank0_u_outbound_push}}
                            + {{1'd0, probe_u_bank0_u_outbound_count_q}} + {{4'd0, probe_u_bank0_u_ready_line_pop_q}};
  wire [4:0] check_reserved = {{1'd0, probe_u_bank0_u_ready_reserved_q}} + 5'd{offset};

  // the port rule's history follows line_ready from one edge after the release of reset
  wire check_history_kept = probe_u_bank0_u_reset_sync_sync_stage2_q
                            ? ((rule_line_ready_q == check_history[1:0]) & (rule_ready_q == check_ready_history))
                            : ~(probe_u_bank0_u_reset_sync_sync_stage1_q & (rule_line_ready_q[0] | rule_ready_q[0]));

  wire check_reserve_bad = (probe_u_bank0_u_outbound_push & (probe_u_bank0_u_outbound_count_q == 4'd8))
               | (check_reserved != check_grants + check_flight) | (check_reserved > 5'd8)
               | (check_arrival & ~check_history[2]) | (check_skid == 2'd3)
               | (probe_u_bank0_u_skid_count_copy_q != check_skid)
               | (check_stage3_line != (probe_u_bank0_u_tag_pipe_ans_data_q | probe_u_bank0_u_tag_pipe_ans_victim_q))
               | (check_stage3_line & ~check_kind3) | ~check_history_kept | ~check_skid_kept | ~check_sweep_quiet;"""
CHECK_OUTBOUND_RESERVED = RESERVE_COUNT.format(offset=0) + "\n  assign bad = check_reserve_bad;"

# A cluster port's two banks send a line only after its answer, and hold at most 9 such lines
# (rule-announced-bank0). The count is cleared with the top's rst_n, which releases on the edge
# of the banks' own synchronizers.
RULE_ANNOUNCED = """  reg [4:0] rule_pending_q [2];
  wire [1:0] rule_leave = rule_bank_out_valid & bank_out_ready & bank_out_last;
  wire [1:0] rule_announce = rule_bank_ans_valid & (bank_ans_data | bank_ans_victim);
  wire rst_n_pending = rst_n & (boot_q == 2'd2);
  always @(posedge clk_core or negedge rst_n_pending) begin
    if (!rst_n_pending) begin
      rule_pending_q[0] <= 5'd0;
      rule_pending_q[1] <= 5'd0;
    end else begin
      rule_pending_q[0] <= rule_pending_q[0] + {4'd0, rule_announce[0]} - {4'd0, rule_leave[0]};
      rule_pending_q[1] <= rule_pending_q[1] + {4'd0, rule_announce[1]} - {4'd0, rule_leave[1]};
    end
  end
  assign rule_bank_out_valid = bank_out_valid & {rule_pending_q[1] != 5'd0, rule_pending_q[0] != 5'd0};"""
RULE_ANNOUNCED_FULL = """  assign rule_bank_ans_valid = bank_ans_valid & ~((bank_ans_data | bank_ans_victim)
                                                  & {rule_pending_q[1] >= 5'd9, rule_pending_q[0] >= 5'd9});"""

# The cluster port with every register compared. A line copy's entry is compared only while it
# holds a line that was announced and has not left, and each copy's pointers must span exactly
# the lines that the rule counts.
def copy_entry(pair):
    return f"u_port0_g_copy_{pair}__u_copy"


COPY_LIVE = """  function automatic [15:0] live_entries(input [3:0] read_pointer, input [4:0] count);
    integer entry;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      live_entries[entry] = ((entry[3:0] - read_pointer) & 4'hf) < count;
    end
  endfunction

  function automatic [191:0] live_ids(input [15:0] live);
    integer entry;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      live_ids[12 * entry +: 12] = {12{live[entry]}};
    end
  endfunction"""
PORT_MASKS = {"bank_out_ready": "rule_bank_out_valid & bank_out_ready_cut"}
for pair in (0, 1):
    live = f"live_entries(probe_{copy_entry(pair)}_read_pointer_q, rule_pending_q[{pair}])"
    PORT_MASKS[f"probe_{copy_entry(pair)}_local_q"] = f"{live} & probe_{copy_entry(pair)}_local_q_cut"
    PORT_MASKS[f"probe_{copy_entry(pair)}_id_q"] = f"live_ids({live}) & probe_{copy_entry(pair)}_id_q_cut"
PORT_INVARIANTS = {f"copy_kept_{pair}": f"(rule_pending_q[{pair}] <= 5'd9) & ((probe_{copy_entry(pair)}_write_pointer_q"
                                        f" - probe_{copy_entry(pair)}_read_pointer_q) == rule_pending_q[{pair}][3:0])"
                   for pair in (0, 1)}

# Property of a bank: a line leaves only after an answer with ans_data or ans_victim announced
# it, and no answer announces a line while 9 are announced and not yet gone. The count equals the
# lines at stage 4, in the queue, and in the beat register on their last beat.
CHECK_ANNOUNCED = RESERVE_COUNT.format(offset=0) + """

  // count the lines announced and not yet gone
  reg [4:0] check_pending_q;
  wire rst_n_pending = rst_core_n & (boot_q == 2'd2);
  always @(posedge clk_core or negedge rst_n_pending) begin
    if (!rst_n_pending) begin
      check_pending_q <= 5'd0;
    end else begin
      check_pending_q <= check_pending_q + {4'd0, bank_ans_valid & (bank_ans_data | bank_ans_victim)}
                         - {4'd0, bank_out_valid & bank_out_ready & bank_out_last};
    end
  end

  wire [4:0] check_lines = {4'd0, probe_u_bank0_u_outbound_push} + {1'd0, probe_u_bank0_u_outbound_count_q}
                           + {4'd0, bank_out_valid & bank_out_last};
  assign bad = check_reserve_bad | (check_pending_q != check_lines) | (check_pending_q > 5'd9)
               | (bank_ans_valid & (bank_ans_data | bank_ans_victim) & (check_pending_q >= 5'd9))
               | (bank_out_valid & ~bank_out_last & (probe_u_bank0_u_outbound_count_q == 4'd0))
               | (bank_out_valid & (check_pending_q == 5'd0));"""

# The outbound queue never takes a push while it holds OUT_DEPTH lines. The count follows the
# queue's own, from the pushes that the rule lets through and the pops.
RULE_OUTBOUND_FULL = """  reg [3:0] rule_count_q;
  wire rule_push = u_bank3_line_meta[5] & (rule_count_q != 4'd8);
  wire rst_n_rule = u_bank3_rst_n & (boot_q == 2'd2);
  always @(posedge clk_core or negedge rst_n_rule) begin
    if (!rst_n_rule) begin
      rule_count_q <= 4'd0;
    end else begin
      rule_count_q <= rule_count_q + {3'd0, rule_push} - {3'd0, u_bank3_line_pop};
    end
  end
  assign rule_u_bank3_line_meta = {rule_push, u_bank3_line_meta[4:0]};"""

# The outbound queue compared entry by entry. Entry 5 is left out in the half cycle in which it is
# being written, because survivor 30 writes it at the falling edge, half a cycle before the
# reference. The pointers and counts also hold in the mutated copy alone.
OUTBOUND = "u_bank3.u_outbound"
OUTBOUND_PROBES = ([f"{OUTBOUND}.{name}" for name in ("write_pointer_q", "read_pointer_q", "count_q", "beat_q")]
                   + [f"{OUTBOUND}.g_entry[{entry}].{name}" for entry in range(8)
                      for name in ("data_q", "txn_q", "victim_q", "err_q")])
ENTRY_5_WRITTEN = "(~clk_core & rule_push & (probe_u_bank3_u_outbound_write_pointer_q == 3'd5))"
OUTBOUND_MASKS = {f"probe_u_bank3_u_outbound_g_entry_5__{name}": f"{{{width}{{~{ENTRY_5_WRITTEN}}}}} & probe_u_bank3_u_outbound_g_entry_5__{name}_cut"
                  for name, width in (("data_q", 256), ("txn_q", 4), ("victim_q", 1), ("err_q", 1))}
OUTBOUND_INVARIANTS = {"queue_kept": "(probe_u_bank3_u_outbound_count_q == rule_count_q) & (rule_count_q <= 4'd8)"
                                     " & (probe_u_bank3_u_outbound_write_pointer_q - probe_u_bank3_u_outbound_read_pointer_q"
                                     " == rule_count_q[2:0])"}

# The kit's SRAM models, each with its address and data free where the macro does not take them.
KIT_SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_SIZES = {"64x64": (6, 64), "256x64": (8, 64), "256x32": (8, 32)}
GARBAGE_SRAM = """  wire [{bits}:0] rule_write = A_BM & {{{width}{{A_MEN & A_WEN}}}};
  assign rule_A_ADDR = (A_MEN & (A_WEN | A_REN)) ? A_ADDR : A_ADDR_other;
  assign rule_A_BM = (A_MEN & A_WEN) ? A_BM : A_BM_other;
  assign rule_A_DIN = (A_DIN & rule_write) | (A_DIN_other & ~rule_write);"""


def sram_cut(size):
    address, width = SRAM_SIZES[size]
    return {"top": f"RM_IHPSG13_1P_{size}_c2_bm_bist", "kit": True, "instances": [], "prefixes": [""],
            "clock": "A_CLK", "ties": ["A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
                                       "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"],
            "gate_rules": {"A_ADDR": "", "A_BM": "", "A_DIN": ""},
            "gate_logic": GARBAGE_SRAM.format(bits=width - 1, width=width),
            "extra_inputs": {"A_ADDR_other": address, "A_DIN_other": width, "A_BM_other": width}}


def sram_files(size):
    return [str(KIT_SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), str(KIT_SRAM / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v")]


CUTS = {
    "queue": {"instances": ["u_port0.u_queue"]},
    "outbound": {"instances": ["u_bank3.u_outbound"]},
    "outbound-rule": {"instances": ["u_bank3.u_outbound"], "rules": {"u_bank3_line_meta": RULE_OUTBOUND_FULL},
                      "rules_text": ["no push while the queue holds 8 lines (rule-outbound-bank0)"]},
    "outbound-entries": {"instances": [], "prefixes": ["u_bank3.u_outbound."], "rules": {"u_bank3_line_meta": RULE_OUTBOUND_FULL},
                         "probes": OUTBOUND_PROBES, "masks": OUTBOUND_MASKS, "invariants": OUTBOUND_INVARIANTS,
                         "induction": 6,
                         "shared": {"harness_state": (7, "{clk_core, boot_q, rule_count_q}")},
                         "rules_text": ["no push while the queue holds 8 lines (rule-outbound-bank0)"]},
    "bank0-ports": {"instances": [], "prefixes": ["u_bank0."], "rules": {"bank_op_valid": RULE_PORTS},
                    "probes": ["u_bank0.u_outbound.push", "u_bank0.u_outbound.count_q"] + RESERVE_PROBES,
                    "rules_text": ["the bank port rules on the ops (rule-ports-order)"]},
    "bank": {"instances": ["u_bank3"]},
    "port0": {"instances": ["u_port0"]},
    "port0-rule": {"instances": ["u_port0"], "rules": {"rx_err": RULE_RX_ERR},
                   "rules_text": ["rx_err of every beat from the centre equals that of the line's first beat"]},
    "port0-registers": {"instances": [], "prefixes": ["u_port0."], "probe_registers": True,
                        "rules": {"bank_out_valid": RULE_ANNOUNCED + "\n" + COPY_LIVE,
                                  "bank_ans_valid": RULE_ANNOUNCED_FULL},
                        "masks": PORT_MASKS, "invariants": PORT_INVARIANTS, "induction": 6,
                        "shared": {"harness_state": (13, "{clk_core, boot_q, rule_pending_q[1], rule_pending_q[0]}")},
                        "rules_text": ["a bank sends a line only after the answer that announces it, and holds "
                                       "at most 9 such lines (rule-announced-bank0)",
                                       "out_ready compared only with out_valid (reader-out-ready)"]},
    "reader-out-ready": {"instances": [], "prefixes": ["u_bank0.u_outbound."],
                         "probes": [name.replace("u_bank3", "u_bank0") for name in OUTBOUND_PROBES],
                         "shared": {"harness_state": (3, "{clk_core, boot_q}")}, "induction": 6,
                         "gate_rules": {"bank_out_ready": GARBAGE_OUT_READY}, "extra_inputs": {"bank_out_ready_other": 1}},
    "port1": {"instances": ["u_port1"]},
    "copy0": {"instances": ["u_port0.g_copy[0].u_copy"]},
    "copy1": {"instances": ["u_port1.g_copy[0].u_copy"]},
    "order": {"instances": ["u_order"]},
    "order-reset-masked": {"instances": ["u_order"], "rules": {"bank_ans_valid": RULE_BANK_RESET}, "masks": MASKS_OPS,
                           "rules_text": ["bank answers are low while each bank's reset synchronizer holds it (reset-b)",
                                          "op_state is compared only for a valid FILL (reader-bank0)"]},
    "queue-order-masked": {"instances": ["u_port0.u_queue", "u_order"], "masks": MASKS_OPS,
                           "rules_text": ["op_state is compared only for a valid FILL, because every bank "
                                          "takes it only then (reader-bank0)"]},
    "reader-bank0": {"instances": ["u_bank0"], "rules": {"bank_op_valid": RULE_PORTS},
                     "gate_rules": {"bank_op_state": GARBAGE_OPS},
                     "extra_inputs": {"bank_op_state_other": 3}, "sram_rule": True,
                     "rules_text": ["the bank port rules on its ops (rule-ports-order)",
                                    "SRAM pins compared only where the macro takes them (sram-*)"]},
    **{f"sram-{size}": sram_cut(size) for size in SRAM_SIZES},
    "queue-order": {"instances": ["u_port0.u_queue", "u_order"]},
    "order-reset": {"instances": ["u_order"], "rules": {"bank_ans_valid": RULE_BANK_RESET},
                    "rules_text": ["bank answers are low while each bank's reset synchronizer holds it (reset-b)"]},
    "centre-masked": {"instances": ["u_crossbar"], "masks": MASKS_CENTRE,
                      "rules_text": ["rx_data and victim_data are compared only while rx_valid and victim_write "
                                     "mark them, because every reader takes them only then (reader-*)"]},
    "reader-port0": {"instances": ["u_port0", "u_bank0.u_inbound", "u_bank1.u_inbound"],
                     "gate_rules": {"rx_data": GARBAGE_RX}, "extra_inputs": {"rx_data_other": 128}},
    "reader-port1": {"instances": ["u_port1", "u_bank2.u_inbound", "u_bank3.u_inbound"],
                     "gate_rules": {"rx_data": GARBAGE_RX}, "extra_inputs": {"rx_data_other": 128}},
    "reader-victim": {"instances": ["u_memory.u_victim"],
                      "gate_rules": {"victim_data": GARBAGE_VICTIM}, "extra_inputs": {"victim_data_other": 256}},
    "bank0": {"instances": ["u_bank0"]},
}


# Cuts that judge a lever mutant whose module differs at its own ports, and a module that
# differs from release 1.3 at its own ports, tried in order. The first that proves equal counts.
MUTANT_CUTS = {
    "l2c_crossbar_centre": ["centre-masked"],
    "l2c_order_point": ["order-reset", "order-reset-masked"],
    "l2c_cluster_port": ["port0"],
    "l2c_line_copy": ["copy0", "port0", "port0-registers"],
}
RELEASE_CUTS = {
    "l2c_crossbar_centre": ["centre-masked"],
    "l2c_order_point": ["order-reset", "order-reset-masked"],
}

# the property job that proves each cut's rules at their source
RULE_SOURCES = {
    "order-reset": ["reset-b-bank0"],
    "centre-masked": ["reader-port0", "reader-port1", "reader-victim"],
    "queue-order-masked": ["reader-bank0"],
    "order-reset-masked": ["reset-b-bank0", "reader-bank0"],
    "outbound-rule": ["rule-outbound-bank0"],
    "outbound-entries": ["rule-outbound-bank0"],
    "port0-registers": ["rule-announced-bank0", "reader-out-ready"],
    "bank0-ports": ["rule-ports-order"],
    "reader-bank0": ["rule-ports-order"] + [f"sram-{size}" for size in SRAM_SIZES],
}


def make_job(label, cut, gold, gate, gold_name, gate_name, **more):
    return dict(label=label, cut=dict(CUTS[cut], name=cut), gold=gold, gate=gate, gold_name=gold_name,
                gate_name=gate_name, **more)


def source_job(label, files):
    """The job that proves a rule at its source, on the given RTL."""
    if label == "reset-b-bank0":
        return make_job(label, "bank0", files, files, "constant 0", "its reset property", check=CHECK_BANK_RESET)
    if label == "rule-ports-order":
        return make_job(label, "order", files, files, "constant 0", "the bank port rules", check=CHECK_PORTS)
    if label == "rule-outbound-bank0":
        return make_job(label, "bank0-ports", files, files, "constant 0", "no push into a full outbound queue",
                        check=CHECK_OUTBOUND_RESERVED, induction=6)
    if label == "rule-announced-bank0":
        return make_job(label, "bank0-ports", files, files, "constant 0", "no line before its answer",
                        check=CHECK_ANNOUNCED, induction=6)
    if label.startswith("sram-"):
        size = label[len("sram-"):]
        return make_job(label, label, sram_files(size), sram_files(size), "the kit's model",
                        "free address and data where the macro does not take them", limit=1500)
    if label == "reader-out-ready":
        return make_job(label, label, files, files, "its inputs", "a free out_ready while out_valid is low")
    if label.startswith("reader-"):
        return make_job(label, label, files, files, "its inputs", "free data where no valid marks it")
    raise KeyError(label)


def jobs_of(settings):
    """Every job: label, cut, gold and gate file lists, and the mutation's scope."""
    tree = tree_files(ROOT)
    scratch = settings.out / "sources"
    release = release_tree(RELEASE_13, scratch / "release-1.3")
    jobs = []

    def add(label, cut, gate, gate_name, gold=tree, gold_name="release 1.4", **more):
        jobs.append(make_job(label, cut, gold, gate, gold_name, gate_name, **more))

    for number, (path, edit, scope) in SURVIVORS.items():
        files = mutated_tree(ROOT, scratch / f"s{number}", [(path, edit)])
        name = f"survivor {number}"
        subject = dict(subject=name)
        if number == 3:
            add("s3-queue", "queue", files, name, scope=scope, **subject)
            add("s3-queue-order", "queue-order", files, name, scope=scope, **subject)
            add("s3-queue-order-masked", "queue-order-masked", files, name, scope=scope, **subject)
        if number == 5:
            add("s5-outbound", "outbound", files, name, scope=scope, **subject)
        if number == 7:
            add("s7-port", "port0", files, name, scope=scope, **subject)
            add("s7-port-rule", "port0-rule", files, name, scope=scope, **subject)
        if number == 8:
            add("s8-copy", "copy1", files, name, scope=scope, **subject)
            add("s8-port", "port1", files, name, scope=scope, **subject)
        if number == 30:
            add("s30-outbound", "outbound", files, name, scope=scope, **subject)
            add("s30-bank", "bank", files, name, scope=scope, **subject)
            add("s30-outbound-rule", "outbound-rule", files, name, scope=scope, **subject)
            add("s30-outbound-entries", "outbound-entries", files, name, scope=scope, **subject)
        if number == 32:
            add("s32-order", "order", files, name, scope=scope, **subject)
            stand_in = mutated_tree(ROOT, scratch / "s32-entry0", [(path, survivor_32_entry0)])
            add("s32-order-reset-masked", "order-reset-masked", files, name, scope=scope, **subject)
            add("s32-entry0-order", "order-reset-masked", stand_in, "survivor 32 on entry 0", scope=scope,
                subject="survivor 32 on entry 0")

    for label, cuts in (("m50", ["port0"]), ("m54", ["port0"]), ("m79", ["centre-masked"]), ("m106", ["copy0", "port0", "port0-registers"]),
                        ("m107", ["copy0", "port0", "port0-registers"]), ("m109", ["copy0", "port0", "port0-registers"]), ("m118", ["order", "order-reset", "order-reset-masked"]),
                        ("m119", ["order", "order-reset", "order-reset-masked"])):
        edit = lever_edit(label)
        if settings.draw:
            diff = settings.draw / label / "mutation.diff"
            edit = (diff_path(diff), patch_function(diff))
        files = mutated_tree(ROOT, scratch / label, [edit])
        for cut in cuts:
            add(f"{label}-{cut}", cut, files, f"lever mutant {label}", subject=label)

    # Run each rule source once, though several cuts name it.
    for label in dict.fromkeys(RULE_SOURCES["centre-masked"] + RULE_SOURCES["queue-order-masked"]
                               + RULE_SOURCES["reader-bank0"]
                               + ["rule-outbound-bank0", "rule-announced-bank0", "reader-out-ready", "rule-ports-order"]):
        jobs.append(dict(source_job(label, tree), subject=label))
    add("reset-a-centre", "centre-masked", tree, "release 1.4", gold=release, gold_name="release 1.3", subject="reset a")
    jobs.append(dict(source_job("reset-b-bank0", tree), subject="reset b"))
    add("reset-c-order", "order-reset", tree, "release 1.4", gold=release, gold_name="release 1.3", subject="reset c")
    add("reset-c-order-masked", "order-reset-masked", tree, "release 1.4", gold=release, gold_name="release 1.3",
        subject="reset c")

    # Trials on bad inputs, each of which must differ. They run only when named.
    if any(label.startswith("trial") for label in settings.labels):
        unreset = mutated_tree(ROOT, scratch / "trial-unreset", [("rtl/bank/l2c_bank_outbound.sv", lambda text: proof.replace_once(
            text, "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      out_valid_q <= 1'b0;\n"
                  "    end else if (out_free) begin",
            "  always_ff @(posedge clk) begin\n    if (out_free) begin"))])
        jobs.append(dict(make_job("trial-reset-b", "bank0", unreset, unreset, "constant 0",
                                  "its reset property, out_valid_q without reset", check=CHECK_BANK_RESET),
                         subject="trial-reset-b"))
        jobs.append(dict(make_job("trial-ports-reachable", "order", tree, tree, "constant 0", "no op at all",
                                  check="  assign bad = |bank_op_valid;"), subject="trial-ports-reachable"))
        jobs.append(dict(make_job("trial-outbound-full", "bank0-ports", tree, tree, "constant 0",
                                  "the outbound queue never holds 7 lines",
                                  check="  assign bad = probe_u_bank0_u_outbound_count_q == 4'd7;"),
                         subject="trial-outbound-full"))
        early_free = mutated_tree(ROOT, scratch / "trial-early-free", [("rtl/bank/l2c_bank_tag_pipe.sv", lambda text: proof.replace_once(
            text, "assign line_resolved_free = line_kind_q & ~ans_data_q & ~ans_victim_q;",
            "assign line_resolved_free = line_kind_q & ~ans_data_q;"))])
        jobs.append(dict(make_job("trial-outbound-reserved", "bank0-ports", early_free, early_free, "constant 0",
                                  "the reservation count, with a victim line's entry released at its compare",
                                  check=CHECK_OUTBOUND_RESERVED, induction=6), subject="trial-outbound-reserved"))
        unannounced = mutated_tree(ROOT, scratch / "trial-unannounced", [("rtl/bank/l2c_bank_tag_pipe.sv", lambda text: proof.replace_once(
            text, "assign ans_data = ans_data_q;", "assign ans_data = ans_data_q & ~ans_txn_q[0];"))])
        jobs.append(dict(make_job("trial-announced", "bank0-ports", unannounced, unannounced, "constant 0",
                                  "a line before its answer, with ans_data low for odd transactions", check=CHECK_ANNOUNCED,
                                  induction=6), subject="trial-announced"))
        survivor = mutated_tree(ROOT, scratch / "s30", [(SURVIVORS[30][0], SURVIVORS[30][1])])
        unmasked = dict(CUTS["outbound-entries"], masks={})
        jobs.append(dict(label="trial-outbound-entries", cut=dict(unmasked, name="outbound-entries"), gold=tree,
                         gate=survivor, gold_name="release 1.4", gate_name="survivor 30, entry 5 compared in "
                         "every half cycle", scope=SURVIVORS[30][2], subject="trial-outbound-entries"))
        jobs.append(dict(make_job("trial-outbound-count", "bank0-ports", tree, tree, "constant 0",
                                  "the reservation count, one too high",
                                  check=RESERVE_COUNT.format(offset=1) + "\n  assign bad = check_reserve_bad;",
                                  induction=6), subject="trial-outbound-count"))
        loose = dict(CUTS["reader-out-ready"], gate_rules={"bank_out_ready": "  assign rule_bank_out_ready = bank_out_ready_other;"})
        jobs.append(dict(label="trial-reader-out-ready", cut=dict(loose, name="reader-out-ready"), gold=tree, gate=tree,
                         gold_name="its inputs", gate_name="a free out_ready in every cycle",
                         subject="trial-reader-out-ready"))
        every_entry = dict(CUTS["port0-registers"], masks={"bank_out_ready": PORT_MASKS["bank_out_ready"]})
        m106 = mutated_tree(ROOT, scratch / "m106", [lever_edit("m106")])
        jobs.append(dict(label="trial-port0-registers", cut=dict(every_entry, name="port0-registers"), gold=tree,
                         gate=m106, gold_name="release 1.4", gate_name="lever mutant m106, every copy entry compared",
                         subject="trial-port0-registers"))
        always = dict(CUTS["reader-port0"], gate_rules={"rx_data": "  assign rule_rx_data = rx_data_other;"})
        jobs.append(dict(label="trial-reader-port0", cut=dict(always, name="reader-port0"), gold=tree, gate=tree,
                         gold_name="its inputs", gate_name="free data in every cycle", subject="trial-reader-port0"))
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("labels", nargs="*", help="jobs to run (all by default); prefixes match")
    parser.add_argument("--out", default=str(OUT))
    parser.add_argument("--draw", help="folder of a lever check's mNN/mutation.diff, in place of the built-in edits")
    parser.add_argument("--threads", type=int, default=4, help="engine processes at a time")
    parser.add_argument("--engines", default="prove,scorr")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of each proof")
    parser.add_argument("--depth", type=int, default=60, help="BMC depth in half cycles")
    parser.add_argument("--list", action="store_true")
    settings = parser.parse_args()
    settings.out = Path(settings.out).resolve()
    settings.draw = Path(settings.draw) if settings.draw else None
    settings.engines = settings.engines.split(",")
    settings.out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    jobs = jobs_of(settings)
    if settings.labels:
        jobs = [job for label in settings.labels for job in jobs if job["label"] == label
                or (job["label"].startswith(label) and not any(job["label"] == other for other in settings.labels))]
    for job in jobs:
        log(f"{job['label']}: {job['gate_name']} against {job['gold_name']} at {cut_text(job['cut'])}")
    if settings.list or not jobs:
        return 0 if jobs else 1

    results = {}
    parallel = max(1, settings.threads // len(settings.engines))
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = {pool.submit(run_job, job, settings): job for job in jobs}
        for future in as_completed(futures):
            job = futures[future]
            results[job["label"]] = future.result()
            kind, text, seconds = results[job["label"]]
            log(f"{job['label']}: {text} in {seconds:.0f} s")

    rows = [("job", "cut", "result", "s")]
    for job in jobs:
        kind, text, seconds = results[job["label"]]
        rows.append((job["label"], job["cut"]["name"], text, f"{seconds:.0f}"))

    # A subject counts as proved by any of its cuts whose rules are proved at their source, and
    # so on down to rules that need none.
    cuts_of = {job["label"]: job["cut"]["name"] for job in jobs}

    def proved(label):
        if results.get(label, ("undecided",))[0] != "equal" or label not in cuts_of:
            return False
        return all(proved(source) for source in RULE_SOURCES.get(cuts_of[label], []))

    verdicts = {}
    for job in jobs:
        kind, text, _ = results[job["label"]]
        open_sources = [source for source in RULE_SOURCES.get(job["cut"]["name"], []) if not proved(source)]
        if kind == "equal" and open_sources:
            kind, text = "undecided", f"{text} at {job['cut']['name']}, rules not proved at {', '.join(open_sources)}"
        if kind == "equal" or job["subject"] not in verdicts:
            verdicts[job["subject"]] = (kind, text if kind != "equal" else f"{text} at {job['cut']['name']}")
        elif verdicts[job["subject"]][0] != "equal":
            verdicts[job["subject"]] = (kind, f"{text} at {job['cut']['name']}")
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines = table + [""] + [f"{'PROVED' if kind == 'equal' else 'OPEN  '} {subject}: {text}"
                            for subject, (kind, text) in verdicts.items()]
    text = "\n".join(lines) + f"\n{len(jobs)} jobs in {time.time() - started:.0f} s\n"
    (settings.out / "summary.txt").write_text(text)
    print(text, end="", flush=True)
    return 0 if all(kind == "equal" for kind, _ in verdicts.values()) else 1


if __name__ == "__main__":
    def stop(number, frame):
        lever.stop_engines()
        raise SystemExit(f"stopped by signal {number}")

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    try:
        sys.exit(main())
    finally:
        lever.stop_engines()
