#!/usr/bin/env python3
# Port logs of a release against the current design

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import compare_kit_logs as kit  # noqa: E402
import run_bench  # noqa: E402

MONITOR = "tb/l2c_apb_answer_log.sv"
RUN_SECONDS = 900

HEX = r"[0-9a-fA-FxXzZ]+"
BITS = r"[01xXzZ]+"
APB_FORMS = [re.compile(rf"^(\d+) {form}$") for form in (
    rf"apb sel {BITS} write {BITS} addr {HEX} ready {BITS} error {BITS} rdata {HEX}",
    rf"apb rdata {HEX}",
)]
SCAN_FORMS = [re.compile(rf"^(\d+) scan_out {HEX}$")]

# each log's suffix, the name under which its logger reports its count, and its line forms
KINDS = {
    "ports": ("port log", None),
    "apb": ("apb answer log", APB_FORMS),
    "scan": ("scan_out log", SCAN_FORMS),
}


class Failure(Exception):
    pass


def log(message):
    print(f"release-compare: {message}", flush=True)


# reference sources

def git(*args, binary=False):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(args)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout if binary else result.stdout.decode()


def apply_patch(folder, name, text, what):
    (folder / name).write_bytes(text)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", name],
                            cwd=folder, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        raise Failure(f"{what} does not apply: {result.stderr.strip() or 'see above'}")


def reference_sources(commit, patch, extra, folder):
    """Check out the commit's rtl/ and design file into folder, patch them, and return the design."""
    try:
        full = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}").strip()
    except Failure:
        shallow = git("rev-parse", "--is-shallow-repository").strip() == "true"
        hint = " This clone is shallow, so fetch the history first (git fetch --unshallow)." if shallow else ""
        raise Failure(f"commit {commit} cannot be read in {ROOT}.{hint}")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # unpack rtl/ and the design file
    archive = subprocess.run(["git", "archive", full, "rtl", "designs/l2c_top.json"], cwd=ROOT,
                             capture_output=True)
    if archive.returncode != 0:
        raise Failure(f"git archive of {commit}: {archive.stderr.decode(errors='replace').strip()}")
    unpack = subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, capture_output=True)
    if unpack.returncode != 0:
        raise Failure(f"cannot unpack {commit}: {unpack.stderr.decode(errors='replace').strip()}")

    # apply the commit's own RTL patch
    if patch:
        try:
            text = git("show", f"{full}:{patch}", binary=True)
        except Failure as error:
            raise Failure(f"patch {patch} of {commit} cannot be read: {error}")
        apply_patch(folder, "rtl.patch", text, f"patch {patch} of {commit}")

    # then the working tree's patches, in the order given
    for number, name in enumerate(extra, 1):
        path = ROOT / name
        if not path.is_file():
            raise Failure(f"missing reference patch {path}")
        apply_patch(folder, f"extra{number}.patch", path.read_bytes(), f"reference patch {name}")
    log(f"reference: {commit} ({full[:12]}) in {folder}, " + patches_applied(patch, extra))

    design = json.loads((folder / "designs/l2c_top.json").read_text())
    design["files"] = [str(folder / name) for name in design["files"]]
    return design


def patches_applied(patch, extra):
    names = ([f"{patch} of the commit"] if patch else []) + [f"{name} of the working tree" for name in extra]
    return "patched with " + " and ".join(names) if names else "not patched"


# file lists and simulator commands

def listing(design, folder, netlists=()):
    """The bench's own file list with the port logger and the answer monitor added."""
    files = run_bench.file_list(design, folder, netlists)
    names = files.read_text().splitlines() + [str(ROOT / kit.LOGGER), str(ROOT / MONITOR)]
    files.write_text("\n".join(names) + "\n")
    return files


def verilator_build(design, folder, jobs):
    build = folder / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ZERODLY", "-Wno-MODDUP", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--top-module", design["bench"]["top"], "--Mdir", str(build), "-f", str(folder / "files.f"),
               "-o", "bench"]
    start = time.time()
    with open(folder / "verilator_build.log", "w") as handle:
        code = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0:
        raise Failure(f"Verilator build exit {code}, see {folder / 'verilator_build.log'}")
    log(f"{folder.name}: built in Verilator in {time.time() - start:.0f} s")
    return [str(build / "bench")]


def four_state_command(sim, design, folder):
    return shlex.split(sim) + ["-f", str(folder / "files.f"), "--top", design["bench"]["top"], "-DFUNCTIONAL",
                               "--timescale", "1ns/1ps"]


# runs

def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def count_of(output, kind):
    text = output.read_text(errors="replace")
    counts = re.findall(rf"^{KINDS[kind][0]}: (\d+) lines in", text, flags=re.M)
    return int(counts[-1]) if counts else None


def simulate(side, command, plusargs, period, folder, sim_random, scan, gate_level):
    """Run one entry on one side and return its status, PASS or the reason."""
    name = run_name(plusargs)
    logs = {kind: folder / f"{name}.{kind}" for kind in KINDS if kind != "scan" or scan}
    for path in logs.values():
        path.unlink(missing_ok=True)
    command = list(command)
    seed = run_bench.random_seed(plusargs)
    if sim_random is not None and seed is not None:
        if seed < 0 or not sim_random:
            return "random start without a seed or without --sim-random"
        command += shlex.split(sim_random.format(seed=seed, scope="l2c_tb.dut"))
    command += plusargs.split() + [f"+period_ns={period}", f"+port_log={logs['ports']}",
                                   f"+apb_log={logs['apb']}"]
    if scan:
        command.append(f"+scan_log={logs['scan']}")

    output = folder / f"{name}.log"
    start = time.time()
    with open(output, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
        timer = threading.Timer(RUN_SECONDS, process.kill)
        timer.start()
        code = process.wait()
        timer.cancel()
    seconds = time.time() - start
    if seconds >= RUN_SECONDS:
        status = f"timed out after {RUN_SECONDS} s"
    elif code != 0:
        status = f"exit {code}, {run_bench.judge(output, period, gate_level)}"
    else:
        status = run_bench.judge(output, period, gate_level)

    # Each logger states its line count at the end, which shows that its file is complete.
    if status == "PASS":
        for kind, path in logs.items():
            count = count_of(output, kind)
            written = sum(1 for _ in path.open()) if path.is_file() else None
            if count is None or written is None or count != written:
                status = f"{path.name} holds {written} lines, its logger reported {count}"
                break
    log(f"{side} {name}: {status} in {seconds:.1f} s")
    return status


# comparison

def read_log(path):
    """Return the lines of a log, or raise on a line of no known form."""
    kind = path.suffix.lstrip(".")
    if kind not in KINDS:
        raise ValueError(f"{path}: not a .ports, .apb or .scan log")
    if kind == "ports":
        return kit.read_log(path)
    lines = path.read_text(errors="replace").splitlines()
    last = -1
    for number, line in enumerate(lines, 1):
        match = next((found for form in KINDS[kind][1] if (found := form.match(line))), None)
        if match is None:
            raise ValueError(f"{path}:{number}: unparsed line '{line[:120]}'")
        if int(match.group(1)) < last:
            raise ValueError(f"{path}:{number}: cycle {match.group(1)} after cycle {last}")
        last = int(match.group(1))
    return lines


def compare(left_path, right_path, labels, from_cycle=0):
    """Return (lines compared, problem, first difference in context); the problem is empty when equal."""
    try:
        left, right = read_log(left_path), read_log(right_path)
    except OSError as error:
        return 0, f"missing log: {error.filename}", ""
    except ValueError as error:
        return 0, str(error), ""
    if not left or not right:
        return 0, f"empty log: {left_path if not left else right_path}", ""
    left, right = ([line for line in lines if int(line.split(" ", 1)[0]) >= from_cycle] for lines in (left, right))
    common = min(len(left), len(right))
    index = next((k for k in range(common) if left[k] != right[k]), common)
    if index == common and len(left) == len(right):
        return len(left), "", ""

    width = max(len(label) for label in labels)
    text = []
    for k in range(max(0, index - kit.CONTEXT), index):
        text.append(f"  {'both'.ljust(width)} {k + 1:>7}: {left[k]}")
    for label, lines in zip(labels, (left, right)):
        shown = lines[index:index + kit.CONTEXT]
        if not shown:
            text.append(f"> {label.ljust(width)} {index + 1:>7}: (end of log, {len(lines)} lines)")
        for k, line in enumerate(shown):
            text.append(f"{'>' if k == 0 else ' '} {label.ljust(width)} {index + k + 1:>7}: {line}")
    first = (left[index] if index < len(left) else right[index]).split(" ", 1)[0]
    return index, f"first difference at line {index + 1}, cycle {first}", "\n".join(text)


def compare_two(first, second):
    lines, problem, context = compare(first, second, (str(first), str(second)))
    if problem:
        if context:
            print(context)
        log(f"FAIL {problem}")
        return 1
    log(f"PASS {lines} lines agree")
    return 0


# main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", default="7dcf91c", help="commit of the reference release")
    parser.add_argument("--patch", default="eco/rtl.patch", help="the commit's RTL patch; empty for none")
    parser.add_argument("--reference-patch", action="append", default=[], metavar="PATCH",
                        help="patch from the working tree, applied to the reference after the commit's own; "
                             "can be repeated")
    parser.add_argument("--design", default="designs/l2c_top.json", help="current design, with the bench's runs")
    parser.add_argument("--out", default="build/release-compare")
    parser.add_argument("--netlist", nargs=2, metavar=("TOP", "BANK"),
                        help="routed netlists to compare with the reference RTL at gate level")
    parser.add_argument("--placed", nargs=2, metavar=("TOP", "BANK"),
                        help="placed netlists of the same layout, whose scan_out the routed one must match")
    parser.add_argument("--placed-from", nargs=2, metavar=("TOP", "BANK"), default=None,
                        help="placed databases that the placed netlists were written from, for the summary")
    parser.add_argument("--sim", default="", help="four-state simulator command, reading -f FILES")
    parser.add_argument("--sim-random", default="",
                        help="four-state simulator options for a random start, with {seed} and {scope}")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run, such as '+test=ecc'; the check then fails as incomplete")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--compare", nargs=2, metavar="LOG", help="compare two logs of one kind, and run nothing")
    args = parser.parse_args()

    if args.compare:
        return compare_two(*(Path(name) for name in args.compare))

    gate = args.netlist is not None
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    summary = out / ("netlist-summary.txt" if gate else "summary.txt")
    summary.unlink(missing_ok=True)
    jobs = max(1, min(args.jobs, 4))
    started = time.time()

    # Hold this script and all that it starts to as many CPUs as jobs, because the simulator
    # builds on more threads than it is given for the run.
    os.sched_setaffinity(0, sorted(os.sched_getaffinity(0))[:jobs])

    current = json.loads((ROOT / args.design).read_text())
    runs = current["bench"]["plusargs"]
    unknown = [plusargs for plusargs in args.run if plusargs not in runs]
    if unknown:
        log(f"FAIL no such run: {', '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1
    selected = args.run or runs
    period = current["clocks"][0]["period_ns"]

    # sides, each with its sources and simulator
    try:
        reference = reference_sources(args.reference, args.patch, args.reference_patch, out / "reference")
        reference["bench"] = current["bench"]
        if reference["files"] != [str(out / "reference" / name) for name in current["files"]]:
            log("note: the reference lists other RTL files than the current design")
        if gate:
            if not args.sim:
                raise Failure("gate-level runs need the four-state simulator, give --sim")
            if not args.placed:
                raise Failure("give the placed netlists of the same layout with --placed")
            for path in args.netlist + args.placed:
                if not Path(path).is_file():
                    raise Failure(f"missing netlist {path}")
            sides = {"reference": (reference, ()), "routed": (current, args.netlist),
                     "placed": (current, args.placed)}
            pairs = [("reference", "routed", "ports"), ("reference", "routed", "apb"), ("placed", "routed", "scan")]
            folder = out / "netlist"
        else:
            sides = {"reference": (reference, ()), "current": (current, ())}
            pairs = [("reference", "current", "ports"), ("reference", "current", "apb")]
            folder = out / "rtl"

        commands = {}
        for side, (design, netlists) in sides.items():
            (folder / side).mkdir(parents=True, exist_ok=True)
            files = listing(design, folder / side, netlists)
            log(f"{side}: {len(files.read_text().splitlines())} entries in {files}")
            if gate:
                commands[side] = four_state_command(args.sim, design, folder / side)
            else:
                commands[side] = verilator_build(design, folder / side, jobs)
    except (Failure, OSError, SystemExit) as error:
        log(f"FAIL {error}")
        summary.write_text(f"FAIL {error}\n")
        print("0 passed, 1 failed")
        return 1

    # every run on every side, up to jobs at a time
    simulator = "the four-state simulator" if gate else "Verilator"
    log(f"{len(selected)} runs on {len(sides)} sides in {simulator}, {jobs} at a time")
    status = {}

    def job(side, plusargs):
        try:
            status[(side, plusargs)] = simulate(side, commands[side], plusargs, period, folder / side,
                                                args.sim_random if gate else None, gate, bool(sides[side][1]))
        except OSError as error:
            status[(side, plusargs)] = f"cannot start: {error}"
            log(f"{side} {run_name(plusargs)}: {status[(side, plusargs)]}")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for future in [pool.submit(job, side, plusargs) for plusargs in selected for side in sides]:
            future.result()

    # compare each run's logs whole, also after a failed run, whose first difference often says why
    rows = []
    passed = 0
    for plusargs in runs:
        name = run_name(plusargs)
        if plusargs not in selected:
            rows.append(f"FAIL {name}: not run")
            continue
        problems = [f"{side} run {status[(side, plusargs)]}" for side in sides if status[(side, plusargs)] != "PASS"]
        counts = []

        # A run with a random start shows the drawn state at the first clock edge, before the first
        # reset clears the flops that reset at the edge. The two sides draw it for other flops, so
        # cycle 0 of the port and answer logs is left out there. Its scan_out is not compared,
        # because chain tails include data flops without reset, which keep the drawn value until
        # they load, and the simulator draws another value for a resized cell of the same name.
        random_start = run_bench.random_seed(plusargs) is not None
        for left, right, kind in pairs:
            if random_start and kind == "scan":
                counts.append("scan not compared (random start)")
                continue
            from_cycle = 1 if random_start else 0
            lines, problem, context = compare(folder / left / f"{name}.{kind}", folder / right / f"{name}.{kind}",
                                              (left, right), from_cycle)
            counts.append(f"{kind} {lines} lines" + (" from cycle 1" if from_cycle else ""))
            if problem:
                problems.append(f"{kind}: {problem}")
                if context:
                    print(f"{name} {kind} log, {left} against {right}:\n{context}", flush=True)
        if problems:
            rows.append(f"FAIL {name}: {'; '.join(problems)}")
        else:
            passed += 1
            rows.append(f"PASS {name}: equal, {', '.join(counts)}")
        log(rows[-1])

    failed = len(runs) - passed
    verdict = "PASS" if failed == 0 else "FAIL"
    what = "routed netlists against the reference RTL" if gate else "current RTL against the reference RTL"
    head = [f"{verdict} {what}, {passed} of {len(runs)} runs equal to their end",
            f"reference {args.reference}, {patches_applied(args.patch, args.reference_patch)}",
            f"simulator: {simulator}, {jobs} runs at a time, {time.time() - started:.0f} s in all"]
    changed = git("status", "--porcelain", "--", "rtl").splitlines()
    head.append(f"current: {git('rev-parse', '--short', 'HEAD').strip()}"
                + (f" with {len(changed)} uncommitted files in rtl/" if changed else ", rtl/ as committed"))
    if gate:
        head += [f"routed: {' '.join(args.netlist)}", f"placed: {' '.join(args.placed)}"]
        if args.placed_from:
            head.append(f"placed from: {' '.join(args.placed_from)}")
        head.append("scan_out compared between the routed and placed netlists, in runs without a random start")
    summary.write_text("\n".join(head + rows) + "\n")
    log(f"summary in {summary}")
    log(head[0])
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
