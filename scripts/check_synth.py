#!/usr/bin/env python3
# Synthesized netlist check

import argparse
import re
import sys
from collections import Counter

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "module",
    "endmodule", "specify", "endspecify", "initial", "always",
}

LOG_PATTERNS = [
    r"^\s*ERROR\b",
    r"black[ _-]?box",
    r"\bunresolved\b",
]


def liberty_cells(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    return set(re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.MULTILINE))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    """Return the modules of the netlist, each with its instance count by cell and its outputs."""
    text = strip_comments(open(path, encoding="utf-8", errors="replace").read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.DOTALL):
        name = match.group(1).lstrip("\\")
        cells = Counter()
        has_logic = False
        has_outputs = False
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            head = re.match(r"(\\\S+|[A-Za-z_$][\w$]*)", statement)
            if not head:
                continue
            word = head.group(1)
            if word == "output" or re.search(r"\boutput\b", statement):
                has_outputs = True
            if word == "assign":
                has_logic = True
            if word in DECLARATIONS:
                continue
            cells[word.lstrip("\\")] += 1
            has_logic = True
        modules[name] = {"cells": cells, "empty": has_outputs and not has_logic}
    return modules


def main():
    parser = argparse.ArgumentParser(description="Fail on unmapped cells and unresolved modules.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True, help="log of the synthesis run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of allowed cells")
    parser.add_argument("--expect", action="append", default=[], metavar="CELL=COUNT",
                        help="exact instance count of a cell in the flattened top")
    parser.add_argument("--log-pattern", action="append", default=[], metavar="REGEX",
                        help="further log lines that count as a failure")
    args = parser.parse_args()

    faults = []

    # read the libraries
    allowed = set()
    for path in args.lib:
        cells = liberty_cells(path)
        print(f"check_synth: {len(cells)} cells in {path}")
        allowed |= cells

    # read the netlist
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        print(f"check_synth: FAIL: top {args.top} is not in {args.netlist}")
        return 1
    print(f"check_synth: {len(modules)} modules in {args.netlist}")

    # count leaf cells through the hierarchy
    flat = Counter()

    def walk(name, copies, path):
        for cell, count in modules[name]["cells"].items():
            if cell in modules:
                if cell in path:
                    faults.append(f"module {cell} instantiates itself")
                    continue
                walk(cell, copies * count, path + (cell,))
            else:
                flat[cell] += copies * count

    walk(args.top, 1, (args.top,))

    # classify the leaf cells
    unmapped = {cell: count for cell, count in flat.items() if cell.startswith("$")}
    unresolved = {cell: count for cell, count in flat.items()
                  if not cell.startswith("$") and cell not in allowed}
    for name, module in modules.items():
        if module["empty"]:
            faults.append(f"module {name} has outputs and no logic")
    for cell, count in sorted(unmapped.items()):
        faults.append(f"unmapped cell {cell} x {count}")
    for cell, count in sorted(unresolved.items()):
        faults.append(f"unresolved module {cell} x {count}")

    # check the expected counts
    for item in args.expect:
        cell, _, count = item.partition("=")
        if flat.get(cell, 0) != int(count):
            faults.append(f"{cell}: {flat.get(cell, 0)} instances, expected {count}")
        else:
            print(f"check_synth: {cell} x {count} as expected")

    # scan the log
    patterns = [re.compile(pattern, re.IGNORECASE) for pattern in LOG_PATTERNS + args.log_pattern]
    with open(args.log, encoding="utf-8", errors="replace") as log:
        for number, line in enumerate(log, 1):
            if any(pattern.search(line) for pattern in patterns):
                faults.append(f"{args.log}:{number}: {line.strip()[:200]}")

    total = sum(flat.values())
    print(f"check_synth: {total} leaf cells, {len(flat)} kinds, "
          f"{sum(unmapped.values())} unmapped, {sum(unresolved.values())} unresolved")
    for fault in faults:
        print(f"check_synth: FAIL: {fault}")
    if faults:
        return 1
    print("check_synth: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
