#!/usr/bin/env python3
"""Cell count of a netlist"""

import collections
import re
import sys

BUFFER = re.compile(r"sg13g2_buf_\d+$")
FLOP = re.compile(r"sg13g2_s?df")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
MACRO = re.compile(r"RM_IHPSG13_")
PHYSICAL = re.compile(r"fill|decap|antenna")


def read_areas(liberty):
    areas = {}
    cell = None
    with open(liberty) as text:
        for line in text:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_components(layout):
    """Count a DEF's components by cell name, without fill, decap and antenna cells."""
    counts = collections.Counter()
    inside = False
    with open(layout) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match and not PHYSICAL.search(match.group(1)):
                    counts[match.group(1)] += 1
    return counts


def read_cells(netlist):
    """Count the instances of library cells, by cell name."""
    if netlist.endswith(".def"):
        return read_components(netlist)
    counts = collections.Counter()
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: count_cells.py NETLIST|DEF LIBERTY")
    counts = read_cells(sys.argv[1])
    areas = read_areas(sys.argv[2])

    groups = collections.Counter()
    area = collections.Counter()
    for cell, count in counts.items():
        if MACRO.match(cell):
            group = "macros"
        elif not cell.startswith("sg13g2_"):
            group = "partitions"
        elif BUFFER.match(cell):
            group = "buffers"
        elif TIE.match(cell):
            group = "ties"
        elif FLOP.match(cell):
            group = "flops"
        elif cell == "sg13g2_slgcp_1":
            group = "clock gates"
        else:
            group = "logic"
        groups[group] += count
        area[group] += count * areas.get(cell, 0.0)

    unknown = [cell for cell in counts if cell.startswith("sg13g2_") and cell not in areas]
    if unknown:
        sys.exit(f"no area in the Liberty for {', '.join(sorted(unknown))}")
    cells = sum(count for group, count in groups.items() if group not in ("macros", "partitions"))
    print(f"{'group':<12} {'cells':>8} {'area um2':>12}")
    for group in ("flops", "clock gates", "logic", "buffers", "ties", "macros", "partitions"):
        print(f"{group:<12} {groups[group]:>8} {area[group]:>12.0f}")
    print(f"{'all cells':<12} {cells:>8} {sum(area[g] for g in groups if g not in ('macros', 'partitions')):>12.0f}")
    print(f"{'no buffers':<12} {cells - groups['buffers']:>8} "
          f"{sum(area[g] for g in groups if g not in ('macros', 'partitions', 'buffers')):>12.0f}")


if __name__ == "__main__":
    main()
