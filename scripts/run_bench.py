#!/usr/bin/env python3
# Testbench runs

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import CLOCK_LINE, clock_probe, time_scale_fault, write_cell_models  # noqa: E402

SRAM_MODELS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# The clock gate is a kit cell whose kit model uses a primitive that the Verilator build
# cannot take, so a behavioural model with the same pins is written at run time.
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def support_files(design, netlists):
    """Return the design's packages, and the files of the modules that the bench's own sources use
    and that no netlist defines, in the design's order."""
    defined = set()
    for path in netlists:
        defined.update(MODULE.findall(Path(path).read_text()))
    users = [COMMENT.sub("", (ROOT / name).read_text()) for name in design["bench"]["files"]]
    for text in users:
        defined.update(MODULE.findall(text))
    chosen = {name for name in design["files"] if name.endswith("_pkg.sv")}

    # Follow the instances from the bench's sources down, so that a shared module that a chosen
    # file uses is taken too.
    sources = {name: COMMENT.sub("", (ROOT / name).read_text()) for name in design["files"] if name not in chosen}
    found = True
    while found:
        found = False
        for name, text in sources.items():
            modules = set(MODULE.findall(text))
            if name in chosen or not modules or modules & defined:
                continue
            pattern = re.compile(rf"^\s*(?:{'|'.join(sorted(modules))})\s*(?:#|\w+\s*\()", re.M)
            if any(pattern.search(user) for user in users):
                chosen.add(name)
                users.append(text)
                found = True
    return [name for name in design["files"] if name in chosen]


def file_list(design, out, netlists=()):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    sram = kit / "libs.ref/sg13g2_sram/verilog"
    if netlists:
        # Gate level: the kit's cell and SRAM models as the scan check writes them, the routed
        # netlists, and of the design's sources the packages and the shared modules that the
        # bench's own RTL needs beside a routed bank. The flops' outputs take 1 ps, which keeps the zero-delay clock tree free of races and lets
        # a reset pass its synchronizer and the output flop before the bench judges the
        # outputs, 10 ps after it falls.
        models = write_cell_models(kit, [name.removesuffix(".v") for name in SRAM_MODELS[:3]], out / "models",
                                   output_delay_ns=0.001)
        names = [str(path) for path in models] + [str(Path(path).resolve()) for path in netlists]
        names += [str(ROOT / name) for name in support_files(design, netlists)]

        # Bind a probe into the bench. It sits just before the bench's files and has no timescale
        # directive either, so its CLOCK line gives the time scale that the bench runs on.
        probe = out / "clock_probe.sv"
        probe.write_text(clock_probe() + f"bind {design['bench']['top']} clock_probe u_clock_probe "
                                         f"(.clock({design['clocks'][0]['port']}));\n")
        names.append(str(probe))
    else:
        gate = out / "sg13g2_slgcp_1.v"
        gate.write_text(CLOCK_GATE_MODEL)
        names = [str(gate)] + [str(sram / name) for name in SRAM_MODELS]
        names += [str(ROOT / name) for name in design["files"]]
    for name in names:
        if not Path(name).is_file():
            raise SystemExit(f"bench: missing source {name}")
    names += [str(ROOT / name) for name in design["bench"]["files"]]
    listing = out / "files.f"
    listing.write_text("\n".join(names) + "\n")
    return listing


# A run that asks Verilator for random flop values names its seed, and the four-state
# simulator is given the same seed for its own random start.
def random_seed(plusargs):
    words = plusargs.split()
    if "+verilator+rand+reset+2" not in words:
        return None
    seeds = [word.split("+")[-1] for word in words if word.startswith("+verilator+seed+")]
    return int(seeds[0]) if seeds else -1


def run(command, log, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start


def judge(log, period, gate_level):
    """Return the bench's verdict of a run, and at gate level fail it where the time scale is not 1ns/1ps."""
    result = verdict(log)
    if not gate_level:
        return result
    fault = time_scale_fault(Path(log).read_text(errors="replace").splitlines(), period)
    if fault and result == "PASS":
        return fault
    return result + (f", {fault}" if fault else "")


def measured_period(log):
    lines = Path(log).read_text(errors="replace").splitlines()
    return next((f", clock {match.group(1)} ns" for match in map(CLOCK_LINE.search, reversed(lines)) if match), "")


def verdict(log):
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
    bench = [line for line in lines if line.startswith("BENCH ")]
    if not bench:
        return "no BENCH line"
    if any(line.startswith("BENCH FAIL") for line in bench):
        return bench[-1]
    if bench[-1] != "BENCH PASS":
        return bench[-1]
    return "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/l2c_top.json")
    parser.add_argument("--out", default="build/bench")
    parser.add_argument("--sim", default="", help="four-state simulator command, reading -f FILES")
    parser.add_argument("--sim-random", default="",
                        help="four-state simulator options for a random start, with {seed} and {scope}")
    parser.add_argument("--jobs", type=int, default=4, help="threads of the Verilator build")
    parser.add_argument("--run-jobs", type=int, default=1, help="runs at a time, one thread each")
    parser.add_argument("--netlist", action="append", default=[],
                        help="routed netlist to simulate in place of the RTL, at gate level")
    parser.add_argument("--run", action="append", default=[], help="take only the runs whose plusargs have this word")
    parser.add_argument("--no-verilator", action="store_true", help="run the four-state simulator alone")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    listing = file_list(design, out, args.netlist)
    pending = set()
    pending_file = ROOT / "tb/pending"
    if pending_file.exists():
        for line in pending_file.read_text().splitlines():
            if line.strip():
                pending.add(line.split()[0].split(":")[-1])

    runs = [plusargs for plusargs in design["bench"]["plusargs"]
            if not args.run or any(word.lstrip("+") in [item.lstrip("+") for item in plusargs.split()] for word in args.run)]
    if not runs:
        print(f"bench: no run of {args.design} has {args.run}")
        print("0 passed, 1 failed")
        return 1
    if args.no_verilator:
        if not args.sim:
            print("bench: --no-verilator needs --sim")
            print("0 passed, 1 failed")
            return 1
        return four_state_runs(args, design, runs, listing, out, period, pending, 0, 0, 0)

    # build in Verilator
    print(f"bench: building {design['bench']['top']} in Verilator", flush=True)
    build = out / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-ZERODLY", "-Wno-MODDUP", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--top-module", design["bench"]["top"], "--Mdir", str(build), "-f", str(listing), "-o", "bench"]
    code, seconds = run(command, out / "verilator_build.log")
    print(f"bench: build exit {code} in {seconds:.0f} s", flush=True)
    if code != 0:
        print("bench: build failed, see", out / "verilator_build.log")
        print("0 passed, 1 failed")
        return 1

    # run every plusargs entry
    def verilator_run(plusargs):
        name = plusargs.replace("+", "").replace(" ", ",")
        log = out / f"verilator.{name}.log"
        seed = random_seed(plusargs)
        if seed is not None:
            print(f"bench: verilator {name}: random start, seed {seed}", flush=True)
        code, seconds = run([str(build / "bench")] + plusargs.split() + [f"+period_ns={period}"], log)
        result = judge(log, period, bool(args.netlist)) if code == 0 else f"exit {code}"
        if seed is not None and seed < 0:
            result = "random start without a seed"
        note = " (listed in tb/pending)" if name in pending and result != "PASS" else ""
        print(f"bench: verilator {name}: {result} in {seconds:.1f} s{measured_period(log)}{note}", flush=True)
        return name, result

    with ThreadPoolExecutor(max_workers=max(1, args.run_jobs)) as pool:
        results = list(pool.map(verilator_run, runs))
    passed, failed, unlisted = tally(results, pending, 0, 0, 0)
    return four_state_runs(args, design, runs, listing, out, period, pending, passed, failed, unlisted)


def tally(results, pending, passed, failed, unlisted):
    for name, result in results:
        if result == "PASS":
            passed += 1
        else:
            failed += 1
            unlisted += 0 if name in pending else 1
    return passed, failed, unlisted


def four_state_runs(args, design, runs, listing, out, period, pending, passed, failed, unlisted):
    # the same runs in the four-state simulator
    def four_state_run(plusargs):
        name = plusargs.replace("+", "").replace(" ", ",")
        log = out / f"four_state.{name}.log"
        command = shlex.split(args.sim) + ["-f", str(listing), "--top", design["bench"]["top"],
                                           "-DFUNCTIONAL", "--timescale", "1ns/1ps"]
        seed = random_seed(plusargs)
        if seed is not None:
            scope = f"{design['bench']['top']}.dut"
            print(f"bench: four-state {name}: random start of {scope}, seed {seed}", flush=True)
            command += shlex.split(args.sim_random.format(seed=seed, scope=scope))
        command += plusargs.split() + [f"+period_ns={period}"]
        code, seconds = run(command, log)
        result = judge(log, period, bool(args.netlist))
        result = result if code == 0 else f"exit {code}, {result}"
        if seed is not None and (seed < 0 or not args.sim_random):
            result = "random start without a seed or without --sim-random"
        note = " (listed in tb/pending)" if name in pending and result != "PASS" else ""
        print(f"bench: four-state {name}: {result} in {seconds:.1f} s{measured_period(log)}{note}", flush=True)
        return name, result

    if args.sim:
        with ThreadPoolExecutor(max_workers=max(1, args.run_jobs)) as pool:
            results = list(pool.map(four_state_run, runs))
        passed, failed, unlisted = tally(results, pending, passed, failed, unlisted)

    print(f"bench: {failed - unlisted} failing runs are listed in tb/pending, {unlisted} are not")
    print(f"{passed} passed, {failed} failed")
    return 0 if unlisted == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
