#!/usr/bin/env python3
# Power breakdown of sign-off runs

import argparse
import csv
import importlib.util
import json
import math
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CLASSES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
KINDS = ["flops", "clock gates", "SRAM", "rest"]
REGISTER_FIELDS = ["group", "clock", "state", "flops", "power_mw", "q_per_cycle", "clock_edges_per_cycle", "dffe",
                   "behind_gate"]

# Cells that the layout inserted carry the name of their step, unless they are in hierarchy.
STEP_GROUPS = [
    ("clkbuf", "clock tree"), ("clock_", "clock tree"), ("rebuffer", "rebuffer"), ("hold", "hold buffers"),
    ("input", "input buffers"), ("output", "output buffers"), ("fanout", "fanout buffers"),
    ("load_slew", "slew buffers"), ("max_cap", "capacitance buffers"), ("remap", "remapped logic"),
    ("eco_", "ECO cells"), ("scan_lockup", "scan lockup latches"),
]

# Bound into each SRAM macro: one line whenever its enables at a clock edge differ from the last edge's.
SRAM_PROBE = """module power_sram_probe #(parameter string CELL = "") (input logic clk, men, wen, ren);
  longint edges = 0;
  longint first_ps = -1;
  longint last_ps = 0;
  logic [2:0] state = 3'bxxx;

  always @(posedge clk) begin
    last_ps = longint'($realtime * 1000.0 + 0.5);
    if (first_ps < 0)
      first_ps = last_ps;
    edges++;
    if ({men, wen, ren} !== state) begin
      state = {men, wen, ren};
      $display("POWER_SRAM %m %s %0d %b", CELL, last_ps, state);
    end
  end

  final $display("POWER_SRAM_END %m %0d %0d %0d", edges, first_ps, last_ps);
endmodule
"""
SRAM_BIND = ('bind {cell} power_sram_probe #("{cell}") u_power_probe '
             '(.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));\n')


def fail(message):
    print(f"power breakdown: {message}", flush=True)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is no number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not finite")
    return value


# read report.json
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"{path}: power check is {power.get('status')}")
    figures = {}
    for name in CLASSES:
        figure = power.get("figures", {}).get(name)
        if figure is None or figure.get("value") is None:
            fail(f"{path} has no figure {name}")
        figures[name] = float(figure["value"])
    clocks = {}
    for item in power.get("items", []):
        match = re.fullmatch(r"period/(\S+)", item.get("name", ""))
        if match:
            stated = re.search(r"runs \S+ at ([0-9.]+) ns", item.get("text", ""))
            if not stated:
                fail(f"{path}: unparsed item {item}")
            clocks[match.group(1)] = float(stated.group(1))
    if not clocks:
        fail(f"{path}: no clock period among the power items")
    return {"name": report.get("name"), "figures": figures, "clocks": clocks, "notes": power.get("notes", [])}


# read power/instances.tsv
def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{index}: unparsed line {line!r}")
        values = [number(field, f"{path}:{index}") for field in fields[2:]]
        rows.append({"name": fields[0], "cell": fields[1], "internal": values[0], "switching": values[1],
                     "leakage": values[2], "total": values[3]})
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# read activity/activity.tcl
def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"missing {path}")
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    footer = False
    for index, line in enumerate(path.read_text().splitlines(), start=1):
        if footer or not line.strip():
            continue
        match = pattern.fullmatch(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), f"{path}:{index}"), number(match.group(3), f"{path}:{index}"))
        elif line.startswith("foreach {objects setter}"):
            # skip sign-off's loop at the end
            footer = True
        else:
            fail(f"{path}:{index}: unparsed line {line!r}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def unit_of(name, cell, blocks):
    if cell in blocks:
        return "hard blocks"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "fill cells"
    if "antenna" in cell:
        return "antenna diodes"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if "." in name:
        return name.split(".")[0]
    for prefix, group in STEP_GROUPS:
        if name.startswith(prefix) and kind_of(cell) == "rest":
            return group
    if re.fullmatch(r"_\d+_", name):
        return "synthesized logic, flat names"
    return "top level"


def kind_of(cell):
    if "sdfrbpq" in cell:
        return "flops"
    if "lgcp" in cell:
        return "clock gates"
    if cell.startswith("RM_IHPSG13_1P_"):
        return "SRAM"
    return "rest"


# sum each unit by kind
def unit_table(label, report, rows, blocks):
    units = defaultdict(lambda: {"cells": 0, **{kind: 0.0 for kind in KINDS}})
    listed = sum(row["total"] for row in rows) * 1e3
    for row in rows:
        unit = units[unit_of(row["name"], row["cell"], blocks)]
        unit["cells"] += 1
        unit[kind_of(row["cell"])] += row["total"] * 1e3

    # A hard block has no power of its own in the table, and sign-off adds its own run's figure as macro power.
    block_count = sum(1 for row in rows if row["cell"] in blocks)
    if block_count:
        if any(row["total"] != 0.0 for row in rows if row["cell"] in blocks):
            fail(f"{label}: a hard block has power in instances.tsv")
        sram = sum(row["total"] for row in rows if kind_of(row["cell"]) == "SRAM") * 1e3
        units["hard blocks"]["rest"] = report["figures"]["macro_power_mw"] - sram
        listed += units["hard blocks"]["rest"]
        names = sorted({row["cell"] for row in rows if row["cell"] in blocks})
        units[f"hard blocks ({', '.join(names)})"] = units.pop("hard blocks")

    total = report["figures"]["power_mw"]
    if abs(listed / total - 1) > 1e-4:
        fail(f"{label}: the instances add up to {listed:.4f} mW, report.json gives {total:.4f} mW")
    table = []
    for name, unit in units.items():
        power = sum(unit[kind] for kind in KINDS)
        table.append({"unit": name, "cells": unit["cells"], **{kind: unit[kind] for kind in KINDS},
                      "power_mw": power, "share_pct": 100 * power / total})
    table.sort(key=lambda entry: -entry["power_mw"])
    table.append({"unit": "total", "cells": len(rows), **{kind: sum(entry[kind] for entry in table) for kind in KINDS},
                  "power_mw": listed, "share_pct": 100 * listed / total})
    return table


def group_name(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


# map clock nets to their drivers
def read_clock_drivers(folder):
    path = folder / "layout" / "final.v"
    if not path.is_file():
        fail(f"missing {path}")
    drivers = {}
    pins_of = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in instance.finditer(path.read_text()):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {name: value.strip().lstrip("\\") for name, value in pin.findall(match.group(3))}
        name = match.group(2).lstrip("\\")
        pins_of[name] = pins
        if "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = (name, pins["CLK"], True)
        elif set(pins) in ({"A", "X"}, {"A", "Y"}):
            drivers[pins.get("X", pins.get("Y"))] = (name, pins["A"], False)
    if not pins_of:
        fail(f"{path}: no instance parsed")
    return drivers, pins_of


def trace_clock(flop, pins_of, drivers, ports):
    if flop not in pins_of or "CLK" not in pins_of[flop]:
        fail(f"no clock pin of {flop} in the netlist")
    net = pins_of[flop]["CLK"]
    gates = 0
    for _ in range(1000):
        if net in ports:
            return net, gates
        if net not in drivers:
            fail(f"the clock of {flop} stops at net {net}, which no buffer, inverter or clock gate drives")
        _, net, gate = drivers[net]
        gates += gate
    fail(f"the clock of {flop} runs in a loop")


# group flops by register
def register_table(label, folder, report, rows, activity):
    clocks = {port: 2e9 / period for port, period in report["clocks"].items()}
    for port, rate in clocks.items():
        if port not in activity:
            fail(f"{label}: no activity for the clock port {port}")
        measured = activity[port][0]
        if abs(measured / rate - 1) > 0.01:
            fail(f"{label}: {port} toggles {measured:.4g}/s, its period gives {rate:.4g}/s")
        clocks[port] = measured
    drivers, pins_of = read_clock_drivers(folder)
    groups = {}
    for row in rows:
        if kind_of(row["cell"]) != "flops":
            continue
        pins = [f"{row['name']}.CLK", f"{row['name']}.Q"]
        for pin in pins:
            if pin not in activity:
                fail(f"{label}: no activity for {pin}")
        clock_rate, q_rate = activity[pins[0]][0], activity[pins[1]][0]
        clock, gates = trace_clock(row["name"], pins_of, drivers, clocks)
        if clock_rate > clocks[clock] * 1.005:
            fail(f"{label}: {pins[0]} toggles faster than {clock}")
        state = "free" if clock_rate > clocks[clock] * 0.995 else "gated"
        period = 2 / clocks[clock]
        key = (group_name(row["name"]), state)
        group = groups.setdefault(key, {"group": key[0], "clock": clock, "state": state, "flops": 0, "gated": 0,
                                        "power_mw": 0.0, "q_toggles": 0.0, "clock_toggles": 0.0, "dffe": 0})
        if group["clock"] != clock:
            fail(f"{label}: register {key[0]} has flops on {group['clock']} and on {clock}")
        group["flops"] += 1
        group["gated"] += gates > 0
        group["power_mw"] += row["total"] * 1e3
        group["q_toggles"] += q_rate * period
        group["clock_toggles"] += clock_rate * period / 2
        group["dffe"] += "$_DFFE_" in row["name"]

    def share(count, whole):
        return "yes" if count == whole else "no" if count == 0 else f"{count} of {whole}"

    table = []
    for group in groups.values():
        count = group["flops"]
        table.append({"group": group["group"], "clock": group["clock"], "state": group["state"], "flops": count,
                      "power_mw": group["power_mw"], "q_per_cycle": group["q_toggles"] / count,
                      "clock_edges_per_cycle": group["clock_toggles"] / count,
                      "dffe": share(group["dffe"], count), "behind_gate": share(group["gated"], count)})
    table.sort(key=lambda entry: -entry["power_mw"])
    return table


def sram_table(label, folder, rows, activity, counts):
    energy = read_clock_energy(folder)
    table = []
    for row in rows:
        if kind_of(row["cell"]) != "SRAM":
            continue
        duty = {}
        for pin in ["A_MEN", "A_WEN", "A_REN", "A_CLK"]:
            name = f"{row['name']}.{pin}"
            if name not in activity:
                fail(f"{label}: no activity for {name}")
            duty[pin] = activity[name][1]
        if row["cell"] not in energy:
            fail(f"{label}: no Liberty of {row['cell']} in {folder / 'power'}")
        simulated = counts.get(label, {}).get(row["name"])
        clock_rate = activity[f"{row['name']}.A_CLK"][0]
        independent, exact = clock_pin_power(energy[row["cell"]], duty, clock_rate,
                                             simulated["states"] if simulated else None)
        if independent > row["internal"] * 1e3:
            fail(f"{label}: {row['name']} clock-pin power {independent:.4f} mW is above its internal power")
        entry = {"macro": row["name"], "cell": row["cell"], "power_mw": row["total"] * 1e3,
                 "men_duty": duty["A_MEN"], "ren_duty": duty["A_REN"], "wen_duty": duty["A_WEN"],
                 "read_product": duty["A_MEN"] * (1 - duty["A_WEN"]) * duty["A_REN"],
                 "write_product": duty["A_MEN"] * duty["A_WEN"] * (1 - duty["A_REN"]),
                 "clock_pin_mw": independent}
        if simulated:
            entry.update({"sim_selects": simulated["selects"], "sim_reads": simulated["reads"],
                          "sim_writes": simulated["writes"], "clock_pin_sim_mw": exact})
        table.append(entry)
    table.sort(key=lambda entry: entry["macro"])
    return table


# read SRAM clock-pin energy by enable state
def read_clock_energy(folder):
    energy = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text(errors="replace")
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.MULTILINE)
        if not cell or not cell.group(1).startswith("RM_IHPSG13_1P_"):
            continue
        if not re.search(r"capacitive_load_unit\s*\(1,\s*pf\)", text) or \
                not re.search(r'voltage_unit\s*:\s*"1V"', text):
            fail(f"{path}: energy is not in pJ")
        start = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{", text)
        if not start:
            fail(f"{path}: no pin A_CLK")
        depth, end = 0, start.end() - 1
        for end in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        block = text[start.end():end]
        groups = re.findall(r'internal_power\s*\(\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*'
                            r'rise_power\s*\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)\s*;\s*\}\s*'
                            r'fall_power\s*\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)\s*;\s*\}\s*\}', block)
        if not groups or len(groups) != block.count("internal_power"):
            fail(f"{path}: unparsed internal power of A_CLK")
        table = []
        for when, rise, fall in groups:
            terms = {}
            for term in when.split("&"):
                match = re.fullmatch(r"\s*(!?)\s*(A_MEN|A_WEN|A_REN)\s*", term)
                if not match:
                    fail(f"{path}: unparsed condition {when!r}")
                terms[match.group(2)] = match.group(1) != "!"
            table.append((terms, number(rise.strip('" '), str(path)) + number(fall.strip('" '), str(path))))
        energy[cell.group(1)] = table
    return energy


# Sign-off weighs each when condition of the clock pin by the product of the enables' duties, as if they were
# independent. The simulated states give each condition's real share, so both are returned.
def clock_pin_power(table, duty, clock_rate, states=None):
    independent = simulated = 0.0
    for terms, picojoules in table:
        chance = 1.0
        for pin, high in terms.items():
            chance *= duty[pin] if high else 1 - duty[pin]
        independent += chance * picojoules
        if states is not None:
            key = "".join("1" if terms.get(pin, False) else "0" for pin in ["A_MEN", "A_WEN", "A_REN"])
            if len(terms) != 3:
                fail(f"condition {terms} does not name every enable")
            simulated += states.get(key, 0.0) * picojoules
    # count one rise and one fall a period
    scale = clock_rate / 2 * 1e-12 * 1e3
    return independent * scale, (simulated * scale if states is not None else None)


def load_run_bench(root):
    spec = importlib.util.spec_from_file_location("run_bench", root / "scripts" / "run_bench.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# simulate the workload on the RTL
def simulate(root, config, command, out):
    settings = tomllib.loads((root / config).read_text())
    design = json.loads((root / settings["design"]).read_text())
    workload = settings.get("power", {}).get("workload")
    if not workload:
        fail(f"{config} names no power workload")
    runs = [plusargs for plusargs in design["bench"]["plusargs"]
            if plusargs.replace("+", "").replace(" ", ",") == workload or plusargs == workload]
    if len(runs) != 1:
        fail(f"{workload} matches {len(runs)} runs of {settings['design']}")
    period = design["clocks"][0]["period_ns"]

    out.mkdir(parents=True, exist_ok=True)
    listing = load_run_bench(root).file_list(design, out)
    probe = out / "power_sram_probe.sv"
    probe.write_text(SRAM_PROBE + "\n" + "".join(SRAM_BIND.format(cell=cell) for cell in design["macros"]))
    listing.write_text(listing.read_text() + f"{probe}\n")

    full = shlex.split(command) + ["-f", str(listing), "--top", design["bench"]["top"], "-DFUNCTIONAL",
                                   "--timescale", "1ns/1ps"] + runs[0].split() + [f"+period_ns={period}"]
    log = out / "simulation.log"
    (out / "simulation.log.cmd").write_text(f"cd {root} && {shlex.join(full)}\n")
    print(f"power breakdown: simulating {runs[0]} on the RTL of {root}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(full, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot run the simulator: {error}")
    print(f"power breakdown: simulation exit {result.returncode} in {time.time() - start:.0f} s, log {log}",
          flush=True)
    if result.returncode != 0:
        fail(f"simulation failed, see {log}")
    return log


# count selects, reads and writes in the window
def count_selects(root, config, log):
    settings = tomllib.loads((root / config).read_text())
    design = json.loads((root / settings["design"]).read_text())
    period_ps = round(design["clocks"][0]["period_ns"] * 1000)
    text = log.read_text(errors="replace")
    if not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE) or re.search(r"^BENCH FAIL", text, re.MULTILINE):
        fail(f"{log}: the run did not pass")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)\s*$", text, re.MULTILINE))
    window = []
    for key in ["from_ns", "to_ns"]:
        value = settings.get("power", {}).get(key)
        if value is None:
            fail(f"{config} has no power {key}")
        if isinstance(value, str):
            if value not in figures:
                fail(f"{log} prints no FIGURE {value}")
            value = figures[value]
        window.append(round(number(str(value), f"{log}: {key}") * 1000))
    start_ps, end_ps = window

    changes = defaultdict(list)
    ends = {}
    cells = {}
    for line in text.splitlines():
        if line.startswith("POWER_SRAM "):
            fields = line.split()
            if len(fields) != 5 or not re.fullmatch(r"[01xz]{3}", fields[4]):
                fail(f"{log}: unparsed line {line!r}")
            changes[fields[1]].append((int(fields[3]), fields[4]))
            cells[fields[1]] = fields[2]
        elif line.startswith("POWER_SRAM_END "):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{log}: unparsed line {line!r}")
            ends[fields[1]] = [int(field) for field in fields[2:]]
    if not ends or set(ends) != set(changes):
        fail(f"{log}: no SRAM probe reported, or some did not finish")

    counts = {}
    cycles = None
    for path, (edges, first, last) in sorted(ends.items()):
        # check that every edge lies on the clock's grid
        if last - first != (edges - 1) * period_ps:
            fail(f"{path}: {edges} edges from {first} to {last} ps are not every {period_ps} ps")
        selects = reads = writes = unknown = edge_count = 0
        states = defaultdict(int)
        history = changes[path]
        position = 0
        state = history[0][1]
        for edge in range(edges):
            moment = first + edge * period_ps
            while position < len(history) and history[position][0] <= moment:
                state = history[position][1]
                position += 1
            if not start_ps <= moment < end_ps:
                continue
            edge_count += 1
            states[state] += 1
            men, wen, ren = state
            if "x" in state or "z" in state:
                unknown += 1
            selects += men == "1"
            reads += men == "1" and ren == "1"
            writes += men == "1" and wen == "1"
        if unknown:
            fail(f"{path}: {unknown} edges in the window have unknown enables")
        if cycles not in (None, edge_count):
            fail(f"{path}: {edge_count} edges in the window, other macros have {cycles}")
        cycles = edge_count
        scope = path.removesuffix(".u_power_probe")
        match = re.fullmatch(r"[^.]+\.dut\.([^.]+)\.(.+)", scope)
        if not match:
            fail(f"{log}: unexpected probe path {path}")
        counts.setdefault(match.group(1), {})[match.group(2)] = {
            "cell": cells[path], "selects": selects / edge_count, "reads": reads / edge_count,
            "writes": writes / edge_count, "states": {key: value / edge_count for key, value in states.items()}}
    expected = (end_ps - start_ps) / period_ps
    if not cycles or abs(cycles - expected) > 1:
        fail(f"{log}: {cycles} clock edges in a window of {expected:.1f} periods")
    return counts, {"start_ns": start_ps / 1000, "end_ns": end_ps / 1000, "cycles": cycles, "log": str(log)}


# add each bank at its own run to the top's own cells
def levels_table(labels, reports, instances, blocks):
    for label in labels:
        banks = [row["name"] for row in instances[label] if row["cell"] in blocks]
        if not banks:
            continue
        missing = [name for name in banks if name not in reports]
        if missing:
            print(f"power breakdown: no run given for {', '.join(missing)}, so no total by instance for {label}")
            continue
        rows = [{"part": name, **reports[name]["figures"]} for name in banks]

        # The top's figures other than macro power are of its own cells, as sign-off adds each bank as a whole.
        top = reports[label]["figures"]
        own = dict(top)
        own["macro_power_mw"] = sum(row["total"] for row in instances[label] if kind_of(row["cell"]) == "SRAM") * 1e3
        own["power_mw"] = top["power_mw"] - top["macro_power_mw"] + own["macro_power_mw"]
        rows.append({"part": f"{label} own cells", **own})
        rows.append({"part": "total, each bank at its own activity",
                     **{name: sum(row[name] for row in rows) for name in CLASSES}})
        rows.append({"part": f"{label} sign-off", **top})
        return rows
    return None


def fmt(value, digits=3):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def render(title, columns, rows, digits):
    header = [name for name, _ in columns]
    body = [[fmt(row.get(key), digits.get(key, 3)) for _, key in columns] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    lines = [title, "=" * len(title)]
    for index, cells in enumerate([header] + body):
        lines.append("  ".join(cell.rjust(width) if index and i else cell.ljust(width)
                               for i, (cell, width) in enumerate(zip(cells, widths))))
    return "\n".join(lines) + "\n"


def literal(text):
    return f"``{text}``" if re.search(r"[_*$`|]", text) else text


def list_table(title, columns, rows, digits):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [[name for name, _ in columns]] + \
            [[fmt(row.get(key), digits.get(key, 3)) for _, key in columns] for row in rows]:
        cells = [literal(cell) for cell in cells]
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off output folders, as LABEL=FOLDER or FOLDER")
    parser.add_argument("--block", action="append", default=[], help="cell of a hard block (default l2c_bank)")
    parser.add_argument("--rst", type=Path, help="write the tables as list-tables to this file")
    parser.add_argument("--csv", type=Path, help="write each table as CSV into this folder")
    parser.add_argument("--top-registers", type=int, default=30)
    parser.add_argument("--root", type=Path, default=REPO, help="checkout for the simulation")
    parser.add_argument("--config", default="signoff/l2c_bank.toml", help="configuration whose workload is run")
    parser.add_argument("--sim", help="simulator command reading -f FILES, to count SRAM selects")
    parser.add_argument("--sim-out", type=Path, help="folder of the simulation")
    parser.add_argument("--sim-log", type=Path, help="log of an earlier simulation, read instead of a new one")
    args = parser.parse_args()
    blocks = set(args.block or ["l2c_bank"])
    root = args.root.resolve()

    folders = {}
    for entry in args.folders:
        label, _, path = entry.rpartition("=")
        path = Path(path).resolve()
        label = label or path.name
        if label in folders:
            fail(f"two folders are labelled {label}")
        if not path.is_dir():
            fail(f"missing folder {path}")
        folders[label] = path

    # read each folder
    reports, instances, activities = {}, {}, {}
    for label, folder in folders.items():
        print(f"power breakdown: reading {label} from {folder}", flush=True)
        reports[label] = read_report(folder)
        instances[label] = read_instances(folder)
        activities[label] = read_activity(folder)

    # count SRAM selects in a simulation
    counts, window = {}, None
    if args.sim or args.sim_log:
        log = args.sim_log
        if not log:
            log = simulate(root, args.config, args.sim, args.sim_out or root / "build" / "power-sram")
        if not log.is_file():
            fail(f"missing {log}")
        counts, window = count_selects(root, args.config, log)
        print(f"power breakdown: SRAM selects of {len(counts)} instances counted over {window['cycles']} cycles "
              f"from {window['start_ns']:g} to {window['end_ns']:g} ns", flush=True)

    # tabulate the classes
    sections = []
    columns = [("figure", "figure")] + [(label, label) for label in folders]
    rows = [{"figure": name, **{label: reports[label]["figures"][name] for label in folders}} for name in CLASSES]
    rows.append({"figure": "power_mw less macro_power_mw",
                 **{label: reports[label]["figures"]["power_mw"] - reports[label]["figures"]["macro_power_mw"]
                    for label in folders}})
    sections.append(("classes", "Power by class, mW (report.json)", columns, rows, {}))

    # tabulate the units
    for label in folders:
        table = unit_table(label, reports[label], instances[label], blocks)
        columns = [("unit", "unit"), ("cells", "cells"), ("flops", "flops"), ("clock gates", "clock gates"),
                   ("SRAM", "SRAM"), ("rest", "rest"), ("power_mw", "power_mw"), ("share %", "share_pct")]
        sections.append((f"units-{label}", f"{label}: power by unit, mW (power/instances.tsv)", columns, table,
                         {"share_pct": 1}))

    # tabulate the SRAM macros of each run
    clock_pins = []
    for label in folders:
        table = sram_table(label, folders[label], instances[label], activities[label], counts)
        if not table:
            continue
        columns = [("macro", "macro"), ("power_mw", "power_mw"), ("MEN duty", "men_duty"),
                   ("REN duty", "ren_duty"), ("WEN duty", "wen_duty"), ("read product", "read_product"),
                   ("write product", "write_product"), ("A_CLK mW", "clock_pin_mw")]
        title = f"{label}: SRAM macros (power from instances.tsv, duty from activity.tcl)"
        if all("sim_reads" in entry for entry in table):
            columns += [("selects sim", "sim_selects"), ("reads sim", "sim_reads"), ("writes sim", "sim_writes"),
                        ("A_CLK mW sim", "clock_pin_sim_mw")]
            title = f"{label}: SRAM macros (power from instances.tsv, duty from activity.tcl, sim from simulation)"
            clock_pins.append({"run": label, "macros": len(table),
                               "power_mw": sum(entry["power_mw"] for entry in table),
                               "clock_pin_mw": sum(entry["clock_pin_mw"] for entry in table),
                               "clock_pin_sim_mw": sum(entry["clock_pin_sim_mw"] for entry in table)})
            clock_pins[-1]["difference_mw"] = clock_pins[-1]["clock_pin_sim_mw"] - clock_pins[-1]["clock_pin_mw"]
        sections.append((f"sram-{label}", title, columns, table,
                         {"men_duty": 4, "ren_duty": 4, "wen_duty": 4, "read_product": 4, "write_product": 4}))
    if clock_pins:
        columns = [("run", "run"), ("macros", "macros"), ("SRAM power_mw", "power_mw"),
                   ("A_CLK mW, duty products", "clock_pin_mw"), ("A_CLK mW, simulated states", "clock_pin_sim_mw"),
                   ("difference mW", "difference_mw")]
        sections.append(("sram-clock-pin", "SRAM clock-pin power, Liberty energy by enable state at sign-off's "
                         "products of duties and at the simulated states", columns, clock_pins, {}))

    # tabulate the simulated selects of every instance
    if counts:
        macros = sorted({macro for bank in counts.values() for macro in bank})
        columns = [("macro", "macro"), ("cell", "cell")]
        for bank in sorted(counts):
            columns += [(f"{bank} read", f"{bank} read"), (f"{bank} write", f"{bank} write")]
        rows = []
        for macro in macros:
            row = {"macro": macro}
            for bank in sorted(counts):
                if macro not in counts[bank]:
                    fail(f"{bank} has no SRAM {macro} in the simulation")
                row["cell"] = counts[bank][macro]["cell"]
                row[f"{bank} read"] = counts[bank][macro]["reads"]
                row[f"{bank} write"] = counts[bank][macro]["writes"]
            rows.append(row)
        title = (f"SRAM reads and writes per clk_core cycle, {window['cycles']} cycles from {window['start_ns']:g} "
                 f"to {window['end_ns']:g} ns (simulation, {window['log']})")
        sections.append(("sram-simulation", title, columns, rows, {}))

    # add the banks at their own runs
    levels = levels_table(list(folders), reports, instances, blocks)
    if levels:
        columns = [("part", "part")] + [(name, name) for name in CLASSES[:6]]
        sections.append(("levels", "Total with each bank at its own activity, mW (report.json)", columns, levels, {}))

    # list the registers
    registers = {}
    for label in folders:
        registers[label] = register_table(label, folders[label], reports[label], instances[label], activities[label])
        columns = [("register", "group"), ("clock", "clock"), ("flops", "flops"), ("power_mw", "power_mw"),
                   ("Q toggles/cycle", "q_per_cycle"), ("$_DFFE_", "dffe")]
        free = [entry for entry in registers[label] if entry["state"] == "free"]
        sections.append((f"free-{label}", f"{label}: registers on a free-running clock, top {args.top_registers} "
                         f"of {len(free)} by power (activity.tcl, instances.tsv)", columns,
                         free[:args.top_registers], {"q_per_cycle": 4}))
        gated = [entry for entry in registers[label] if entry["state"] != "free"]
        columns = columns[:4] + [("clock edges/cycle", "clock_edges_per_cycle")] + columns[4:] + \
            [("behind a gate", "behind_gate")]
        sections.append((f"gated-{label}", f"{label}: registers behind clock gates (activity.tcl, instances.tsv)",
                         columns, gated, {"q_per_cycle": 4, "clock_edges_per_cycle": 4}))

    # print and write the tables
    for name, title, columns, rows, digits in sections:
        print("\n" + render(title, columns, rows, digits), end="")
    print("\nSources:")
    for label, folder in folders.items():
        print(f"  {label}: {folder}")
    if window:
        print(f"  simulation: {window['log']}, {window['cycles']} cycles from {window['start_ns']:g} to "
              f"{window['end_ns']:g} ns")

    if args.rst:
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        args.rst.write_text("\n".join(list_table(title, columns, rows, digits)
                                      for _, title, columns, rows, digits in sections))
        print(f"power breakdown: list-tables in {args.rst}")
    if args.csv:
        args.csv.mkdir(parents=True, exist_ok=True)
        for name, _, columns, rows, _ in sections:
            with open(args.csv / f"{name}.csv", "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow([title for title, _ in columns])
                writer.writerows([[row.get(key, "") if row.get(key) is not None else "" for _, key in columns]
                                  for row in rows])
        for label, table in registers.items():
            path = args.csv / f"registers-{label}.csv"
            with open(path, "w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=REGISTER_FIELDS)
                writer.writeheader()
                writer.writerows(table)
        print(f"power breakdown: CSV files in {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
