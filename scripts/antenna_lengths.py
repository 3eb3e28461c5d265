#!/usr/bin/env python3
# Antenna wire lengths on spare inputs

import argparse
import re
import sys
from pathlib import Path

SPARES = ["sg13g2_inv_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1",
          "sg13g2_xor2_1", "sg13g2_buf_4", "sg13g2_sdfrbpq_1", "sg13g2_slgcp_1"]
LAYER_RULES = {"ANTENNAMODEL", "ANTENNACUMAREARATIO", "ANTENNACUMDIFFAREARATIO", "ANTENNAAREARATIO",
               "ANTENNADIFFAREARATIO"}
PIN_RULES = {"ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMAXAREACAR"}


def fail(message):
    print(f"antenna lengths: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def say(message):
    print(f"antenna lengths: {message}", file=sys.stderr, flush=True)


def blocks(text, keyword):
    pattern = re.compile(rf"^\s*{keyword}\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", re.M | re.S)
    for match in pattern.finditer(text):
        yield match.group(1), [words for words in (part.split() for part in match.group(2).split(";")) if words]


def read_text(path):
    return re.sub(r"#[^\n]*", "", Path(path).read_text())


def number(word, where):
    try:
        return float(word)
    except ValueError:
        fail(f"{where}: {word!r} is no number")


def piecewise(words, where):
    points = [number(word, where) for word in words if word not in ("PWL", "(", ")")]
    if words[0] != "PWL" or len(points) < 4 or len(points) % 2:
        fail(f"{where}: cannot read the table {' '.join(words)}")
    return list(zip(points[0::2], points[1::2]))


def evaluate(table, x):
    for (x0, y0), (x1, y1) in zip(table, table[1:]):
        if x0 <= x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    fail(f"diffusion area {x} is outside the table {table}")


# technology LEF: each layer's type, minimum width and antenna statements
def read_layers(path):
    layers = []
    for name, statements in blocks(read_text(path), "LAYER"):
        layer = {"name": name, "rules": {}}
        for words in statements:
            key = words[0]
            if key == "TYPE":
                layer["type"] = words[1]
            elif key == "WIDTH" and len(words) == 2:
                layer["width"] = number(words[1], name)
            elif key.startswith("ANTENNA"):
                if key not in LAYER_RULES:
                    fail(f"{path}: layer {name} has {key}, which this script does not model")
                layer["rules"][key] = words[1:]
        layers.append(layer)
    if not layers:
        fail(f"{path}: no layers")
    return layers


# cell LEF: antenna figures of each pin of the named macros
def read_pins(path, wanted):
    pins = {}
    text = read_text(path)
    for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        macro = match.group(1)
        if macro not in wanted:
            continue
        pins[macro] = {}
        for pin, statements in blocks(match.group(2), "PIN"):
            figures = pins[macro].setdefault(pin, {})
            for words in statements:
                key = words[0]
                if not key.startswith("ANTENNA"):
                    continue
                if key not in PIN_RULES:
                    fail(f"{path}: {macro}/{pin} has {key}, which this script does not model")
                if key == "ANTENNAMODEL":
                    if words[1] != "OXIDE1":
                        fail(f"{path}: {macro}/{pin} uses {words[1]}")
                elif key != "ANTENNAMAXAREACAR":
                    if len(words) != 4 or words[2] != "LAYER":
                        fail(f"{path}: {macro}/{pin}: cannot read {' '.join(words)}")
                    figures.setdefault(key, []).append((number(words[1], f"{macro}/{pin}"), words[3]))
    missing = [name for name in wanted if name not in pins]
    if missing:
        fail(f"{path}: no macro {', '.join(missing)}")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Longest new wire on a spare input for each routing layer")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--diode", default="sg13g2_antennanp")
    parser.add_argument("--top-layer", default="TopMetal1", help="highest signal layer")
    parser.add_argument("--out", help="file for the table, else standard output")
    args = parser.parse_args()

    layers = read_layers(args.tech_lef)
    routing = [layer for layer in layers if layer.get("type") == "ROUTING"]
    names = [layer["name"] for layer in routing]
    if args.top_layer not in names:
        fail(f"{args.tech_lef}: no routing layer {args.top_layer}")
    routing = routing[:names.index(args.top_layer) + 1]
    for layer in routing:
        if "width" not in layer:
            fail(f"{args.tech_lef}: layer {layer['name']} has no WIDTH")
        rules = layer["rules"]
        if "ANTENNACUMAREARATIO" in rules and "ANTENNAAREARATIO" in rules:
            fail(f"{args.tech_lef}: layer {layer['name']} states both a cumulative and a per-layer ratio")
        kind = "ANTENNACUMAREARATIO" if "ANTENNACUMAREARATIO" in rules else "ANTENNAAREARATIO"
        if kind not in rules:
            fail(f"{args.tech_lef}: layer {layer['name']} has no area ratio")
        layer["kind"] = "cumulative" if "CUM" in kind else "per layer"
        layer["ratio"] = number(rules[kind][0], layer["name"])
        diff_kind = kind.replace("AREARATIO", "DIFFAREARATIO")
        if diff_kind not in rules:
            fail(f"{args.tech_lef}: layer {layer['name']} has no {diff_kind}")
        layer["diff_table"] = piecewise(rules[diff_kind], layer["name"])
        say(f"{layer['name']}: width {layer['width']} um, {layer['kind']} ratio {layer['ratio']:g}")

    pins = read_pins(args.cell_lef, SPARES + [args.diode])
    diode = [area for figures in pins[args.diode].values() for area, _ in figures.get("ANTENNADIFFAREA", [])]
    if len(diode) != 1:
        fail(f"{args.cell_lef}: {args.diode} has {len(diode)} diffusion areas, one expected")
    diode = diode[0]
    say(f"{args.diode}: {diode} um2 of diffusion")

    # An input's own metal inside the cell uses part of the ratio on its layer, and on every layer
    # above it when the rule is cumulative.
    inputs = []
    for master in SPARES:
        for pin, figures in sorted(pins[master].items()):
            gates = figures.get("ANTENNAGATEAREA", [])
            if not gates:
                continue
            if len(gates) != 1 or gates[0][1] != "Metal1":
                fail(f"{args.cell_lef}: {master}/{pin} has gate areas {gates}, one on Metal1 expected")
            gate = gates[0][0]
            inside = figures.get("ANTENNAPARTIALMETALAREA", [])
            unknown = [layer for _, layer in inside if layer not in names]
            if unknown:
                fail(f"{args.cell_lef}: {master}/{pin} has metal on {', '.join(unknown)}, no routing layer")
            inputs.append((master, pin, gate, inside))
            say(f"{master}/{pin}: gate {gate} um2, {sum(area for area, _ in inside):g} um2 of metal inside the cell")
    if not inputs:
        fail("no spare input has a gate area")

    def length(layer, gate, inside, diffusion):
        ratio = layer["ratio"] if diffusion == 0 else evaluate(layer["diff_table"], diffusion)
        level = names.index(layer["name"])
        used = sum(area for area, name in inside if name == layer["name"]
                   or (layer["kind"] == "cumulative" and names.index(name) < level))
        return max(0.0, ratio * gate - used) / layer["width"]

    lengths = {(master, pin): length(routing[-1], gate, inside, 0) for master, pin, gate, inside in inputs}
    shortest = min(inputs, key=lambda each: lengths[each[:2]])
    longest = max(inputs, key=lambda each: lengths[each[:2]])

    def title(entry):
        return f"``{entry[0].replace('sg13g2_', '')}`` {entry[1]}, {entry[2]:g} um2"

    lines = [
        ".. Generated by scripts/antenna_lengths.py. Do not edit by hand.",
        "",
        ".. list-table:: Longest new wire on one spare input, um",
        "   :header-rows: 1",
        "   :widths: 16 12 14 20 20 18",
        "",
        "   * - layer",
        "     - width, um",
        "     - rule",
        f"     - {title(shortest)}",
        f"     - {title(longest)}",
        f"     - {title(shortest)}, with the diode",
    ]
    for layer in routing:
        lines += [
            f"   * - {layer['name']}",
            f"     - {layer['width']:g}",
            f"     - {layer['kind']}, {layer['ratio']:g}",
            f"     - {length(layer, shortest[2], shortest[3], 0):,.0f}",
            f"     - {length(layer, longest[2], longest[3], 0):,.0f}",
            f"     - {length(layer, shortest[2], shortest[3], diode):,.0f}",
        ]
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
        say(f"wrote {args.out}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
