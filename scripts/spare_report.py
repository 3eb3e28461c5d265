#!/usr/bin/env python3
# Spare cell report and inventory

import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

FULL_SET = {
    "inv0": "sg13g2_inv_2", "inv1": "sg13g2_inv_2",
    "nand0": "sg13g2_nand2_1", "nand1": "sg13g2_nand2_1",
    "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
    "mux": "sg13g2_mux2_1", "xor": "sg13g2_xor2_1", "buf": "sg13g2_buf_4",
    "flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1", "gate": "sg13g2_slgcp_1",
    "diode": "sg13g2_antennanp",
    "lo0": "sg13g2_tielo", "lo1": "sg13g2_tielo", "lo2": "sg13g2_tielo", "hi0": "sg13g2_tiehi",
}
REDUCED_SET = {role: FULL_SET[role] for role in
               ("flop0", "flop1", "gate", "mux", "nand0", "nand1", "diode", "lo0", "hi0")}
KINDS = {"g": FULL_SET, "c": FULL_SET, "e": FULL_SET, "r": REDUCED_SET}
KIND_NAMES = {"g": "grid", "c": "tag corridor", "e": "beside a unit", "r": "reduced, data corridor"}

SPARE_NAME = re.compile(r"spare_([gcer])(\d{3})_([a-z0-9]+)$")
TIE_ROLE = re.compile(r"(lo|hi)\d$")

# Inputs that stay off the tie nets: scan enable, clock and the scan chain, and the diode, which
# is left open for the net that a change reroutes.
UNTIED_PINS = {"flop0": {"SCE", "SCD", "CLK"}, "flop1": {"SCE", "SCD", "CLK"}, "gate": {"SCE", "CLK"},
               "diode": {"A"}}

# loads on one tie net, the kit's fanout limit
MAX_TIE_LOADS = 8

CLOCK_TREE_NAME = re.compile(r"(clkbuf_|clock_)")
DATA_MACRO = r"u_data\d+\.u_macro$"


def read_liberty(path):
    """Area of every cell, and which cells are buffers, inverters, tie cells or clock gates."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        end = closing_brace(text, match.end())
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():closing_brace(body, pin.end())]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "",
                "function": re.sub(r"[\s()]", "", function.group(1)) if function else None,
                "gate_clock": bool(re.search(r"clock_gate_clock_pin\s*:\s*true", pin_body)),
            }
        inputs = [p for p, d in pins.items() if d["direction"] == "input"]
        outputs = [p for p, d in pins.items() if d["direction"] == "output"]
        kind = None
        if "clock_gating_integrated_cell" in body:
            kind = "clock gate"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]]["function"]
            if function == inputs[0]:
                kind = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                kind = "inverter"
        elif not inputs and len(outputs) == 1 and pins[outputs[0]]["function"] in ("0", "1"):
            kind = "tie"
        cells[match.group(1)] = {
            "area": float(area.group(1)) if area else None,
            "kind": kind,
            "input": inputs[0] if len(inputs) == 1 else None,
            "clock_pin": next((p for p, d in pins.items() if d["gate_clock"]), None),
        }
    return cells


BRACE = re.compile(r"[{}]")


def closing_brace(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    raise ValueError("unbalanced braces in Liberty")


def read_sites(paths):
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_def(path):
    """Rows, components, ports and net connections of a placed or routed DEF, line by line."""
    design = {"name": None, "units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    net = None
    in_terms = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design["name"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [float(v) / design["units"] for v in re.findall(r"-?\d+", stripped)]
                    design["die"] = values[:4]
                elif stripped.startswith("ROW "):
                    tokens = stripped.split()
                    step = (float(tokens[11]), float(tokens[12])) if "STEP" in tokens else (0.0, 0.0)
                    design["rows"].append({"site": tokens[2], "x": float(tokens[3]), "y": float(tokens[4]),
                                           "count": (int(tokens[7]), int(tokens[9])), "step": step})
                else:
                    match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped)
                    if match:
                        section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            # components and ports, one statement at a time
            if section in ("COMPONENTS", "PINS"):
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    add_component(design, statement)
                else:
                    add_pin(design, statement)
                statement = ""
                continue

            # connections up to the first property, and the net's use
            if stripped.startswith("- ") and net is None:
                name = stripped.split()[1]
                net = design["nets"][name] = {"terms": [], "use": "SIGNAL"}
                in_terms = True
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if net is None:
                continue
            if in_terms:
                head = re.split(r"[+;]", stripped, maxsplit=1)[0]
                net["terms"].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                if "+" in stripped or ";" in stripped:
                    in_terms = False
            use = re.search(r"\+\s+USE\s+(\w+)", stripped)
            if use:
                net["use"] = use.group(1)
            if stripped.endswith(";"):
                net = None
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return design


def add_component(design, statement):
    tokens = statement.split()
    if not tokens or tokens[0] != "-":
        return
    placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    units = design["units"]
    design["components"][tokens[1]] = {
        "master": tokens[2],
        "status": placed.group(1) if placed else "UNPLACED",
        "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
        "def_orient": placed.group(4) if placed else "",
        "orient": floorplan.DEF_ORIENT.get(placed.group(4), placed.group(4)) if placed else None,
    }


def add_pin(design, statement):
    tokens = statement.split()
    if not tokens or tokens[0] != "-":
        return
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    design["pins"][tokens[1]] = direction.group(1) if direction else None


def core_area(design, sites):
    """Bounding box of the rows, as the database's core area."""
    x0 = y0 = math.inf
    x1 = y1 = -math.inf
    units = design["units"]
    for row in design["rows"]:
        width, height = sites[row["site"]]
        columns, lines = row["count"]
        step_x, step_y = row["step"]
        x0 = min(x0, row["x"] / units)
        y0 = min(y0, row["y"] / units)
        x1 = max(x1, (row["x"] + (columns - 1) * step_x) / units + width)
        y1 = max(y1, (row["y"] + (lines - 1) * step_y) / units + height)
    return (x0, y0, x1, y1)


def centre(component, masters):
    box = floorplan.bbox(component, masters)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


class Netlist:
    """Drivers and pin nets, with pin directions from the LEF views."""

    def __init__(self, design, masters):
        self.design = design
        self.net_of = {}
        self.driver = {}
        for name, net in design["nets"].items():
            for inst, pin in net["terms"]:
                self.net_of[(inst, pin)] = name
                if inst == "PIN":
                    if design["pins"].get(pin) == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    continue
                component = design["components"].get(inst)
                if component is None:
                    continue
                direction = masters.get(component["master"], {}).get("pins", {}).get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    self.driver[name] = (inst, pin)

    def clock_port(self, net, cells):
        """Port behind a clock net, through buffers, inverters and clock gates."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            cell = cells.get(self.design["components"][inst]["master"], {})
            if cell.get("kind") in ("buffer", "inverter"):
                net = self.net_of.get((inst, cell["input"]))
            elif cell.get("kind") == "clock gate" and cell["clock_pin"]:
                net = self.net_of.get((inst, cell["clock_pin"]))
            else:
                return None
        return None


def find_corridors(design, masters, data_pattern):
    """Gap under each data macro of the column, down to the next macro, over the column's x range."""
    blocks = {n: floorplan.bbox(c, masters) for n, c in design["components"].items()
              if c["location"] is not None and "BLOCK" in masters.get(c["master"], {}).get("class", [])}
    corridors = []
    for name, box in sorted(blocks.items(), key=lambda item: item[1][1]):
        if not re.search(data_pattern, name):
            continue
        below = [b for other, b in blocks.items() if other != name and b[3] <= box[1] + 1e-6
                 and min(b[2], box[2]) - max(b[0], box[0]) > 1e-6]
        if not below:
            continue
        lower = max(below, key=lambda b: b[3])
        corridors.append({"name": name, "rect": (max(box[0], lower[0]), lower[3], min(box[2], lower[2]), box[1])})
    return corridors


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def spread(points):
    """Extremes of x + y and x - y, from which the farthest point of a set is found at once."""
    u = [x + y for x, y in points]
    v = [x - y for x, y in points]
    return (min(u), max(u), min(v), max(v))


def farthest(point, extremes):
    u, v = point[0] + point[1], point[0] - point[1]
    return max(u - extremes[0], extremes[1] - u, v - extremes[2], extremes[3] - v)


def nearest_groups(cells, groups, corridor_sets, bin_size=50.0):
    """Distance from each cell to its nearest group, the group's farthest cell counted."""
    bins = {}
    for name, point, corridor in cells:
        bins.setdefault((int(point[0] // bin_size), int(point[1] // bin_size)), []).append((name, point, corridor))
    # A bin's cells lie within bin_size of its middle, so a group farther from the middle than the
    # nearest one by more than twice that is nearest to none of them and is skipped.
    radius = bin_size
    results = []
    for (column, row), members in bins.items():
        middle = ((column + 0.5) * bin_size, (row + 0.5) * bin_size)
        at_middle = [(farthest(middle, g["extremes"]), g) for g in groups]
        bound = min(d for d, _ in at_middle) + radius if at_middle else math.inf
        candidates = [g for d, g in at_middle if d - radius <= bound]
        for name, point, corridor in members:
            best = (math.inf, None)
            for group in candidates + corridor_sets.get(corridor, []):
                distance = farthest(point, group["extremes"])
                if distance < best[0]:
                    best = (distance, group)
            results.append((best[0], name, point, best[1]))
    return results


def listed(report, name, detail, problems, shown=8):
    """A check that fails on any problem, with the first problems below its line."""
    count = len(problems)
    report.result(name, not problems, detail + (f", {count} fault{'' if count == 1 else 's'}" if problems else ""))
    for problem in problems[:shown]:
        print(f"    {problem}")
    if len(problems) > shown:
        print(f"    and {len(problems) - shown} more")


def main():
    parser = argparse.ArgumentParser(description="Report the spare cell groups of a placed or routed level")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology and cell LEF, then the macros' LEF (SRAMs, or the bank at the top)")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for areas and cell functions")
    parser.add_argument("--bound", type=float, default=150.0,
                        help="largest distance in um from a logic cell to a complete group")
    parser.add_argument("--data-macros", default=DATA_MACRO,
                        help="pattern of the data macros whose corridors may hold reduced sets")
    parser.add_argument("--inventory", help="CSV file of every spare cell, written when every check passes")
    args = parser.parse_args()

    for path in [args.def_file, args.liberty, *args.lef]:
        if not Path(path).is_file():
            print(f"spare_report: FAIL, missing {path}")
            return 1

    # read the layout and views
    print(f"spare_report: reading {args.def_file}", flush=True)
    masters = floorplan.read_lef(args.lef)
    sites = read_sites(args.lef)
    cells = read_liberty(args.liberty)
    design = read_def(args.def_file)
    netlist = Netlist(design, masters)
    components = design["components"]
    level = design["name"]
    print(f"spare_report: {level}, {len(components)} components, {len(design['nets'])} nets", flush=True)
    report = floorplan.Report()

    # check every view
    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if missing:
        report.result("views", False, f"no LEF view of {', '.join(missing[:5])}")
        print(f"spare_report: FAIL, {len(report.failed)} checks failed: {', '.join(report.failed)}")
        return 1

    # sort the spares into groups
    spares = {n: c for n, c in components.items() if n.startswith("spare_")}
    groups = {}
    strays = []
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in KINDS[match.group(1)]:
            strays.append(name)
            continue
        group = groups.setdefault(match.group(1) + match.group(2),
                                  {"kind": match.group(1), "cells": {}, "problems": []})
        group["cells"][match.group(3)] = name
    report.result("spares found", bool(spares), f"{len(spares)} spare cells in {len(groups)} groups")
    listed(report, "spare names", f"{len(spares) - len(strays)} of {len(spares)} spare cells named by group and role",
           strays)

    # count groups and cells
    print(f"\n{'kind':<26}{'groups':>8}{'cells':>8}")
    for kind, title in KIND_NAMES.items():
        members = [g for g in groups.values() if g["kind"] == kind]
        print(f"{kind + ' (' + title + ')':<26}{len(members):>8}{sum(len(g['cells']) for g in members):>8}")
    counts = {}
    for component in spares.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    print(f"\n{'cell':<20}{'count':>8}{'area (um2)':>14}")
    liberty_area = 0.0
    for master, count in sorted(counts.items()):
        area = cells.get(master, {}).get("area")
        if area is None:
            print(f"{master:<20}{count:>8}{'no Liberty':>14}")
            continue
        liberty_area += area * count
        print(f"{master:<20}{count:>8}{area * count:>14.1f}")
    print(f"{'total':<20}{len(spares):>8}{liberty_area:>14.1f}\n")
    used = sorted({c["master"] for c in components.values() if "CORE" in masters[c["master"]]["class"]})
    unknown = [m for m in used if m not in cells]
    report.result("Liberty views", not unknown, f"{len(used) - len(unknown)} of {len(used)} standard cells in "
                  f"{Path(args.liberty).name}" + (f", not {', '.join(unknown[:3])}" if unknown else ""))

    # check placement and roles
    unplaced = [n for n, c in spares.items() if c["location"] is None]
    loose = [n for n, c in spares.items() if c["location"] is not None and c["status"] != "FIXED"]
    listed(report, "spares placed", f"{len(spares) - len(unplaced)} of {len(spares)} placed, {len(loose)} not FIXED",
           [f"{n} is not placed" for n in unplaced])
    for gid, group in groups.items():
        wanted = KINDS[group["kind"]]
        absent = [role for role in wanted if role not in group["cells"]]
        if absent:
            group["problems"].append(f"no {' '.join(absent)}")
        for role, name in group["cells"].items():
            if components[name]["master"] != wanted[role]:
                group["problems"].append(f"{role} is {components[name]['master']}")
    incomplete = sorted(f"spare_{gid} ({'; '.join(g['problems'])})" for gid, g in groups.items() if g["problems"])
    listed(report, "groups complete", f"{len(groups) - len(incomplete)} of {len(groups)} groups hold every role",
           incomplete)

    # check the tie nets
    tie_problems = []
    tie_nets = {}
    for gid, group in groups.items():
        for role, name in group["cells"].items():
            if not TIE_ROLE.match(role):
                continue
            outputs = [p for p, d in masters[components[name]["master"]]["pins"].items() if d["direction"] == "OUTPUT"]
            net = netlist.net_of.get((name, outputs[0])) if outputs else None
            if net is None:
                continue
            tie_nets[net] = gid
            terms = design["nets"][net]["terms"]
            if net != f"{name}_net":
                tie_problems.append(f"{name} drives {net}, not {name}_net")
            if len(terms) - 1 > MAX_TIE_LOADS:
                tie_problems.append(f"{net} has {len(terms) - 1} loads")
            for inst, pin in terms:
                match = SPARE_NAME.match(inst)
                if inst == name:
                    continue
                if not match:
                    tie_problems.append(f"{net} reaches {inst}/{pin}")
                elif match.group(1) + match.group(2) != gid:
                    tie_problems.append(f"{net} reaches spare_{match.group(1)}{match.group(2)}")
    listed(report, "tie nets", f"{len(tie_nets)} tie nets, each with at most {MAX_TIE_LOADS} loads "
           "within its group", tie_problems)

    # check the tied inputs
    untied = []
    tied_pins = {}
    for name in spares:
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in KINDS[match.group(1)]:
            continue
        gid, role = match.group(1) + match.group(2), match.group(3)
        for pin, shape in masters[components[name]["master"]]["pins"].items():
            if shape["direction"] != "INPUT" or shape["use"] in ("POWER", "GROUND"):
                continue
            net = netlist.net_of.get((name, pin))
            if net is not None and tie_nets.get(net) == gid:
                tied_pins.setdefault(name, []).append(f"{pin}={net}")
            elif pin not in UNTIED_PINS.get(role, ()):
                untied.append(f"{name}/{pin} on {net or 'no net'}")
    listed(report, "spare inputs tied", f"{sum(len(p) for p in tied_pins.values())} inputs on their group's tie nets",
           untied)

    # trace the spare clocks
    domains = {}
    clock_problems = []
    for gid, group in groups.items():
        gate = group["cells"].get("gate")
        if gate is None:
            continue
        port = netlist.clock_port(netlist.net_of.get((gate, "CLK")), cells)
        if port is None:
            clock_problems.append(f"{gate}/CLK reaches no port")
            continue
        domains[gate] = port
        gated = netlist.net_of.get((gate, "GCLK"))
        for role in ("flop0", "flop1"):
            flop = group["cells"].get(role)
            if flop is None:
                continue
            net = netlist.net_of.get((flop, "CLK"))
            if net is None or net != gated:
                clock_problems.append(f"{flop}/CLK is not on {gate}/GCLK")
                continue
            domains[flop] = port
    ports = {}
    for port in domains.values():
        ports[port] = ports.get(port, 0) + 1
    clocked = ", ".join(f"{count} on {port}" for port, count in sorted(ports.items()))
    listed(report, "spare clocks", clocked or "no clocked spares", clock_problems)

    # measure utilization
    spare_area = 0.0
    design_area = 0.0
    for name, component in components.items():
        master = masters[component["master"]]
        if "BLOCK" in master["class"] or {"SPACER", "WELLTAP", "ENDCAP"} & set(master["class"]):
            continue
        if re.search(r"(fill|decap)", component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if name in spares:
            spare_area += area
        else:
            design_area += area
    if level in floorplan.LEVELS:
        plan = floorplan.LEVELS[level]
        boxes = {n: floorplan.bbox(components[n], masters) for n in plan["partitions"]
                 if n in components and components[n]["location"] is not None}
        if len(boxes) != len(plan["partitions"]):
            report.result("free area", False, "not every partition is placed")
            free = math.nan
        else:
            free = floorplan.region_area(design, floorplan.top_area(design, boxes))
            where = "the band and spine"
    else:
        core = core_area(design, sites)
        macros = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in components.values() if "BLOCK" in masters[c["master"]]["class"])
        free = (core[2] - core[0]) * (core[3] - core[1]) - macros
        where = "the core outside the macros"
    if not math.isnan(free):
        print(f"utilization of {where} ({free:.0f} um2)")
        print(f"  design {100 * design_area / free:5.1f} %  {design_area:10.0f} um2")
        print(f"  spares {100 * spare_area / free:5.1f} %  {spare_area:10.0f} um2")
        print(f"  total  {100 * (design_area + spare_area) / free:5.1f} %  {design_area + spare_area:10.0f} um2\n")

    # collect the logic cells
    left_out = {"spare": 0, "fill/decap": 0, "tap": 0, "antenna": 0, "clock tree": 0}
    clock_nets = {n for n, net in design["nets"].items() if net["use"] == "CLOCK"}
    corridors = find_corridors(design, masters, args.data_macros)
    logic = []
    unplaced_logic = []
    for name, component in components.items():
        master = masters[component["master"]]
        classes = set(master["class"])
        if "CORE" not in classes:
            continue
        if name in spares:
            left_out["spare"] += 1
            continue
        if "SPACER" in classes or re.search(r"(fill|decap)", component["master"]):
            left_out["fill/decap"] += 1
            continue
        if {"WELLTAP", "ENDCAP"} & classes or re.search(r"tap", component["master"]):
            left_out["tap"] += 1
            continue
        if "ANTENNACELL" in classes:
            left_out["antenna"] += 1
            continue
        kind = cells.get(component["master"], {}).get("kind")
        drives_clock = kind in ("buffer", "inverter") and any(
            netlist.net_of.get((name, pin)) in clock_nets
            for pin, shape in master["pins"].items() if shape["direction"] == "OUTPUT")
        if drives_clock or CLOCK_TREE_NAME.match(name):
            left_out["clock tree"] += 1
            continue
        if component["location"] is None:
            unplaced_logic.append(name)
            continue
        point = centre(component, masters)
        corridor = next((c["name"] for c in corridors if inside(point, c["rect"])), None)
        logic.append((name, point, corridor))
    print(f"logic cells: {len(logic)}; left out: "
          + ", ".join(f"{count} {what}" for what, count in left_out.items()))
    for corridor in corridors:
        rect = corridor["rect"]
        count = sum(1 for _, _, c in logic if c == corridor["name"])
        print(f"corridor under {corridor['name']}: x {rect[0]:.2f} to {rect[2]:.2f}, "
              f"y {rect[1]:.2f} to {rect[3]:.2f} um, {count} logic cells")
    listed(report, "logic cells placed", f"{len(logic)} placed",
           [f"{n} is not placed" for n in unplaced_logic] + ([] if logic else ["no logic cell found"]))

    # find the nearest groups
    complete = []
    corridor_sets = {}
    for gid, group in sorted(groups.items()):
        placed = [components[n] for n in group["cells"].values() if components[n]["location"] is not None]
        if group["problems"] or len(placed) != len(group["cells"]):
            continue
        points = [centre(c, masters) for c in placed]
        entry = {"name": f"spare_{gid}", "extremes": spread(points)}
        if group["kind"] != "r":
            complete.append(entry)
            continue
        home = [c["name"] for c in corridors if all(inside(p, c["rect"]) for p in points)]
        if home:
            corridor_sets.setdefault(home[0], []).append(entry)
        else:
            print(f"spare_{gid} lies in no data corridor, so it serves no cell")
    results = nearest_groups(logic, complete, corridor_sets)
    if not complete and not corridor_sets:
        report.result("distance to a complete group", False, "no complete group to measure from")
    elif results:
        distance, name, point, group = max(results, key=lambda r: r[0])
        over = sorted((r for r in results if r[0] > args.bound), key=lambda r: -r[0])
        report.result("distance to a complete group", distance <= args.bound,
                      f"worst {name} ({components[name]['master']}) at ({point[0]:.2f}, {point[1]:.2f}) um, "
                      f"{distance:.1f} um to {group['name'] if group else 'no group'}, bound {args.bound:g} um, "
                      f"{len(over)} cells beyond it")
        for distance, name, point, group in over[:8]:
            print(f"    {name} at ({point[0]:.2f}, {point[1]:.2f}) um, {distance:.1f} um to "
                  f"{group['name'] if group else 'no group'}")
        if len(over) > 8:
            print(f"    and {len(over) - 8} more")
    else:
        report.result("distance to a complete group", False, "no logic cell to measure")
    print(f"complete groups: {len(complete)} full, "
          f"{sum(len(s) for s in corridor_sets.values())} reduced sets in {len(corridor_sets)} corridors")

    # write the inventory
    if args.inventory:
        inventory = Path(args.inventory)
        if report.failed:
            inventory.unlink(missing_ok=True)
            print(f"spare_report: no inventory written to {inventory}, because a check failed")
        else:
            inventory.parent.mkdir(parents=True, exist_ok=True)
            with open(inventory, "w", newline="") as handle:
                handle.write(f"# generated by scripts/spare_report.py from {args.def_file}\n")
                writer = csv.writer(handle)
                writer.writerow(["instance", "cell", "x", "y", "orientation", "group", "tie_nets", "clock_domain"])
                for name in sorted(spares):
                    component = spares[name]
                    match = SPARE_NAME.match(name)
                    role = match.group(3)
                    ties = tied_pins.get(name, [])
                    if TIE_ROLE.match(role):
                        outputs = [p for p, d in masters[component["master"]]["pins"].items()
                                   if d["direction"] == "OUTPUT"]
                        ties = [f"{p}={netlist.net_of[(name, p)]}" for p in outputs if (name, p) in netlist.net_of]
                    x, y = component["location"]
                    writer.writerow([name, component["master"], f"{x:.3f}", f"{y:.3f}", component["def_orient"],
                                     f"spare_{match.group(1)}{match.group(2)}", " ".join(ties),
                                     domains.get(name, "")])
            print(f"spare_report: wrote {len(spares)} spare cells to {inventory}")

    if report.failed:
        print(f"spare_report: FAIL, {len(report.failed)} checks failed: {', '.join(report.failed)}")
        return 1
    print("spare_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
