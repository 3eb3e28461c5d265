#!/usr/bin/env python3
# Cells by function in routed netlists

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ["inverter", "NAND/AND", "NOR/OR", "AOI/OAI", "mux", "XOR/XNOR", "buffer", "flop", "clock gate", "tie",
           "other"]

# Cells that the layout inserted carry the name of their step. Cells named remap* are logic
# that the layout restructured, so they stay in.
LEFT_OUT = [
    ("clock tree", re.compile(r"(clkbuf|clkload|clock_)")),
    ("repair buffers", re.compile(r"(rebuffer|hold|fanout|load_slew|max_cap|max_length|split|wire|input|output)\d")),
    ("fill, tap and antenna", re.compile(r"(?i)(fill|decap|tap_|antenna|phy_)")),
]
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")

FUNCTIONS = [
    ("inverter", re.compile(r"inv$")),
    ("NAND/AND", re.compile(r"(nand|and)\d+b?$")),
    ("NOR/OR", re.compile(r"(nor|or)\d+b?$")),
    ("AOI/OAI", re.compile(r"[ao]\d\w*$")),
    ("mux", re.compile(r"mux\d+$")),
    ("XOR/XNOR", re.compile(r"x(n)?or\d+$")),
    ("buffer", re.compile(r"(buf|dlygate\w*)$")),
    ("flop", re.compile(r"s?df\w+$")),
    ("clock gate", re.compile(r"s?lgcp$")),
    ("tie", re.compile(r"tie(hi|lo)$")),
]


def fail(message):
    print(f"cell functions: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def say(message):
    print(f"cell functions: {message}", file=sys.stderr, flush=True)


def function_of(master):
    base = re.sub(r"^sg13g2_", "", master)
    base = re.sub(r"_\d+$", "", base)
    for name, pattern in FUNCTIONS:
        if pattern.match(base):
            return name
    return "other"


# Liberty: the direction of each cell pin, outside test_cell groups
def read_directions(liberty):
    directions = defaultdict(dict)
    stack = []
    text = Path(liberty).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;|"[^"]*"|\S')
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
        elif match.group(0) == "}":
            if not stack:
                fail(f"{liberty}: unbalanced braces")
            stack.pop()
        elif match.group(3) == "direction":
            names = [group for group, _ in stack]
            if names[-2:] == ["cell", "pin"] and len(names) == 3:
                directions[stack[1][1]][stack[2][1]] = match.group(4)
    if stack:
        fail(f"{liberty}: unbalanced braces at the end")
    if not directions:
        fail(f"{liberty}: no cell pins found")
    return directions


# Structural Verilog: one module of cell instances
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    net = rf"(?:{identifier}\s*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"
    instance = re.compile(rf"\s*({identifier})\s+({identifier})\s*\((.*)\)\s*$", re.S)
    connection = re.compile(rf"\s*\.(\w+)\s*\(\s*({net}|\{{\s*{net}(?:\s*,\s*{net})*\s*\}})?\s*\)\s*(,|$)", re.S)
    declaration = re.compile(r"\s*(input|output|inout|wire)\b")
    cells = {}
    modules = 0
    # Split at semicolons. One inside an escaped name would leave a statement that fails below.
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            modules += 1
            continue
        if declaration.match(statement):
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement {statement[:120]!r}")
        master, name, body = match.groups()
        pins = {}
        position = 0
        body = body.strip()
        while position < len(body):
            link = connection.match(body, position)
            if not link:
                fail(f"{path}: cannot read the connections of {name} at {body[position:position + 80]!r}")
            if link.group(2):
                pins[link.group(1)] = re.sub(r"\s+", "", link.group(2))
            position = link.end()
        cells[name.lstrip("\\")] = (master, pins)
    if modules != 1:
        fail(f"{path}: {modules} modules, one expected")
    if not cells:
        fail(f"{path}: no cell instances")
    return cells


def left_out(name, master):
    for reason, pattern in LEFT_OUT:
        if pattern.match(name):
            return reason
    if PHYSICAL.match(master):
        return "fill, tap and antenna"
    return None


# Count one level and the fan-in cones of its units
def count_level(path, units, directions):
    cells = read_netlist(path)
    say(f"{path}: {len(cells)} instances")

    drivers = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_"):
            if master not in directions:
                fail(f"{path}: {master} of {name} is not in the Liberty")
            for pin, net in pins.items():
                if pin not in directions[master]:
                    fail(f"{path}: {master} has no pin {pin} in the Liberty ({name})")
                if directions[master][pin] == "output":
                    if net in drivers:
                        fail(f"{path}: net {net} has two drivers, {drivers[net]} and {name}")
                    drivers[net] = name

    level = Counter()
    skipped = Counter()
    kinds = {}
    for name, (master, pins) in cells.items():
        if not master.startswith("sg13g2_"):
            skipped["macros and partitions"] += 1
            continue
        reason = left_out(name, master)
        if reason:
            skipped[reason] += 1
            kinds[name] = None
            continue
        kinds[name] = function_of(master)
        level[kinds[name]] += 1

    # A unit holds the cells named with its prefix and the logic in the cones of its registers'
    # D pins and its clock gates' enables, back to a register, tie, macro or port. Synthesis
    # flattened the logic, so only registers, clock gates and ties keep the prefix.
    def cone(unit):
        own = [name for name in cells if name.startswith(unit + ".")]
        members = set(name for name in own if kinds.get(name))
        starts = []
        for name in own:
            master, pins = cells[name]
            if master.startswith("sg13g2_") and function_of(master) in ("flop", "clock gate"):
                starts += [pins[pin] for pin in ("D", "GATE") if pin in pins]
        seen = set()
        while starts:
            driver = drivers.get(starts.pop())
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            master, pins = cells[driver]
            if function_of(master) in ("flop", "clock gate", "tie"):
                continue
            if kinds.get(driver):
                members.add(driver)
            starts += [net for pin, net in pins.items() if directions[master][pin] == "input"]
        return own, members

    prefixes = sorted(set(name.split(".")[0] for name in cells if "." in name))
    cones = {}
    for prefix in prefixes:
        own, members = cone(prefix)
        cones[prefix] = members
        if prefix in units:
            say(f"{path}: {prefix} has {len(own)} named cells and {len(members)} counted cells")
    missing = [unit for unit in units if unit not in cones]
    if missing:
        fail(f"{path}: no cell is named with the prefix {', '.join(missing)}")

    units_of = Counter()
    for members in cones.values():
        units_of.update(members)
    unit_counts = {}
    for unit in units:
        counts = Counter(kinds[name] for name in cones[unit])
        counts["shared"] = sum(1 for name in cones[unit] if units_of[name] > 1)
        unit_counts[unit] = counts

    # most used cell of each class, for the text
    masters = Counter((kinds[name], cells[name][0]) for name in kinds if kinds[name])
    for kind in CLASSES:
        ranked = sorted(((count, master) for (each, master), count in masters.items() if each == kind), reverse=True)
        if ranked:
            say(f"{path}: {kind}: {ranked[0][1]} {ranked[0][0]} of {level[kind]}")

    for reason, count in sorted(skipped.items()):
        say(f"{path}: {count} {reason} left out")
        level[reason] = count
    return level, unit_counts


def table(columns):
    widths = " ".join(["30"] + ["12"] * len(columns))
    lines = [
        ".. Generated by scripts/cell_functions.py. Do not edit by hand.",
        "",
        ".. list-table:: Cells by function in release 1.5's routed netlists",
        "   :header-rows: 1",
        f"   :widths: {widths}",
        "",
        "   * - function",
    ]
    lines += [f"     - {title}" for title, _, _ in columns]
    rows = [(name, name) for name in CLASSES] + [("all counted", None)]
    rows += [("also in another unit's cones", "shared")]
    rows += [(f"{reason} (left out)", reason) for reason, _ in LEFT_OUT]
    for title, key in rows:
        lines.append(f"   * - {title}")
        for _, counts, is_unit in columns:
            if key is None:
                value = f"{sum(counts[name] for name in CLASSES):,}"
            elif key in CLASSES or (key == "shared") == is_unit:
                value = f"{counts[key]:,}"
            else:
                value = ""
            lines.append(f"     - {value}".rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count cells by function in routed netlists")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NETLIST", "UNIT"),
                        help="a netlist and the units to count apart")
    parser.add_argument("--out", help="file for the table, else standard output")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    say(f"{args.liberty}: {len(directions)} cells with pins")
    columns = []
    for netlist, *units in args.level:
        level, unit_counts = count_level(netlist, units, directions)
        columns.append((f"``{Path(netlist).stem}``", level, False))
        columns += [(f"``{unit}``", unit_counts[unit], True) for unit in units]

    text = table(columns)
    if args.out:
        Path(args.out).write_text(text)
        say(f"wrote {args.out}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
