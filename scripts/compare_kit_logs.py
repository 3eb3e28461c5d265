#!/usr/bin/env python3
# Port logs of both kits

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import run_bench  # noqa: E402

LOGGER = "tb/l2c_tb_log.sv"
KITS = ("ihp", "sky130")
SKY130_SRAM_MODEL = "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
SKY130_CELL_MODELS = [
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
]
RUN_SECONDS = 900

# The sky130 SRAM model reports every access on standard output. These lines are
# counted and left out of the run log, which would otherwise take hundreds of MB.
MODEL_CHATTER = re.compile(r"^\s*\d+ (Reading|Writing) \S+ addr0=")

HEX = r"[0-9a-fA-FxXzZ]+"
BITS = r"[01xXzZ]+"
LINE_FORMS = [re.compile(rf"^(\d+) {form}$") for form in (
    rf"c[01] read id {HEX} line {HEX}",
    rf"c[01] write line {HEX} data {HEX}",
    rf"c[01] credit {BITS}",
    r"c[01] write credit",
    rf"c[01] data id {HEX} err {BITS} data {HEX}",
    rf"ar id {HEX} addr {HEX}",
    rf"r id {HEX} resp {BITS} data {HEX}",
    rf"aw id {HEX} addr {HEX}",
    rf"w data {HEX}",
    rf"b id {HEX} resp {BITS}",
    rf"c[01] (req_valid|req_credit|wr_credit|rd_valid) {BITS}",
    rf"axi_phase {BITS}",
    rf"axi (ar|r|aw|w|b) {BITS}",
)]
CONTEXT = 4


def log(message):
    print(f"kit-logs: {message}", flush=True)


# file lists

def ihp_list(design, out):
    """Build the list exactly as the bench does, with the logger added."""
    listing = run_bench.file_list(design, out)
    names = listing.read_text().splitlines() + [str(ROOT / LOGGER)]
    listing.write_text("\n".join(names) + "\n")
    return listing


def sky130_list(design, out, pdk_root):
    names = [str(pdk_root / SKY130_SRAM_MODEL)]
    names += [f"-v {pdk_root / name}" for name in SKY130_CELL_MODELS]
    mapped = 0
    for name in design["files"] + design["bench"]["files"]:
        if name.startswith("rtl/kit/ihp/"):
            name = "rtl/kit/sky130/" + name[len("rtl/kit/ihp/"):]
            mapped += 1
        names.append(str(ROOT / name))
    names.append(str(ROOT / LOGGER))
    if mapped == 0:
        raise RuntimeError("the design lists no IHP wrapper to replace")
    missing = [name.split()[-1] for name in names if not Path(name.split()[-1]).is_file()]
    if missing:
        raise RuntimeError(f"missing sources: {missing}")
    listing = out / "files.f"
    listing.write_text("\n".join(names) + "\n")
    return listing


# runs

def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def simulate(sim, listing, top, plusargs, period, folder, sim_random=""):
    """Run one entry and return (status, seconds, model lines); status is PASS or the reason."""
    name = run_name(plusargs)
    ports = folder / f"{name}.ports"
    output = folder / f"{name}.log"
    ports.unlink(missing_ok=True)
    command = shlex.split(sim) + ["-f", str(listing), "--top", top, "-DFUNCTIONAL", "-DUNIT_DELAY=",
                                  "--timescale", "1ns/1ps"]
    seed = run_bench.random_seed(plusargs)
    if seed is not None:
        if seed < 0 or not sim_random:
            return "random start without a seed or without --sim-random", 0.0, 0
        command += shlex.split(sim_random.format(seed=seed, scope=f"{top}.dut"))
    command += plusargs.split() + [f"+period_ns={period}", f"+port_log={ports}"]
    start = time.time()
    chatter = 0
    with open(output, "w") as handle:
        handle.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        timer = threading.Timer(RUN_SECONDS, process.kill)
        timer.start()
        for line in process.stdout:
            if MODEL_CHATTER.match(line):
                chatter += 1
            else:
                handle.write(line)
        code = process.wait()
        timer.cancel()
    seconds = time.time() - start
    if seconds >= RUN_SECONDS:
        return f"timed out after {RUN_SECONDS} s", seconds, chatter
    if code != 0:
        return f"exit {code}, {run_bench.verdict(output)}", seconds, chatter
    result = run_bench.verdict(output)
    if result != "PASS":
        return result, seconds, chatter

    # The logger states its line count at the end, which shows that the file is complete.
    counts = re.findall(r"^port log: (\d+) lines in", output.read_text(errors="replace"), flags=re.M)
    if not counts:
        return "no line count from the port logger", seconds, chatter
    if not ports.is_file():
        return f"no port log {ports}", seconds, chatter
    written = sum(1 for _ in ports.open())
    if written != int(counts[-1]):
        return f"port log holds {written} lines, the logger wrote {counts[-1]}", seconds, chatter
    return "PASS", seconds, chatter


# comparison

def read_log(path):
    """Return the lines of a port log, or raise on a line of no known form."""
    lines = path.read_text(errors="replace").splitlines()
    last = -1
    for number, line in enumerate(lines, 1):
        match = None
        for form in LINE_FORMS:
            match = form.match(line)
            if match:
                break
        if match is None:
            raise ValueError(f"{path}:{number}: unparsed line '{line[:120]}'")
        cycle = int(match.group(1))
        if cycle < last:
            raise ValueError(f"{path}:{number}: cycle {cycle} after cycle {last}")
        last = cycle
    return lines


def compare(first, second, labels):
    """Return (lines compared, message); the message is empty when the logs agree."""
    try:
        left = read_log(first)
        right = read_log(second)
    except OSError as error:
        return 0, f"cannot read a port log: {error}"
    except ValueError as error:
        return 0, str(error)
    if not left or not right:
        return 0, f"empty port log: {first if not left else second}"
    common = min(len(left), len(right))
    index = next((k for k in range(common) if left[k] != right[k]), common)
    if index == common and len(left) == len(right):
        return len(left), ""

    # show the matching lines before the difference, then each side after it
    width = max(len(label) for label in labels)
    text = [f"first difference at line {index + 1}"]
    for k in range(max(0, index - CONTEXT), index):
        text.append(f"  {'both'.ljust(width)} {k + 1:>7}: {left[k]}")
    for label, lines in zip(labels, (left, right)):
        shown = lines[index:index + CONTEXT]
        if not shown:
            text.append(f"> {label.ljust(width)} {index + 1:>7}: (end of log, {len(lines)} lines)")
        for k, line in enumerate(shown):
            mark = ">" if k == 0 else " "
            text.append(f"{mark} {label.ljust(width)} {index + k + 1:>7}: {line}")
    return index, "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/l2c_top.json")
    parser.add_argument("--out", default="build/kitlog")
    parser.add_argument("--sim", default="", help="four-state simulator command, reading -f FILES")
    parser.add_argument("--sim-random", default="",
                        help="four-state simulator options for a random start, with {seed} and {scope}")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run, such as '+test=ecc' (default: every run of the design)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--compare", nargs=2, metavar="LOG",
                        help="compare two port logs that are already written, and run nothing")
    args = parser.parse_args()

    # compare two given logs only
    if args.compare:
        first, second = (Path(name) for name in args.compare)
        lines, message = compare(first, second, (first.name, second.name))
        if message:
            print(message)
            log("FAIL")
            return 1
        log(f"{lines} lines agree")
        return 0

    if not args.sim:
        log("no simulator command, give --sim")
        return 1
    if "PDK_ROOT" not in os.environ:
        log("PDK_ROOT is not set")
        return 1
    pdk_root = Path(os.environ["PDK_ROOT"])
    design = json.loads((ROOT / args.design).read_text())
    top = design["bench"]["top"]
    period = design["clocks"][0]["period_ns"]
    runs = args.run or design["bench"]["plusargs"]
    jobs = max(1, min(args.jobs, 4))

    # Hold this script and every simulation it starts to as many CPUs as jobs, because
    # the simulator builds on more threads than it is given for the run.
    cpus = sorted(os.sched_getaffinity(0))[:jobs]
    os.sched_setaffinity(0, cpus)

    # write both file lists
    out = ROOT / args.out
    listings = {}
    for kit in KITS:
        folder = out / kit
        folder.mkdir(parents=True, exist_ok=True)
        try:
            listings[kit] = ihp_list(design, folder) if kit == "ihp" else sky130_list(design, folder, pdk_root)
        except (OSError, RuntimeError) as error:
            log(f"{kit}: {error}")
            print("0 passed, 1 failed")
            return 1
        log(f"{kit}: {len(listings[kit].read_text().splitlines())} entries in {listings[kit]}")

    # run every entry with each kit
    log(f"{len(runs)} runs with each kit, {jobs} at a time")
    results = {}

    def job(kit, plusargs):
        try:
            status, seconds, chatter = simulate(args.sim, listings[kit], top, plusargs, period, out / kit,
                                                args.sim_random)
        except OSError as error:
            status, seconds, chatter = f"cannot start the simulator: {error}", 0.0, 0
        note = f", {chatter} model access lines" if chatter else ""
        log(f"{kit} {run_name(plusargs)}: {status} in {seconds:.1f} s{note}")
        results[(kit, plusargs)] = (status, chatter)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for future in [pool.submit(job, kit, plusargs) for plusargs in runs for kit in KITS]:
            future.result()

    # compare the logs of each run
    passed = 0
    failed = 0
    total = 0
    for plusargs in runs:
        name = run_name(plusargs)
        problems = [f"{kit} run {results[(kit, plusargs)][0]}" for kit in KITS
                    if results[(kit, plusargs)][0] != "PASS"]
        if results[("sky130", plusargs)][1] == 0:
            problems.append("the sky130 SRAM model reported no access")

        # Compare what was written even after a failed run, as the first difference
        # usually tells why it failed.
        logs = [out / kit / f"{name}.ports" for kit in KITS]
        lines, message = 0, ""
        if all(path.is_file() for path in logs):
            lines, message = compare(*logs, KITS)
            if message:
                print(message)
                problems.append("logs differ")
        if problems:
            failed += 1
            log(f"{name}: FAIL, {'; '.join(problems)}")
            continue
        passed += 1
        total += lines
        last = logs[0].read_text().splitlines()[-1]
        log(f"{name}: {lines} lines agree up to cycle {last.split()[0]}")

    log(f"{total} lines compared in {passed} runs")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
