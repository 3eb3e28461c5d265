#!/usr/bin/env python3
# Layout check against the floorplan and scan targets

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

# Targets of each level. Lengths are in um.
LEVELS = {
    "l2c_top": {
        "die": (2922.72, 2300.0),
        "max_area_mm2": 7.0,
        "aspect": (1.2, 1.4),
        "max_start_utilization": 62.0,
        "partition_master": "l2c_bank",
        "partition_size": (1241.44, 870.0),
        "edge_margin": (20.0, 19.2),
        # instance: quadrant, orientation, side of the die that its pins face
        "partitions": {
            "u_bank0": ("northwest", "R0"),
            "u_bank1": ("southwest", "MX"),
            "u_bank2": ("northeast", "MY"),
            "u_bank3": ("southeast", "R180"),
        },
        "top_regions": {"band": 521.64, "spine": 399.52},
        "max_channel": 40.0,
        # port pattern: die edge, span ("band", "spine" or "west_margin")
        "pin_sides": [
            (r"c0_", "west", "band"),
            (r"c1_", "east", "band"),
            (r"axi_", "north", "spine"),
            (r"apb_", "south", "spine"),
            (r"(pclk|rst_core_n|rst_apb_n|scan_)", "south", "spine"),
            (r"clk_core$", "south", "west_margin"),
        ],
        "own_chains": range(32, 40),
        "partition_chains": {"u_bank0": 0, "u_bank1": 8, "u_bank2": 16, "u_bank3": 24},
        "chains_per_partition": 8,
    },
}

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)


def read_lef(paths):
    """Masters with size, class and pins (direction and shapes)."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cls = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = []
                layer = None
                for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin.group(2)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        rects.append((layer, tuple(float(v) for v in token.group(2).split())))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": cls.group(1).split() if cls else [],
                "pins": pins,
            }
    return masters


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "routed_layers": set(), "special": []}

    for statement in def_section(text, "COMPONENTS"):
        tokens = statement.split()
        if tokens[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design["components"][tokens[1]] = {
            "master": tokens[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": DEF_ORIENT.get(placed.group(4), placed.group(4)) if placed else None,
        }

    for statement in def_section(text, "PINS"):
        tokens = statement.split()
        if tokens[0] != "-":
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][tokens[1]] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "direction": direction.group(1) if direction else None,
            "special": special,
        }

    for statement in def_section(text, "BLOCKAGES"):
        if "PLACEMENT" not in statement:
            continue
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["blockages"].append({
            "soft": "+ SOFT" in statement,
            "rect": tuple(float(v) / units for v in rect.groups()),
        })

    for statement in def_section(text, "NETS"):
        tokens = statement.split()
        if tokens[0] != "-":
            continue
        head = statement.split("+")[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][tokens[1]] = terms
        for layer in re.findall(r"(?:ROUTED|FIXED|NEW)\s+(\w+)", statement):
            design["routed_layers"].add(layer)

    for statement in def_section(text, "SPECIALNETS"):
        for wire in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
                                statement):
            layer, width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["special"].append((layer, float(width) / units,
                                      float(x0) / units, float(y0) / units,
                                      float(x1) / units, float(y1) / units))
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def bbox(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def transform(point, component, masters):
    """A point of a master in die coordinates."""
    width, height = masters[component["master"]]["size"]
    px, py = point
    orient = component["orient"]
    if orient == "R0":
        local = (px, py)
    elif orient == "MX":
        local = (px, height - py)
    elif orient == "MY":
        local = (width - px, py)
    elif orient == "R180":
        local = (width - px, height - py)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    x, y = component["location"]
    return (x + local[0], y + local[1])


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def check_die(report, level, design, limits):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    target_w, target_h = level["die"]
    area = width * height / 1e6

    # Take the tighter of the requirements' area and the limits' die-area goal.
    max_area = level["max_area_mm2"]
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            max_area = min(max_area, goal["max"] / 1e6)
    aspect = width / height
    ok = abs(width - target_w) < 0.01 and abs(height - target_h) < 0.01
    ok = ok and area <= max_area and level["aspect"][0] <= aspect <= level["aspect"][1]
    report.result("die", ok, f"{width:.2f} x {height:.2f} um, {area:.3f} of {max_area:.3f} mm2, aspect {aspect:.2f}")


def check_partitions(report, level, design, masters):
    """Orientation, quadrant, edge margin and pin side of each partition."""
    x0, y0, x1, y1 = design["die"]
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    found = {name: c for name, c in design["components"].items()
             if c["master"] == level["partition_master"]}
    master = masters.get(level["partition_master"])
    if master is None:
        report.result("partitions", False, f"no LEF for {level['partition_master']}")
        return {}
    size_ok = all(abs(a - b) < 0.01 for a, b in zip(master["size"], level["partition_size"]))
    report.result("partition size", size_ok,
                  f"{level['partition_master']} is {master['size'][0]} x {master['size'][1]} um")
    boxes = {}
    signal_pins = [p for p in master["pins"].values() if p["use"] not in ("POWER", "GROUND") and p["rects"]]
    for name, (quadrant, orient) in level["partitions"].items():
        component = found.get(name)
        if component is None or component["location"] is None:
            report.result(f"{name} placed", False, "missing or unplaced")
            continue
        box = bbox(component, masters)
        boxes[name] = box
        fixed = component["status"] == "FIXED"
        report.result(f"{name} fixed", fixed, component["status"])
        report.result(f"{name} orientation", component["orient"] == orient,
                      f"{component['orient']}, planned {orient}")
        north = (box[1] + box[3]) / 2 > centre[1]
        east = (box[0] + box[2]) / 2 > centre[0]
        at = ("north" if north else "south") + ("east" if east else "west")
        outer_x = x1 - box[2] if east else box[0] - x0
        outer_y = y1 - box[3] if north else box[1] - y0
        margin_x, margin_y = level["edge_margin"]
        margin_ok = abs(outer_x - margin_x) <= 1.0 and abs(outer_y - margin_y) <= 1.0
        report.result(f"{name} quadrant", at == quadrant and margin_ok,
                      f"{at}, edge margins {outer_x:.2f} and {outer_y:.2f} um")
        # The pins must face the band and sit at the outer end of the die
        points = [transform(((r[1][0] + r[1][2]) / 2, (r[1][1] + r[1][3]) / 2), component, masters)
                  for p in signal_pins for r in p["rects"][:1]]
        if not points:
            report.result(f"{name} pin side", False, "its LEF has no signal pins")
            continue
        band_edge = box[1] if north else box[3]
        facing = all(abs(py - band_edge) < 2.0 for _, py in points)
        mean_x = sum(px for px, _ in points) / len(points)
        outer = mean_x > (box[0] + box[2]) / 2 if east else mean_x < (box[0] + box[2]) / 2
        report.result(f"{name} pin side", facing and outer,
                      f"{len(points)} pins {'on' if facing else 'off'} the edge toward the band, "
                      f"centred at x = {mean_x:.1f} um")
    return boxes


def check_channels(report, level, boxes):
    """Gaps between partitions that face each other."""
    names = sorted(boxes)
    planned = level["top_regions"].values()
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            if x_overlap > 0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
            elif y_overlap > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
            else:
                continue
            ok = gap <= level["max_channel"] or any(abs(gap - p) <= 1.0 for p in planned)
            kind = "plain channel" if gap <= level["max_channel"] else "top region"
            report.result(f"channel {first} {second}", ok and gap >= 0, f"{gap:.2f} um ({kind})")


def top_area(design, boxes):
    """Band and spine between the partitions."""
    x0, y0, x1, y1 = design["die"]
    west = max(b[2] for b in boxes.values() if b[2] < (x0 + x1) / 2)
    east = min(b[0] for b in boxes.values() if b[0] > (x0 + x1) / 2)
    south = max(b[3] for b in boxes.values() if b[3] < (y0 + y1) / 2)
    north = min(b[1] for b in boxes.values() if b[1] > (y0 + y1) / 2)
    return {"band": (south, north), "spine": (west, east)}


def check_keepouts(report, design, masters, boxes, regions):
    cells = [(n, c) for n, c in design["components"].items()
             if c["location"] is not None and "BLOCK" not in masters.get(c["master"], {}).get("class", [])]
    on_banks = [n for n, c in cells if any(overlap(bbox(c, masters), b) for b in boxes.values())]
    report.result("cells off the partitions", not on_banks,
                  f"{len(on_banks)} cells overlap a partition" + (f", such as {on_banks[0]}" if on_banks else ""))
    hard = [b["rect"] for b in design["blockages"] if not b["soft"]]
    covered = [n for n, b in boxes.items() if any(r[0] <= b[0] and r[1] <= b[1] and r[2] >= b[2] and r[3] >= b[3]
                                                  for r in hard)]
    report.result("partition blockages", len(covered) == len(boxes),
                  f"{len(covered)} of {len(boxes)} partitions under a hard placement blockage")
    band_low, band_high = regions["band"]
    spine_west, spine_east = regions["spine"]
    x0, y0, x1, y1 = design["die"]
    trunk = (x0, y0, min(b[0] for b in boxes.values()), band_low)
    stray = []
    for name, component in cells:
        cx0, cy0, cx1, cy1 = bbox(component, masters)
        cx, cy = (cx0 + cx1) / 2, (cy0 + cy1) / 2
        in_band = band_low <= cy <= band_high
        in_spine = spine_west <= cx <= spine_east
        in_trunk = trunk[0] <= cx <= trunk[2] and trunk[1] <= cy <= trunk[3]
        if not (in_band or in_spine or in_trunk):
            stray.append(name)
    report.result("edge margins", not stray,
                  f"{len(stray)} cells outside the band, spine and clock trunk margin"
                  + (f", such as {stray[0]}" if stray else ""))


def check_pins(report, level, design, regions):
    x0, y0, x1, y1 = design["die"]
    band_low, band_high = regions["band"]
    spine_west, spine_east = regions["spine"]
    spans = {"band": (band_low, band_high), "spine": (spine_west, spine_east),
             "west_margin": (x0, x0 + level["edge_margin"][0])}
    ports = {n: p for n, p in design["pins"].items() if not p["special"]}
    unplaced = [n for n, p in ports.items() if p["location"] is None]
    report.result("pins placed", not unplaced, f"{len(ports) - len(unplaced)} of {len(ports)} ports placed")
    matched = set()
    for pattern, side, span in level["pin_sides"]:
        names = [n for n in ports if re.match(pattern, n) and n not in matched]
        matched.update(names)
        wrong = []
        for name in names:
            location = ports[name]["location"]
            if location is None:
                wrong.append(name)
                continue
            px, py = location
            edge = {"west": abs(px - x0), "east": abs(px - x1),
                    "south": abs(py - y0), "north": abs(py - y1)}[side]
            along = py if side in ("west", "east") else px
            low, high = spans[span]
            if edge > 1.0 or not low <= along <= high:
                wrong.append(name)
        report.result(f"pins {pattern}", bool(names) and not wrong,
                      f"{len(names) - len(wrong)} of {len(names)} on the {side} edge within the {span}"
                      + (f", {wrong[0]} is not" if wrong else ""))
    rest = [n for n in ports if n not in matched]
    report.result("pins without a side", not rest, f"{len(rest)} ports match no rule"
                  + (f", such as {rest[0]}" if rest else ""))


def check_layers(report, design, settings, limits, masters):
    top = limits.get("routing", {}).get("top_layer")
    supply = limits.get("routing", {}).get("top_supply_layer")
    max_layer = settings.get("MAX_ROUTING_LAYER")
    report.result("routing top layer", max_layer == top,
                  f"MAX_ROUTING_LAYER {max_layer}, limit {top}")
    above = LAYER_ORDER[LAYER_ORDER.index(top) + 1:] if top in LAYER_ORDER else []
    signal_above = sorted(design["routed_layers"] & set(above))
    pin_above = [n for n, p in design["pins"].items() if not p["special"] and p["layer"] in above]
    report.result("signals below the supply layer", not signal_above and not pin_above,
                  f"signal wiring on {', '.join(signal_above) or 'no layer'} above {top}, "
                  f"{len(pin_above)} signal pins above it")
    straps = [s for s in design["special"] if s[0] == supply]
    upright = [s for s in straps if abs(s[2] - s[4]) < 1e-6 and abs(s[3] - s[5]) > 1e-6]
    report.result("supply straps", bool(straps) and not upright,
                  f"{len(straps)} {supply} segments, {len(upright)} of them upright")
    x0, y0, x1, y1 = design["die"]
    feeds = [n for n, p in design["pins"].items() if p["special"]]
    report.result("supply pins", bool(feeds), f"{', '.join(sorted(feeds)) or 'none'} on the die edge")


def region_area(design, regions):
    """Free area of the top: the band across the die and the spine above and below it."""
    x0, y0, x1, y1 = design["die"]
    band_low, band_high = regions["band"]
    spine_west, spine_east = regions["spine"]
    return (x1 - x0) * (band_high - band_low) + (spine_east - spine_west) * ((y1 - y0) - (band_high - band_low))


def check_utilization(report, limit, design, masters, regions, routed=False):
    """Cell area over the free area of the band and spine, with the spare cells apart."""
    free = region_area(design, regions)
    area = 0.0
    spare_area = 0.0
    spares = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or "BLOCK" in master["class"]:
            continue
        if {"SPACER", "WELLTAP", "ENDCAP"} & set(master["class"]):
            continue
        if re.search(r"(fill|decap)", component["master"]):
            continue
        if name.startswith("spare_"):
            spare_area += master["size"][0] * master["size"][1]
            spares += 1
        else:
            area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / free
    print(f"INFO spare cells: {spares}, {spare_area:.0f} um2, {100.0 * spare_area / free:.1f} % of the band and spine",
          flush=True)
    print(f"INFO total utilization with the spares: {100.0 * (area + spare_area) / free:.1f} % "
          f"({area + spare_area:.0f} of {free:.0f} um2)", flush=True)
    text = f"{utilization:.1f} % of the band and spine without the spares ({area:.0f} of {free:.0f} um2)"
    if routed:
        print(f"INFO utilization after routing: {text}", flush=True)
        return
    report.result("utilization", utilization <= limit, f"{text}, limit {limit:g} %")


def check_chains(report, level, design, masters):
    """Trace every scan chain from its input port to its output port."""
    drivers, sinks = {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    sinks.setdefault(net, []).append(("PIN", pin))
                continue
            component = design["components"].get(inst)
            if component is None:
                continue
            direction = masters.get(component["master"], {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                sinks.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def is_scan_flop(inst):
        pins = masters.get(design["components"][inst]["master"], {}).get("pins", {})
        return "SCD" in pins and "SCE" in pins

    def is_flop(inst):
        pins = masters.get(design["components"][inst]["master"], {}).get("pins", {})
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins)

    def outputs(inst):
        pins = masters[design["components"][inst]["master"]]["pins"]
        return [p for p, d in pins.items() if d["direction"] == "OUTPUT" and (inst, p) in net_of]

    def follow(net, goal):
        """Flops on a path of scan inputs and buffers from a net to a goal term, or None."""
        previous = {net: None}
        queue = [net]
        while queue:
            current = queue.pop(0)
            for inst, pin in sinks.get(current, []):
                if (inst, pin) == goal:
                    flops = []
                    step = current
                    while previous[step] is not None:
                        step, flop = previous[step]
                        if flop:
                            flops.append(flop)
                    return flops[::-1]
                if inst == "PIN":
                    continue
                master = design["components"][inst]["master"]
                if is_scan_flop(inst):
                    if pin != "SCD":
                        continue
                    flop = inst
                elif not is_flop(inst) and re.search(r"(buf|inv|dly|dll)", master) and pin in ("A", "D"):
                    flop = None
                else:
                    continue
                for out in outputs(inst):
                    if out not in ("Q", "X", "Y") and flop is None:
                        continue
                    following = net_of[(inst, out)]
                    if following not in previous:
                        previous[following] = (current, flop)
                        queue.append(following)
        return None

    own_flops = set()
    for chain in level["own_chains"]:
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops = follow(start, ("PIN", f"scan_out[{chain}]")) if start else None
        ok = bool(flops)
        report.result(f"chain {chain}", ok,
                      f"{len(flops)} flops from scan_in to scan_out" if ok else "not stitched")
        if flops:
            own_flops.update(flops)
    top_flops = [n for n, c in design["components"].items()
                 if c["master"] in masters and is_flop(n)]
    plain = [n for n in top_flops if not is_scan_flop(n)]
    report.result("scan flops", not plain, f"{len(top_flops) - len(plain)} of {len(top_flops)} flops are scan flops"
                  + (f", {plain[0]} is not" if plain else ""))
    unchained = [n for n in top_flops if is_scan_flop(n) and n not in own_flops]
    spare_flops = [n for n in top_flops if n.startswith("spare_")]
    chained_spares = sum(1 for n in spare_flops if n in own_flops)
    report.result("flops on chains", not unchained and bool(own_flops),
                  f"{len(own_flops)} flops on the top's chains, {chained_spares} of {len(spare_flops)} spare flops "
                  f"among them, {len(unchained)} left off" + (f", such as {unchained[0]}" if unchained else ""))
    for name, first in level["partition_chains"].items():
        broken = []
        for index in range(level["chains_per_partition"]):
            chain = first + index
            start = net_of.get(("PIN", f"scan_in[{chain}]"))
            into = follow(start, (name, f"scan_in[{index}]")) if start else None
            start = net_of.get((name, f"scan_out[{index}]"))
            out = follow(start, ("PIN", f"scan_out[{chain}]")) if start else None
            if into != []:
                broken.append(f"scan_in[{chain}] does not reach {name}/scan_in[{index}]")
            elif out != []:
                broken.append(f"{name}/scan_out[{index}] does not reach scan_out[{chain}]")
        report.result(f"chains through {name}", not broken,
                      f"{level['chains_per_partition'] - len(broken)} of {level['chains_per_partition']} "
                      "run from the ports through the partition"
                      + (f", {broken[0]}" if broken else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against its floorplan and scan targets")
    parser.add_argument("--level", default="l2c_top", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed, so its utilization is reported and not held to the start limit")
    parser.add_argument("--max-utilization", type=float,
                        help="start utilization limit in %% of the band and spine, without the spares "
                        "(default: the level's target)")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF of the partitions")
    parser.add_argument("--settings", required=True, help="the level's config.mk")
    parser.add_argument("--limits", required=True, help="the level's limits.toml")
    args = parser.parse_args()

    level = LEVELS[args.level]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    lefs = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef", *args.lef]
    print(f"check_floorplan: {args.level} from {args.def_file}", flush=True)
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    print(f"check_floorplan: {len(design['components'])} components, {len(design['nets'])} nets", flush=True)

    report = Report()
    check_die(report, level, design, limits)
    boxes = check_partitions(report, level, design, masters)
    if len(boxes) == len(level["partitions"]):
        regions = top_area(design, boxes)
        print(f"check_floorplan: band {regions['band'][0]:.2f} to {regions['band'][1]:.2f} um, "
              f"spine {regions['spine'][0]:.2f} to {regions['spine'][1]:.2f} um", flush=True)
        for name, width in level["top_regions"].items():
            low, high = regions[name]
            report.result(f"{name} width", abs(high - low - width) <= 1.0,
                          f"{high - low:.2f} um, planned {width:.2f}")
        check_channels(report, level, boxes)
        check_keepouts(report, design, masters, boxes, regions)
        check_pins(report, level, design, regions)
        limit = args.max_utilization if args.max_utilization is not None else level["max_start_utilization"]
        check_utilization(report, limit, design, masters, regions, args.routed)
    else:
        report.result("top regions", False, "not every partition is placed")
    check_layers(report, design, settings, limits, masters)
    check_chains(report, level, design, masters)

    if report.failed:
        print(f"check_floorplan: FAIL, {len(report.failed)} checks failed: {', '.join(report.failed)}")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
