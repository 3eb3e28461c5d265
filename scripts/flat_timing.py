#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/common/flat_timing.tcl"

PASS, MISSED, FAULT, ESTIMATE = 0, 1, 2, 3
RESULT_NAMES = {PASS: "PASS", MISSED: "FAIL", FAULT: "FAULT", ESTIMATE: "ESTIMATE"}

# Lines that every timing session must print
FIGURES = ["linked", "unannotated", "mode", "setup_slack", "setup_tns", "hold_slack", "hold_tns",
           "sinks", "unclocked", "done"]

# A slack this large means that no path was timed.
NO_PATH = 1e6

SPEF_PIN = re.compile(r"\.spef: net (\S+) has no (pin|node) (\S+):(\S+)\.$")

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")


class Fault(Exception):
    pass


def say(text):
    print(f"flat: {text}", flush=True)


def pairs(items, what):
    """Turn words NAME=VALUE into a dict."""
    found = {}
    for item in items or []:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            raise SystemExit(f"flat: {what} needs NAME=VALUE, not {item!r}")
        found[name] = value
    return found


def parse_args():
    parser = argparse.ArgumentParser(description="Time the top flat, with every bank instance read from the bank's netlist.")
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--out", required=True, type=Path, help="folder for the logs, the report and the summary")
    parser.add_argument("--top", default="l2c_top")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--top-db", type=Path, help="database to extract or estimate the top's parasitics from")
    parser.add_argument("--top-spef", action="append", metavar="CORNER=FILE", help="the top's parasitics, given")
    parser.add_argument("--db-libs", action="append", metavar="CORNER=FILES", help="Liberty files for the database")
    parser.add_argument("--bank-netlist", type=Path)
    parser.add_argument("--bank-db", type=Path, help="database to write the bank's netlist from, in place of --bank-netlist")
    parser.add_argument("--bank-spef", action="append", metavar="CORNER=FILE")
    parser.add_argument("--banks", default="u_bank0 u_bank1 u_bank2 u_bank3", help="bank instances; none for one level alone")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC", help="modes, the first is the one of the clock figures")
    parser.add_argument("--libs", action="append", metavar="CORNER=FILES", help="cell and SRAM Liberty files of a corner")
    parser.add_argument("--cap-scale", action="append", metavar="CORNER=FACTOR", help="capacitance scale of the extracted top")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--clock-corners", default="slow fast",
                        help="corners whose clock figures are measured and judged, the first is the summary's")
    parser.add_argument("--max-insertion", type=float, default=5.1, help="ns")
    parser.add_argument("--max-skew", type=float, default=0.8, help="ns")
    parser.add_argument("--estimate", action="store_true", help="placement parasitics for the top; never a pass")
    parser.add_argument("--ideal-clocks", action="store_true", help="with --estimate, for a top without a clock tree")
    parser.add_argument("--physical-only", default="",
                        help="instances that the netlists leave out, whose pins in a SPEF file are skipped "
                             "(none by default, because the netlists written from the databases keep every diode)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    args = parser.parse_args()
    args.modes = pairs(args.mode, "--mode")
    args.libs = {corner: files.split() for corner, files in pairs(args.libs, "--libs").items()}
    args.db_libs = {corner: files.split() for corner, files in pairs(args.db_libs, "--db-libs").items()}
    args.top_spef = pairs(args.top_spef, "--top-spef")
    args.bank_spef = pairs(args.bank_spef, "--bank-spef")
    args.cap_scale = {corner: float(value) for corner, value in pairs(args.cap_scale, "--cap-scale").items()}
    args.banks = args.banks.split()
    args.clock_corners = args.clock_corners.split()
    if args.ideal_clocks and not args.estimate:
        raise SystemExit("flat: --ideal-clocks is for an estimate only")
    return args


# inputs

def need_file(path, what):
    if path is None:
        raise Fault(f"no {what} given")
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Fault(f"{what} {path} is missing or empty")
    return Path(path).resolve()


def check_inputs(args):
    """Resolve every input, and return the corners in order."""
    corners = list(args.libs)
    if not corners:
        raise Fault("no corner given (--libs)")
    if not args.modes:
        raise Fault("no mode given (--mode)")
    if not args.clock_corners:
        raise Fault("no corner for the clock figures (--clock-corners)")
    for corner in args.clock_corners:
        if corner not in corners:
            raise Fault(f"the clock figures' corner {corner} is not among {corners}")
    for corner in corners:
        if not args.libs[corner]:
            raise Fault(f"no Liberty file for the {corner} corner")
        args.libs[corner] = [need_file(lib, f"{corner} Liberty") for lib in args.libs[corner]]
    args.modes = {mode: need_file(sdc, f"{mode} constraints") for mode, sdc in args.modes.items()}
    if args.banks:
        if args.bank_db:
            args.bank_db = need_file(args.bank_db, "bank database")
        else:
            args.bank_netlist = need_file(args.bank_netlist, "bank netlist")
        for corner in corners:
            args.bank_spef[corner] = need_file(args.bank_spef.get(corner), f"{corner} bank parasitics")
    if args.estimate:
        if args.top_spef:
            raise Fault("an estimate takes the top's database, not its parasitics")
        args.top_db = need_file(args.top_db, "top database")
    elif len(args.top_spef) == len(corners):
        args.top_netlist = need_file(args.top_netlist, "top netlist")
    for corner in corners:
        if corner in args.top_spef:
            args.top_spef[corner] = need_file(args.top_spef[corner], f"{corner} top parasitics")
        else:
            args.top_db = need_file(args.top_db, f"top database (no {corner} top parasitics given)")
            if corner not in args.cap_scale:
                raise Fault(f"no capacitance scale for the {corner} corner (--cap-scale)")
            args.db_libs[corner] = [need_file(lib, f"{corner} database Liberty") for lib in args.db_libs.get(corner, [])]
            if not args.db_libs[corner]:
                raise Fault(f"no Liberty for the database at the {corner} corner (--db-libs)")
    need_file(SCRIPT, "timing script")
    return corners


# sessions

def run_session(args, name, env):
    """Run the timing script once, and return its log."""
    log = args.out / f"{name}.log"
    command = shlex.split(args.router) + [str(SCRIPT)]
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=args.out, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Fault(f"{name}: no end after {args.timeout} s (log {log})")
    except OSError as error:
        raise Fault(f"{name}: the router did not start: {error}")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        last = [line for line in text.splitlines() if line.strip()][-3:]
        raise Fault(f"{name}: the router ended with {result.returncode}: {' | '.join(last)}")
    errors = [line for line in text.splitlines() if "[ERROR" in line]
    if errors:
        raise Fault(f"{name}: {errors[0]}")
    say(f"{name} done in {time.time() - started:.0f} s")
    return text


def scale_spef(source, target, factor):
    """Copy a SPEF file with its capacitance unit scaled, as the bank's views are."""
    with open(source) as inp, open(target, "w") as out:
        for count, line in enumerate(inp):
            match = re.match(r"\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)", line)
            if match:
                out.write(f"*C_UNIT {float(match.group(1)) * factor:g} {match.group(2)}\n")
                break
            if count > 200:
                raise Fault(f"{source} has no *C_UNIT line in its header")
            out.write(line)
        else:
            raise Fault(f"{source} has no *C_UNIT line")
        while True:
            block = inp.read(1 << 22)
            if not block:
                break
            out.write(block)


def top_parasitics(args, corner, base_env):
    """Write the top's parasitics of one corner from its database, and return the file."""
    kind = "estimate" if args.estimate else "extracted"
    nominal = args.out / f"{args.top}_{kind}_{corner}_nominal.spef"
    env = dict(base_env, FLAT_STEP="parasitics", TOP_DB=str(args.top_db), SPEF_OUT=str(nominal),
               LIBS=" ".join(map(str, args.db_libs[corner])))
    args.top_netlist = args.out / f"{args.top}_{'placed' if args.estimate else 'routed'}.v"
    env["NETLIST_OUT"] = str(args.top_netlist)
    if args.estimate:
        env["ESTIMATE"] = "1"
    for name in ("LAYER_RC", "RCX_RULES", "PLATFORM_DIR"):
        if not env.get(name):
            raise Fault(f"{name} is not set for the top's parasitics")
    say(f"{kind} parasitics of {args.top} at the {corner} corner from {args.top_db}")
    run_session(args, f"parasitics_{corner}", env)
    need_file(nominal, f"{corner} top parasitics")
    spef = args.out / f"{args.top}_{kind}_{corner}.spef"
    scale_spef(nominal, spef, args.cap_scale[corner])
    nominal.unlink()
    return spef


def spef_mismatches(text, physical_only):
    """Return the skipped pins of physical-only cells, and every other line where a SPEF file and the netlist differ."""
    skipped = 0
    other = []
    for line in text.splitlines():
        if "[WARNING" not in line or ".spef:" not in line:
            continue
        match = SPEF_PIN.search(line)
        if match and fnmatch.fnmatchcase(match.group(3).split("/")[-1], physical_only):
            skipped += match.group(2) == "pin"
        else:
            other.append(line.split("] ", 1)[-1])
    return skipped, other


def parse_session(text, name, physical_only):
    """Return the figures of one timing session."""
    figures = {}
    for line in text.splitlines():
        if line.startswith("flat: "):
            key, _, value = line[6:].partition(" ")
            figures[key] = value.strip()
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise Fault(f"{name}: the log lacks {', '.join(missing)}")
    result = {}
    try:
        for key in ("setup_slack", "setup_tns", "hold_slack", "hold_tns"):
            result[key] = float(figures[key])
        result["unannotated"] = int(figures["unannotated"].split()[0])
        result["unannotated_nets"] = figures["unannotated"].split()[1:]
        result["unclocked"] = int(figures["unclocked"].split()[0])
        result["unclocked_pins"] = figures["unclocked"].split()[1:]
        result["sinks"] = int(figures["sinks"].split()[0])
        result["cells"] = int(figures["linked"].split(",")[1].split()[0])
    except (ValueError, IndexError):
        raise Fault(f"{name}: a figure line does not parse")
    result["worst"] = worst_endpoints(text)
    result["skipped_pins"], result["spef_mismatches"] = spef_mismatches(text, physical_only)
    return result


def worst_endpoints(text):
    """Return the worst endpoint of setup and of hold, from the end-point tables."""
    worst = {}
    side = None
    group = None
    for line in text.splitlines():
        header = re.match(r"^(max_delay/setup|min_delay/hold) group (.+)$", line)
        if header:
            side = "setup" if header.group(1).startswith("max") else "hold"
            group = header.group(2)
            continue
        match = ENDPOINT.match(line.strip()) if side else None
        if match:
            slack = float(match.group(5))
            if side not in worst or slack < worst[side]["slack_ns"]:
                worst[side] = {"endpoint": match.group(1), "group": group, "slack_ns": slack}
    return worst


def read_sinks(path):
    """Return every sink as (pin, cell, macro, early, late)."""
    sinks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            pin, cell, macro, early, late = words[0], words[1], words[2] == "1", float(words[3]), float(words[4])
        except (ValueError, IndexError):
            raise Fault(f"{path}:{number} does not parse")
        sinks.append((pin, cell, macro, early, late))
    return sinks


def clock_figures(sinks, banks):
    """Return the insertion and skew of the clock, taking each sink midway between early and late."""
    arrivals = sorted(((early + late) / 2, pin) for pin, cell, macro, early, late in sinks)
    levels = {"top": [0, 0]}
    for bank in banks:
        levels[bank] = [0, 0]
    for pin, cell, macro, early, late in sinks:
        level = pin.split("/")[0] if pin.split("/")[0] in banks else "top"
        levels[level][1 if macro else 0] += 1
    return {
        "insertion_ns": arrivals[-1][0],
        "skew_ns": arrivals[-1][0] - arrivals[0][0],
        "latest": [{"pin": pin, "arrival_ns": time} for time, pin in arrivals[:-6:-1]],
        "earliest": [{"pin": pin, "arrival_ns": time} for time, pin in arrivals[:5]],
        "mean_ns": sum(time for time, pin in arrivals) / len(arrivals),
        "early_min_ns": min(early for pin, cell, macro, early, late in sinks),
        "late_max_ns": max(late for pin, cell, macro, early, late in sinks),
        "levels": {level: {"registers": counts[0], "macros": counts[1]} for level, counts in levels.items()},
    }


# judgement

def judge(args, sessions, clocks, faults):
    misses = []
    for session in sessions:
        label = f"{session['mode']} {session['corner']}"
        if session.get("failed"):
            continue
        for side in ("setup", "hold"):
            slack = session[f"{side}_slack"]
            if abs(slack) > NO_PATH:
                faults.append(f"{label}: no {side} path was timed")
            elif slack < 0:
                misses.append(f"{label}: {side} slack {slack:.3f} ns")
        if session["unannotated"]:
            faults.append(f"{label}: {session['unannotated']} loaded nets without parasitics, such as "
                          f"{' '.join(session['unannotated_nets'][:3])}")
        if session["spef_mismatches"]:
            faults.append(f"{label}: {len(session['spef_mismatches'])} SPEF lines do not match the netlist, such as "
                          f"{session['spef_mismatches'][0]}")
        if session["unclocked"]:
            faults.append(f"{label}: {session['unclocked']} sinks of {args.clock} without an arrival, such as "
                          f"{' '.join(session['unclocked_pins'][:3])}")
        if session["sinks"] == 0:
            faults.append(f"{label}: no sink of {args.clock}")
    if args.ideal_clocks:
        return misses
    for corner in args.clock_corners:
        clock = clocks.get(corner)
        if clock is None:
            if not faults:
                faults.append(f"the clock figures of the {corner} corner were not measured")
            continue
        counts = {level: clock["levels"][level] for level in args.banks}
        if args.banks and len({(c["registers"], c["macros"]) for c in counts.values()}) != 1:
            faults.append(f"{corner}: the bank instances have different sinks: {counts}")
        if any(c["registers"] == 0 or c["macros"] == 0 for c in counts.values()):
            faults.append(f"{corner}: a bank instance has no register or no SRAM sink: {counts}")
        if clock["insertion_ns"] > args.max_insertion:
            misses.append(f"{args.clock} insertion {clock['insertion_ns']:.3f} ns over {args.max_insertion} ns "
                          f"at the {corner} corner")
        if clock["skew_ns"] > args.max_skew:
            misses.append(f"{args.clock} skew {clock['skew_ns']:.3f} ns over {args.max_skew} ns at the {corner} corner")
    return misses


# report

def clock_report(args, corner, clock):
    lines = ["", f"Clock {args.clock}, {next(iter(args.modes))} mode, {corner} corner", ""]
    if clock is None:
        return lines + ["  not measured" + (" (ideal clocks)" if args.ideal_clocks else "")]
    register_count = sum(level["registers"] for level in clock["levels"].values())
    macro_count = sum(level["macros"] for level in clock["levels"].values())
    lines.append(f"  sinks           {register_count} registers and {macro_count} SRAM clock pins")
    for level, counts in clock["levels"].items():
        lines.append(f"    {level:<13} {counts['registers']} registers, {counts['macros']} SRAMs")
    lines.append(f"  insertion       {clock['insertion_ns']:.3f} ns (limit {args.max_insertion} ns)")
    lines.append(f"  skew            {clock['skew_ns']:.3f} ns (limit {args.max_skew} ns)")
    lines.append(f"  mean arrival    {clock['mean_ns']:.3f} ns")
    lines.append(f"  derated range   {clock['early_min_ns']:.3f} early to {clock['late_max_ns']:.3f} ns late")
    lines.append("  latest sinks")
    lines += [f"    {sink['arrival_ns']:.3f}  {sink['pin']}" for sink in clock["latest"]]
    lines.append("  earliest sinks")
    lines += [f"    {sink['arrival_ns']:.3f}  {sink['pin']}" for sink in clock["earliest"]]
    return lines


def clock_summary(args, corner, clocks):
    if corner not in clocks:
        return None
    return dict(clocks[corner], name=args.clock, mode=next(iter(args.modes)), corner=corner)


def write_report(args, corners, sessions, clocks, faults, misses, result, inputs):
    lines = [f"Flat timing of {args.top}" + (f", {' '.join(args.banks)} read from the bank's netlist" if args.banks else ""),
             "", f"Result: {RESULT_NAMES[result]}"]
    if args.estimate:
        lines.append("ESTIMATE: the top's parasitics come from its placement"
                     + (" and its clocks are ideal" if args.ideal_clocks else "") + ". This is never a pass.")
    lines += ["", "Inputs"]
    lines += [f"  {name:<22} {value}" for name, value in inputs.items()]
    lines += ["", "Slack (ns)", "",
              f"  {'mode':<6} {'corner':<6} {'setup':>9} {'setup TNS':>11} {'hold':>9} {'hold TNS':>11}"]
    for session in sessions:
        if session.get("failed"):
            lines.append(f"  {session['mode']:<6} {session['corner']:<6} {'not timed':>9}")
            continue
        lines.append(f"  {session['mode']:<6} {session['corner']:<6} {session['setup_slack']:>9.3f} "
                     f"{session['setup_tns']:>11.3f} {session['hold_slack']:>9.3f} {session['hold_tns']:>11.3f}")
    skipped = max((session.get("skipped_pins", 0) for session in sessions), default=0)
    if skipped:
        lines += ["", f"The SPEF files name {skipped} pins of physical-only cells ({args.physical_only}) that the "
                  "netlists leave out. Their pin capacitance is not counted."]
    lines += ["", "Worst endpoints", ""]
    for session in sessions:
        for side, worst in sorted(session.get("worst", {}).items(), reverse=True):
            lines.append(f"  {session['mode']} {session['corner']} {side}: {worst['endpoint']} "
                         f"({worst['group']}) {worst['slack_ns']:.3f} ns")
    for corner in args.clock_corners:
        lines += clock_report(args, corner, clocks.get(corner))
    if misses:
        lines += ["", "Limits missed", ""] + [f"  {miss}" for miss in misses]
    if faults:
        lines += ["", "Faults (the check could not be made)", ""] + [f"  {fault}" for fault in faults]
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    summary = {
        "result": RESULT_NAMES[result].lower(),
        "passed": result == PASS,
        "estimate": args.estimate,
        "ideal_clocks": args.ideal_clocks,
        "top": args.top,
        "banks": args.banks,
        "inputs": inputs,
        "limits": {"setup_slack_ns": 0.0, "hold_slack_ns": 0.0,
                   "clock_insertion_ns": args.max_insertion, "clock_skew_ns": args.max_skew},
        "sessions": [{key: value for key, value in session.items() if key not in ("unannotated_nets", "unclocked_pins", "spef_mismatches")}
                     for session in sessions],
        "clock": clock_summary(args, args.clock_corners[0], clocks),
        "clocks": [clock_summary(args, corner, clocks) for corner in args.clock_corners],
        "misses": misses,
        "faults": faults,
    }
    (args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    return lines


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    args.out = args.out.resolve()
    for stale in ("report.txt", "summary.json"):
        (args.out / stale).unlink(missing_ok=True)
    base_env = dict(os.environ)
    faults = []
    sessions = []
    clocks = {}
    inputs = {}
    corners = []
    try:
        corners = check_inputs(args)
        top_spef = {}
        for corner in corners:
            top_spef[corner] = args.top_spef.get(corner) or top_parasitics(args, corner, base_env)
        args.top_netlist = need_file(args.top_netlist, "top netlist")
        inputs["top netlist"] = str(args.top_netlist) + (f" (from {args.top_db})" if args.top_db else "")
        if args.banks and args.bank_db:
            args.bank_netlist = args.out / "bank_routed.v"
            say(f"bank netlist from {args.bank_db}")
            run_session(args, "bank_netlist", dict(base_env, FLAT_STEP="netlist", DB_IN=str(args.bank_db),
                                                   NETLIST_OUT=str(args.bank_netlist)))
            args.bank_netlist = need_file(args.bank_netlist, "bank netlist")
        for corner in corners:
            source = "given" if corner in args.top_spef else f"from {args.top_db}"
            inputs[f"top SPEF {corner}"] = f"{top_spef[corner]} ({source})"
        if args.banks:
            inputs["bank netlist"] = str(args.bank_netlist) + (f" (from {args.bank_db})" if args.bank_db else "")
            for corner in corners:
                inputs[f"bank SPEF {corner}"] = str(args.bank_spef[corner])
        for mode, sdc in args.modes.items():
            inputs[f"constraints {mode}"] = str(sdc)
    except Fault as fault:
        faults.append(str(fault))

    if not faults:
        first_mode = next(iter(args.modes))
        for mode, sdc in args.modes.items():
            for corner in corners:
                name = f"{mode}_{corner}"
                sinks_file = args.out / f"{name}.sinks"
                sinks_file.unlink(missing_ok=True)
                env = dict(base_env, FLAT_STEP="timing", TOP=args.top, MODE=mode, CORNER=corner, CLOCK=args.clock,
                           LIBS=" ".join(map(str, args.libs[corner])), TOP_NETLIST=str(args.top_netlist),
                           TOP_SPEF=str(top_spef[corner]), SDC=str(sdc), SINKS_OUT=str(sinks_file),
                           BANKS=" ".join(args.banks), BANK_NETLIST=str(args.bank_netlist or ""),
                           BANK_SPEF=str(args.bank_spef.get(corner, "")))
                if args.ideal_clocks:
                    env["IDEAL_CLOCKS"] = "1"
                say(f"timing {mode} mode at the {corner} corner")
                session = {"mode": mode, "corner": corner}
                try:
                    session.update(parse_session(run_session(args, name, env), name, args.physical_only))
                    say(f"{name}: setup {session['setup_slack']:.3f} ns (TNS {session['setup_tns']:.3f}), "
                        f"hold {session['hold_slack']:.3f} ns (TNS {session['hold_tns']:.3f}), {session['sinks']} sinks")
                    if mode == first_mode and corner in args.clock_corners and not args.ideal_clocks:
                        clock = clocks[corner] = clock_figures(read_sinks(sinks_file), args.banks)
                        say(f"{args.clock} at the {corner} corner: insertion {clock['insertion_ns']:.3f} ns, "
                            f"skew {clock['skew_ns']:.3f} ns")
                except Fault as fault:
                    faults.append(str(fault))
                    session["failed"] = True
                sessions.append(session)

    misses = judge(args, sessions, clocks, faults)
    if faults:
        result = FAULT
    elif misses:
        result = MISSED
    elif args.estimate:
        result = ESTIMATE
    else:
        result = PASS
    lines = write_report(args, corners, sessions, clocks, faults, misses, result, inputs)
    print("\n".join(lines), flush=True)
    say(f"{RESULT_NAMES[result]}, report {args.out / 'report.txt'}")
    return result


if __name__ == "__main__":
    sys.exit(main())
