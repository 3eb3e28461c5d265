#!/usr/bin/env python3
# Hand-off view checks

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
CAP_SCALES = {"slow": "1.12", "typ": "1.0", "fast": "0.88"}
MODES = ("func", "shift")
PHYSICAL = re.compile(r"^\s*(sg13g2_(?:fill|decap|antennanp)\w*)\s", re.M)
CHECK_KINDS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling")
OUTPUT_KINDS = ("rising_edge", "falling_edge")
HOLD_KINDS = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
# Both modes hold the test inputs by case analysis, so their views carry no arc on them.
HELD = {"scan_en", "scan_mode"}

failures = []


def log(message):
    print(f"check_views: {message}", flush=True)


def check(condition, message):
    if condition:
        log(f"pass  {message}")
    else:
        log(f"FAIL  {message}")
        failures.append(message)
    return condition


# Verilog ports

def netlist_ports(path, module):
    """Return {bit name: direction} of the module's ports."""
    text = path.read_text()
    start = text.find(f"module {module} ")
    end = text.find("endmodule", start)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);",
                                                text[start:end], re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


# LEF

def lef_macro(path, name):
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\n", text, re.S | re.M)
    if match is None:
        return None
    body = match.group(1)
    pins = {}
    for pin, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        use = re.search(r"USE (\w+)", block)
        layers = re.findall(r"LAYER (\S+) ;\n\s+RECT", block)
        pins[pin] = (use.group(1) if use else "SIGNAL", set(layers))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    blocked = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    width, height = (float(value) for value in size.groups()) if size else (0.0, 0.0)
    outside = set()
    for pin, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M) + [("OBS", obstruction.group(1) if obstruction else "")]:
        for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block):
            x1, y1, x2, y2 = (float(value) for value in box)
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                outside.add(pin)
    return pins, blocked, size.groups() if size else None, outside


# Liberty, read as nested groups of attributes

def liberty_groups(text):
    """Return the root group as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*(\{|;)|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(0) == "}":
            stack.pop()
        elif token.group(3) == "{":
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(1):
            stack[-1][2][token.group(1)] = token.group(2)
        else:
            stack[-1][2][token.group(4)] = token.group(5).strip().strip('"')
    return root


def walk(group, kind):
    for child in group[3]:
        if child[0] == kind:
            yield child
        yield from walk(child, kind)


def idle_ports(path, ports):
    """Inputs that no cell reads and outputs that a tie cell drives, which no clock can time."""
    text = path.read_text()
    used = set()
    for net in re.findall(r"\.\w+\(([^()]+)\)", text):
        used.add(net.strip())
    tied = set(re.findall(r"sg13g2_tie(?:lo|hi) \S+ \(\.L_(?:LO|HI)\(([^()]+)\)\);", text))
    return {name for name, direction in ports.items()
            if (direction == "input" and name not in used) or (direction == "output" and name in tied)}


def check_liberty(path, level, mode, corner, ports, clocks, idle):
    library = liberty_groups(path.read_text())[3][0]
    check(library[1] == f"{level}_{mode}_{corner}", f"{path.name}: library {library[1]}")
    voltage, temperature = CORNERS[corner]
    check(abs(float(library[2].get("nom_voltage", 0)) - voltage) < 1e-6
          and abs(float(library[2].get("nom_temperature", 999)) - temperature) < 1e-6,
          f"{path.name}: {library[2].get('nom_voltage')} V, {library[2].get('nom_temperature')} C")
    cells = list(walk(library, "cell"))
    if not check(len(cells) == 1 and cells[0][1] == level, f"{path.name}: one cell {level}"):
        return
    pins = {pin[1]: pin for pin in walk(cells[0], "pin")}
    missing = sorted(set(ports) - set(pins))
    check(not missing, f"{path.name}: every port of the netlist is a pin" + (f", missing {missing[:5]}" if missing else ""))

    untimed = []
    unheld = []
    for name, pin in sorted(pins.items()):
        arcs = [(arc[2].get("related_pin"), arc[2].get("timing_type")) for arc in walk(pin, "timing")]
        if name in clocks:
            kinds = {kind for _, kind in arcs}
            check({"min_clock_tree_path", "max_clock_tree_path"} <= kinds,
                  f"{path.name}: {name} gives its insertion, {clock_insertion(pin)} at a sharp edge")
            continue
        wanted = OUTPUT_KINDS if pin[2].get("direction") == "output" else CHECK_KINDS
        if not any(related in clocks and kind in wanted for related, kind in arcs) and name not in idle | HELD:
            untimed.append(name)

        # In shift every input is a synchronous tester input, resets included, and needs a hold check.
        if mode == "shift" and pin[2].get("direction") == "input" and name not in idle | HELD \
                and not any(related in clocks and kind in HOLD_KINDS for related, kind in arcs):
            unheld.append(name)
    held = len(HELD & set(pins))
    timed = len(pins) - len(clocks) - len(untimed) - len(idle) - held
    check(not untimed, f"{path.name}: {timed} ports timed against {' or '.join(clocks)}, {held} held by case analysis"
          + (f", {len(idle)} unread or tied" if idle else "") + (f", untimed {untimed[:8]}" if untimed else ""))
    if mode == "shift":
        check(not unheld, f"{path.name}: every timed input has a hold arc"
              + (f", not {unheld[:8]}" if unheld else ""))


def clock_insertion(pin):
    """Least and most insertion of a rising clock with a sharp edge, as text."""
    values = {}
    for arc in walk(pin, "timing"):
        kind = arc[2].get("timing_type")
        for table in arc[3]:
            if table[0] == "cell_rise" and "values" in table[2]:
                numbers = [float(value) for value in re.findall(r"[-\d.eE]+", table[2]["values"])]
                values[kind] = numbers[0]
    return " to ".join(f"{values[kind]:.3f}" for kind in ("min_clock_tree_path", "max_clock_tree_path")
                       if kind in values) + " ns"


# SPEF and SDC

def check_spef(path, level, corner):
    head = path.open().read(4000)
    design = re.search(r'^\*DESIGN "?([^"\n]+)"?', head, re.M)
    unit = re.search(r"^\*C_UNIT (\S+) PF", head, re.M)
    check(design is not None and design.group(1) == level and unit is not None and unit.group(1) == CAP_SCALES[corner],
          f"{path.name}: design {design.group(1) if design else None}, capacitance unit {unit.group(1) if unit else None} pF")
    nets = 0
    with path.open() as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
    check(nets > 0, f"{path.name}: {nets} nets")


def check_sdc(path, clocks):
    text = path.read_text()
    made = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
    check(made == set(clocks), f"{path.name}: clocks {' '.join(sorted(made))}")
    check("set_propagated_clock" in text and "-reference_pin" in text,
          f"{path.name}: propagated clocks, port budgets from a register's clock pin")
    check(not re.search(r"^\s*source\b|::env|at_mean_arrival", text, re.M),
          f"{path.name}: no script or variable of the project")


# one level

def check_level(out, folder_name, level, supply_layer, clocks, sky130_jobs):
    folder = out / folder_name
    log(f"{level} in {folder}")
    names = [f"{level}{suffix}" for suffix in (".gds", ".lef", "_pins.csv", ".v", "_physical.v")]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    if sky130_jobs:
        names += [f"sky130/{level}.v", "sky130/check_synth.txt"] + [f"sky130/equiv_{job}.log" for job in sky130_jobs]
    else:
        log(f"{folder_name}: no sky130 reference is expected")
    absent = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    check(not absent, f"{level}: {len(names)} files present" + (f", missing {absent}" if absent else ""))
    if absent:
        return []

    # netlists
    ports = netlist_ports(folder / f"{level}.v", level)
    signals = {name: direction for name, direction in ports.items() if name not in ("VDD", "VSS")}
    check(len(signals) > 0, f"{level}.v: {len(signals)} port bits")
    logic = folder / f"{level}.v"
    physical = folder / f"{level}_physical.v"
    in_logic = len(PHYSICAL.findall(logic.read_text()))
    in_physical = len(PHYSICAL.findall(physical.read_text()))
    check(in_logic == 0 and in_physical > 0,
          f"{level}.v has {in_logic} physical-only cells, {level}_physical.v has {in_physical}")
    check({name for name in netlist_ports(physical, level) if name not in ("VDD", "VSS")} == set(signals),
          f"{level}_physical.v: same ports as {level}.v")

    # abstract
    macro = lef_macro(folder / f"{level}.lef", level)
    if check(macro is not None, f"{level}.lef: macro {level}"):
        pins, blocked, size, outside = macro
        lef_signals = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
        check(lef_signals == set(signals), f"{level}.lef: {len(lef_signals)} signal pins, as the netlist's ports")
        layerless = [name for name in lef_signals if not pins[name][1]]
        check(not layerless, f"{level}.lef: every signal pin has a layer")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            check(net in pins and pins[net][0] == use and supply_layer in pins[net][1],
                  f"{level}.lef: {net} pin, USE {use}, on {supply_layer}")
        check(len(blocked) > 0, f"{level}.lef: obstructions on {' '.join(blocked)}, size {' x '.join(size)} um")
        check(not outside, f"{level}.lef: every shape within the outline"
              + (f", outside: {' '.join(sorted(outside))}" if outside else ""))
    rows = [line.split(",") for line in (folder / f"{level}_pins.csv").read_text().splitlines()[1:]]
    sides = {}
    for row in rows:
        if row[2] == "signal":
            sides.setdefault(row[4], set()).add(row[0])
    inside = sides.pop("inside", set())
    check(not inside, f"{level}_pins.csv: signal pins on the sides "
          + ", ".join(f"{side} {len(names)}" for side, names in sorted(sides.items()))
          + (f", {len(inside)} inside" if inside else ""))

    # timing views and parasitics
    idle = idle_ports(logic, signals)
    if idle:
        log(f"{level}.v: {len(idle)} ports unread or tied, {' '.join(sorted(idle)[:6])} ...")
    for corner in CORNERS:
        for mode in MODES:
            check_liberty(folder / f"{level}_{mode}_{corner}.lib", level, mode, corner, signals, clocks, idle)
        check_spef(folder / f"{level}_{corner}.spef", level, corner)
    for mode in MODES:
        check_sdc(folder / f"{level}_{mode}.sdc", clocks)
    return [path for path in sorted(folder.rglob("*")) if path.is_file() and "logs" not in path.parts]


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and write their manifest.")
    parser.add_argument("--out", required=True, help="folder of the views")
    parser.add_argument("--level", action="append", default=[], help="folder of a level's views")
    parser.add_argument("--top", action="append", default=[], help="top module of each level, by default its folder")
    parser.add_argument("--supply-layer", action="append", default=[])
    parser.add_argument("--clocks", action="append", default=[])
    parser.add_argument("--sky130-jobs", action="append", default=[],
                        help="equivalence jobs of each level's sky130 reference, empty for a level without one")
    parser.add_argument("--source", action="append", default=[], help="routed database that the views come from")
    args = parser.parse_args()
    out = Path(args.out)

    tops = args.top or args.level
    if len(tops) != len(args.level):
        sys.exit("check_views: give --top for every level or for none")
    files = []
    for level, top, layer, clocks, jobs in zip(args.level, tops, args.supply_layer, args.clocks, args.sky130_jobs):
        files += check_level(out, level, top, layer, clocks.split(), jobs.split())

    # The maps must be those that the RTL was built with.
    root = Path(__file__).resolve().parent.parent
    maps = sorted((out / "kit_maps").rglob("*.sv"))
    check(len(maps) == 8, f"kit maps: {len(maps)} files in {out / 'kit_maps'}")
    differing = [path.name for path in maps
                 if path.read_text() != (root / "rtl/kit" / path.relative_to(out / "kit_maps")).read_text()]
    check(not differing, "kit maps equal the wrappers in the RTL" + (f", not {differing}" if differing else ""))
    files += maps

    # manifest
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"], cwd=root, capture_output=True, text=True).stdout.splitlines()
    lines = [f"commit {commit}" + (f", {len(changed)} files changed or added since" if changed else ", clean")]
    lines += [f"  {line}" for line in changed]
    for source in args.source:
        path = Path(source)
        lines.append(f"from {hashlib.sha1(path.read_bytes()).hexdigest()[:12]}  {path.stat().st_size:>11}  {path}")
    for path in files:
        digest = hashlib.sha1(path.read_bytes()).hexdigest()[:12]
        lines.append(f"{digest}  {path.stat().st_size:>11}  {path.relative_to(out)}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    log(f"wrote {out / 'manifest.txt'}, {len(files)} files, commit {commit}"
        + (f" with {len(changed)} files changed or added" if changed else ""))

    if failures:
        sys.exit(f"check_views: {len(failures)} checks failed")
    log("every check passed")


if __name__ == "__main__":
    main()
