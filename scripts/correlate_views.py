#!/usr/bin/env python3
# Port slacks of a timing view against sign-off

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
UNTIMED = 1e20
SHARE = 0.05


def log(message):
    print(f"correlate_views: {message}", flush=True)


def fail(message):
    sys.exit(f"correlate_views: error: {message}")


def declarations(netlist, module):
    """Port declarations of the module, as (direction, range, name)."""
    text = netlist.read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        fail(f"no module {module} in {netlist}")
    body = text[start:text.find("endmodule", start)]
    return re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", body, re.M)


def write_wrapper(netlist, level, path):
    """A top with the level's ports and one instance of its view."""
    ports = declarations(netlist, level)
    lines = [f"module {level}_view ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {bus}{name};" for direction, bus, name in ports]
    lines.append(f"  {level} u_view ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return ports


def view_sdc(source, path):
    """The mode's constraints less the lines that name the level's inner cells and pins."""
    kept = []
    dropped = 0
    skipping = False
    for line in source.read_text().splitlines():
        if skipping or re.search(r"get_pins|get_cells", line):
            skipping = line.rstrip().endswith("\\")
            dropped += 1
            continue
        kept.append(line)
    path.write_text("\n".join(kept) + "\n")
    return dropped


def signoff_facts(folder):
    """Reference latencies, derates, periods, port delays and slacks of one sign-off session."""
    effective = (folder / "effective.sdc").read_text()
    references = {}
    for clock, pin in re.findall(r"set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]",
                                 effective):
        references.setdefault(clock, pin)
    derates = {side: float(value) for side, value in
               re.findall(r"set_timing_derate -(early|late)(?: -\w+)* (\S+)", effective)}
    periods = {clock: float(period) for clock, period in
               re.findall(r"create_clock -name (\S+) -period (\S+)", effective)}
    budgets = {}
    for _, value, clock, port in re.findall(
            r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]", effective):
        budgets[port] = (clock, float(value))

    sinks = {}
    slacks = {}
    with (folder / "sta.tsv").open() as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                sinks[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "slack":
                slacks.setdefault(fields[1], []).append((float(fields[4]), fields[5], fields[6]))
    latency = {}
    for clock, pin in references.items():
        if (clock, pin) not in sinks:
            fail(f"{folder}: no clock arrival for the reference pin {pin}")
        latency[clock] = sinks[(clock, pin)]
    spread = {}
    for (clock, _), value in sinks.items():
        low, high = spread.get(clock, (value, value))
        spread[clock] = (min(low, value), max(high, value))
    return latency, derates, periods, budgets, slacks, spread


def port_slacks_signoff(slacks, ports):
    """Worst slack of each port: at an output the path that ends there, at an input the worst
    endpoint path that starts there."""
    found = {"max": {}, "min": {}}
    for side in ("max", "min"):
        for value, end, start in slacks.get(side, []):
            for name in (end, start):
                if name in ports:
                    found[side][name] = min(value, found[side].get(name, UNTIMED))
    return found


def group_of(name):
    return name.split("_")[0].split("[")[0]


def main():
    parser = argparse.ArgumentParser(description="Time a level's Liberty views with its port budgets and compare with sign-off.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of the level's hand-off views")
    parser.add_argument("--signoff", required=True, help="--out folder of a sign-off run with the slack check")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, the sign-off mode's constraints")
    parser.add_argument("--cell-lib", action="append", required=True, help="CORNER=FILE, standard cells for the drivers")
    parser.add_argument("--lib-name", default="{level}_{mode}_{corner}.lib",
                        help="name of each view in --views, from level, mode and corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    args = parser.parse_args()

    views = Path(args.views)
    signoff = Path(args.signoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().parent / "time_view.tcl"
    cell_libs = dict(item.split("=", 1) for item in args.cell_lib)
    modes = dict(item.split("=", 1) for item in args.sdc)

    wrapper = out / f"{args.level}_view.v"
    ports = write_wrapper(views / f"{args.level}.v", args.level, wrapper)
    log(f"{args.level}: wrapper with {len(ports)} port declarations")

    rows = []
    for mode, sdc in modes.items():
        constraints = out / f"{mode}.sdc"
        dropped = view_sdc(Path(sdc), constraints)
        log(f"{mode}: {sdc} less {dropped} lines on inner cells and pins")
        for corner, name in CORNERS.items():
            session = signoff / "timing" / mode / name
            if not (session / "sta.tsv").is_file():
                fail(f"no sign-off session in {session}")
            latency, derates, periods, budgets, slacks, spread = signoff_facts(session)

            # time the view, once to find the clocks at its clock pins and once with the budgets
            environment = dict(os.environ, LIBS=cell_libs[corner], VIEW_LIB=str(views / args.lib_name.format(level=args.level, mode=mode, corner=corner)),
                               WRAPPER=str(wrapper), WRAPPER_TOP=f"{args.level}_view", SDC=str(constraints),
                               MODE=mode, CORNER=corner)
            environment.pop("SCAN_INPUTS_FREE", None)
            arrivals = out / f"{mode}_{corner}_clocks.txt"
            run = subprocess.run(args.sta.split() + [str(script)], env=dict(environment, ARRIVALS_OUT=str(arrivals)),
                                 capture_output=True, text=True)
            if run.returncode != 0 or not arrivals.is_file():
                (out / f"{mode}_{corner}.log").write_text(run.stdout + run.stderr)
                fail(f"{mode} {corner}: the clock session failed, see {out / f'{mode}_{corner}.log'}")
            at_pin = {line.split()[0]: line.split()[1:3] for line in arrivals.read_text().splitlines()}
            result = out / f"{mode}_{corner}.tsv"
            environment.update(REFERENCE_LATENCY=" ".join(f"{clock} {value}" for clock, value in latency.items()),
                               PIN_ARRIVAL=" ".join(f"{clock} {{{' '.join(at_pin[clock])}}}" for clock in latency),
                               EARLY_DERATE=str(derates.get("early", 1.0)), LATE_DERATE=str(derates.get("late", 1.0)),
                               SLACKS_OUT=str(result))
            run = subprocess.run(args.sta.split() + [str(script)], env=environment, capture_output=True, text=True)
            (out / f"{mode}_{corner}.log").write_text(run.stdout + run.stderr)
            if run.returncode != 0 or not result.is_file():
                fail(f"{mode} {corner}: the view session failed, see {out / f'{mode}_{corner}.log'}")
            summary = [line for line in run.stdout.splitlines() if line.startswith("time_view:")]
            log(f"{summary[-1] if summary else mode + ' ' + corner}, reference "
                + ", ".join(f"{clock} {value:.3f} ns" for clock, value in latency.items()))

            view = {"max": {}, "min": {}}
            directions = {}
            for line in result.read_text().splitlines():
                port, direction, setup, hold = line.split("\t")
                directions[port] = direction
                for side, value in (("max", setup), ("min", hold)):
                    number = float(value) if re.fullmatch(r"[-+\d.eE]+", value) else UNTIMED
                    if abs(number) < UNTIMED:
                        view[side][port] = number
            reference = port_slacks_signoff(slacks, set(directions))

            # worst of each port group, and the share of the time inside the level that it may differ by
            groups = sorted({(group_of(port), directions[port]) for port in directions})
            for group, direction in groups:
                members = [port for port in directions if group_of(port) == group and directions[port] == direction]
                for side in ("max", "min"):
                    mine = [view[side][port] for port in members if port in view[side]]
                    theirs = [reference[side][port] for port in members if port in reference[side]]
                    if not mine and not theirs:
                        continue
                    clocks = {budgets[port][0] for port in members if port in budgets}
                    clock = sorted(clocks)[0] if clocks else next(iter(periods))
                    if side == "max":
                        inside = min(periods[clock] - budgets[port][1] for port in members if port in budgets) \
                            if any(port in budgets for port in members) else periods[clock]
                    else:
                        inside = latency.get(clock, 0.0)
                    limit = SHARE * inside
                    mine_worst = min(mine) if mine else None
                    theirs_worst = min(theirs) if theirs else None
                    difference = None if mine_worst is None or theirs_worst is None else mine_worst - theirs_worst
                    verdict = "unmatched" if difference is None else ("ok" if abs(difference) <= limit else "DIFFERS")
                    rows.append({"mode": mode, "corner": corner, "group": f"{group}_* {direction}",
                                 "check": "setup" if side == "max" else "hold", "ports": len(members),
                                 "view": mine_worst, "signoff": theirs_worst, "difference": difference,
                                 "limit": round(limit, 4), "verdict": verdict})

            # clock insertion of the view against sign-off's register arrivals
            for clock, (low, high) in sorted(spread.items()):
                log(f"{mode} {corner}: sign-off's {clock} arrivals at the registers {low:.3f} to {high:.3f} ns")

    table = out / "correlation.csv"
    with table.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else value) for key, value in row.items()})
    log(f"wrote {table}, {len(rows)} rows")

    for row in rows:
        if row["verdict"] != "ok":
            shown = {key: (f"{value:.3f}" if isinstance(value, float) else value) for key, value in row.items()}
            log(f"{shown['verdict']}: {shown['mode']} {shown['corner']} {shown['group']} {shown['check']}: "
                f"view {shown['view']}, sign-off {shown['signoff']}, limit {shown['limit']}")
    differing = [row for row in rows if row["verdict"] != "ok"]
    log(f"{len(rows) - len(differing)} of {len(rows)} group slacks within {SHARE:.0%} of the time inside the level")
    if differing:
        sys.exit(1)


if __name__ == "__main__":
    main()
