#!/usr/bin/env python3
# Edits of the ECC log patch for the routed top

import argparse
import json
import re
from pathlib import Path


# Select nets of a side up to this reach are driven by copies of their select's gate.
CLONE_REACH_UM = 300

# the library's fanout limit
MAX_FANOUT = 8

# complement of each gate family, for copies that drive a select net of the other polarity
COMPLEMENT = {"sg13g2_" + a: "sg13g2_" + b for a, b in [
    ("a21oi", "a21o"), ("a21o", "a21oi"), ("nor2", "or2"), ("or2", "nor2"), ("nand2", "and2"),
    ("and2", "nand2"), ("nor3", "or3"), ("or3", "nor3"), ("nand3", "and3"), ("and3", "nand3"),
    ("nor4", "or4"), ("or4", "nor4"), ("and4", "nand4"), ("inv", "buf"), ("buf", "inv")]}
NON_INVERTING = {"a21o", "or2", "and2", "or3", "and3", "or4", "and4", "buf"}


def tcl_net(name):
    # Hierarchical names keep their brackets escaped in the database.
    name = name.strip().lstrip("\\").strip()
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cut", required=True, help="cut of the patch, from eco_cut.py --cut side")
    parser.add_argument("--patch", required=True, action="append",
                        help="WINDOW=NETLIST: synthesized netlist of one window's patch")
    parser.add_argument("--prefix", default="eco_ecc_log")
    parser.add_argument("--lef", required=True, help="cell library's LEF, for the sizes it has")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cut = json.loads(Path(args.cut).read_text())
    if cut.get("cut") != "side":
        raise SystemExit("eco_edits: the cut is not one of selects by side")
    netlists = dict(item.split("=", 1) for item in args.patch)
    if set(netlists) != set(cut["patches"]):
        raise SystemExit(f"eco_edits: patches {sorted(netlists)} do not match the cut's {sorted(cut['patches'])}")

    def output_net(window, port):
        return f"{args.prefix}_{window}_{port}"

    # cells of each window's patch, with every pin on a net of the top
    cells = []
    for window, patch in cut["patches"].items():
        ports = {name + ("_n" if inverted else ""): net for name, net, inverted in patch["inputs"]}
        text = Path(netlists[window]).read_text()
        outputs = re.findall(r'^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;', text, re.M)
        for port in outputs:
            ports[port] = output_net(window, port)
        pattern = re.compile(r'^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', re.S | re.M)
        count = 0
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            pins = []
            for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body):
                net = net.strip()
                if net in ports:
                    net = ports[net]
                elif re.fullmatch(r"1'b[01]", net):
                    raise SystemExit(f"eco_edits: {window} {name}.{pin} is tied to {net}, which the patch cannot take")
                else:
                    net = f"{args.prefix}_{window}_net{net.strip('_')}"
                pins += [pin, tcl_net(net)]
            cells.append((f"{args.prefix}_{window}_{name.strip('_')}", master, pins, window))
            count += 1
        # an output that the netlist assigns straight from an input has no cell of its own
        for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M):
            raise SystemExit(f"eco_edits: {window} patch assigns {left} from {right}; give it a cell")
        print(f"eco_edits: {window}: {count} cells of logic")

    # Each select net gets a driver of its own in its group's window, of the net's polarity. A
    # side's select nets are short, so each is driven by a copy of the gate that makes its
    # select, or by that gate's complement, at drive 2: a separate buffer after the gate cost
    # the select two stages more. A spine net, long, and any net whose gate has no complement
    # in the library, gets a buffer or an inverter on the patch's output, strong where the net
    # is long.
    def driver_of(net):
        for index, (name, master, pins, window) in enumerate(cells):
            for at in range(0, len(pins), 2):
                if pins[at] in ("X", "Y") and pins[at + 1] == net:
                    return index
        raise SystemExit(f"eco_edits: nothing of the patch drives {net}")

    masters = set(re.findall(r"^MACRO (sg13g2_\w+)", Path(args.lef).read_text(), re.M))
    cloned = 0
    for root in cut["roots"]:
        window, port = root["source"].split(".")
        high = root["polarity"] == "high"
        net = tcl_net(output_net(window, port))
        copy = None
        if root["group"] in ("west", "east") and root["reach_um"] <= CLONE_REACH_UM:
            index = driver_of(net)
            name, master, pins, _ = cells[index]
            family = re.sub(r"_\d+$", "", master)
            invert = not high
            if family == "sg13g2_inv":
                # the select is the complement of the gate before the inverter
                index = driver_of(pins[pins.index("A") + 1])
                name, master, pins, _ = cells[index]
                family = re.sub(r"_\d+$", "", master)
                invert = not invert
            if invert:
                family = COMPLEMENT.get(family)
            if family and f"{family}_2" in masters:
                output = "X" if family.removeprefix("sg13g2_") in NON_INVERTING else "Y"
                copy = [item for at in range(0, len(pins), 2) if pins[at] not in ("X", "Y")
                        for item in (pins[at], pins[at + 1])] + [output, tcl_net(root["net"])]
                cells.append((f"{args.prefix}_{root['group']}_drive{len(cells)}", f"{family}_2", copy, root["group"]))
                cloned += 1
        if copy is None:
            size = 8 if root["reach_um"] > 300 else 4
            master = f"sg13g2_{'buf' if high else 'inv'}_{size}"
            pins = ["A", net, "X" if high else "Y", tcl_net(root["net"])]
            cells.append((f"{args.prefix}_{root['group']}_drive{len(cells)}", master, pins, root["group"]))
    print(f"eco_edits: {cloned} of {len(cut['roots'])} select nets driven by copies of their gates")

    # Each join input that a west stage feeds takes the west gate. The stage's old buffers were
    # sized for release 1.1's slack, so new cells in the west window take the stage's output over
    # the long wire in their place, and the old ones are swept: a small buffer that loads the
    # stage's weak gate least, then a strong inverter on the wire. A stage whose join input must
    # be 1 when the west side does not win then passes through a NAND with the gate, on the
    # NAND's fast input. One whose input must be 0 passes through a NOR with the gate's
    # complement instead.
    fixed = []
    for gate in cut["gates"]:
        index = gate["net"].split("_")[-1].removeprefix("gate")
        # cells and their nets need names of their own in the netlist
        near = f"{args.prefix}_west_near{index}"
        data = f"{args.prefix}_west_data{index}"
        near_net = f"{near}_out"
        data_net = f"{data}_out"
        if not gate["idle"]:
            raise SystemExit(f"eco_edits: join input {gate['pins']} must be 0 when idle, which the edits do not build")
        # the inverter's output is the complement of the stage's value at the join
        first = "sg13g2_inv_2" if gate["inversions"] % 2 else "sg13g2_buf_2"
        cells.append((near, first, ["A", tcl_net(gate["stage_net"]), "Y" if "inv" in first else "X", tcl_net(near_net)], "west"))
        cells.append((data, "sg13g2_inv_8", ["A", tcl_net(near_net), "Y", tcl_net(data_net)], "west"))
        pins = ["A", tcl_net(output_net("spine", "west_gate")), "B", tcl_net(data_net), "Y", tcl_net(gate["net"])]
        cells.append((f"{args.prefix}_{gate['window']}_{gate['net'].split('_')[-1]}", "sg13g2_nand2_2", pins, gate["window"]))
        fixed += [near, data, cells[-1][0]]

    # cells of a patch whose every output the copies took over are left out
    wanted = {tcl_net(item["net"]) for item in cut["roots"] + cut["gates"]} | {tcl_net(item["output"]) for item in cut["rebuilt"]}
    while True:
        read = {cell[2][at + 1] for cell in cells for at in range(0, len(cell[2]), 2) if cell[2][at] not in ("X", "Y")}
        dead = [cell for cell in cells if not any(cell[2][at] in ("X", "Y") and (cell[2][at + 1] in read or cell[2][at + 1] in wanted)
                                                  for at in range(0, len(cell[2]), 2))]
        if not dead:
            break
        for cell in dead:
            print(f"eco_edits: {cell[0]} ({cell[1]}) drives nothing once the copies drive its select nets, left out")
            cells.remove(cell)

    # Cells of release 1.1 rebuilt in a window: the same function on the same nets. The old one
    # loses its output net like a select net's old driver, and is swept.
    for item in cut["rebuilt"]:
        pins = [value for pin, net in item["pins"].items() for value in (pin, tcl_net(net))]
        cells.append((f"{args.prefix}_{item['window']}_{item['cell'].strip('_')}", item["new_master"], pins, item["window"]))
        fixed.append(cells[-1][0])

    # Gates of a patch that drive four pins or more take their stronger size, where the library
    # has one.
    fanout = {}
    for name, master, pins, window in cells:
        for index in range(0, len(pins), 2):
            if pins[index] not in ("X", "Y"):
                fanout[pins[index + 1]] = fanout.get(pins[index + 1], 0) + 1
    masters = set(re.findall(r"^MACRO (sg13g2_\w+)", Path(args.lef).read_text(), re.M))
    sized = []
    for name, master, pins, window in cells:
        output = next(pins[index + 1] for index in range(0, len(pins), 2) if pins[index] in ("X", "Y"))
        stronger = re.sub(r"_1$", "_2", master)
        if fanout.get(output, 0) >= 4 and stronger != master and stronger in masters:
            master = stronger
        sized.append((name, master, pins, window))
    cells = sized

    # every select net and gated input is driven by one cell of the patch, and every output of a
    # window's patch is read
    driven = {}
    for name, master, pins, window in cells:
        for index in range(0, len(pins), 2):
            if pins[index] in ("X", "Y"):
                if pins[index + 1] in driven:
                    raise SystemExit(f"eco_edits: {pins[index + 1]} has two drivers")
                driven[pins[index + 1]] = name
    for item in cut["roots"] + cut["gates"] + [{"net": item["output"]} for item in cut["rebuilt"]]:
        if tcl_net(item["net"]) not in driven:
            raise SystemExit(f"eco_edits: {item['net']} is not driven by a cell of the patch")
    for net in driven:
        if net.startswith(args.prefix) and "_net" not in net and fanout.get(net, 0) == 0 \
                and not any(tcl_net(item["net"]) == net for item in cut["roots"] + cut["gates"]):
            raise SystemExit(f"eco_edits: the patch output {net} is read by nothing")

    # A net of the top that the patch reads must stay within the library's fanout of 8. Where
    # the patch's pins would take it over, each window that reads it through two pins or more
    # reads it through a buffer of its own.
    patch_pins = {}
    for name, master, pins, window in cells:
        for at in range(0, len(pins), 2):
            net = pins[at + 1]
            if pins[at] not in ("X", "Y") and not net.startswith(args.prefix):
                patch_pins.setdefault(net, {}).setdefault(window, []).append((name, at))
    known = {tcl_net(net): count for net, count in cut["fanout"].items()}
    buffered = 0
    for net, windows in sorted(patch_pins.items()):
        total = known.get(net, 0) + sum(len(items) for items in windows.values())
        if total <= MAX_FANOUT:
            continue
        for window, items in sorted(windows.items()):
            if len(items) < 2:
                continue
            copy = f"{args.prefix}_{window}_copy{buffered}"
            for name, at in items:
                index = next(i for i, cell in enumerate(cells) if cell[0] == name)
                pins = list(cells[index][2])
                pins[at + 1] = tcl_net(f"{copy}_out")
                cells[index] = (cells[index][0], cells[index][1], pins, cells[index][3])
            cells.append((copy, "sg13g2_buf_4", ["A", net, "X", tcl_net(f"{copy}_out")], window))
            buffered += 1
        print(f"eco_edits: {net} would have {total} pins, read through buffers")

    # no cell may share its name with a net
    names = {cell[0] for cell in cells}
    for cell in cells:
        for at in range(0, len(cell[2]), 2):
            if cell[2][at + 1].replace("\\", "") in names:
                raise SystemExit(f"eco_edits: net {cell[2][at + 1]} has the name of a cell")

    lines = ["# Edits of the ECC log patch, generated by eco_edits.py", ""]
    roots = [root for root in cut["roots"] if "shared" not in root]
    moves = [root for root in cut["roots"] if "shared" in root] + cut["gates"]
    lines.append("set eco_roots {" + " ".join("{" + tcl_net(net) + "}" for net in [item["net"] for item in roots] + [item["output"] for item in cut["rebuilt"]]) + "}")
    lines.append("set eco_splits {")
    for item in moves:
        pins = " ".join("{" + name + " " + pin + "}" for name, pin in item["pins"])
        lines.append(f"  {{{tcl_net(item['shared'])} {tcl_net(item['net'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers {" + " ".join("{" + name + "}" for name in cut["registers"]) + "}")
    lines.append("set eco_fixed {" + " ".join(fixed) + "}")
    lines.append("set eco_cells {")
    for name, master, pins, window in cells:
        lines.append("  {" + name + " " + master + " {" + " ".join("{" + item + "}" for item in pins) + "} " + window + "}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = {window: sum(1 for cell in cells if cell[3] == window) for window in cut["patches"]}
    print(f"eco_edits: {len(cells)} cells ({', '.join(f'{window} {count}' for window, count in counts.items())}), "
          f"{len(roots)} root nets, {len(cut['rebuilt'])} cells rebuilt, {len(moves)} moved pins, wrote {args.out}")


if __name__ == "__main__":
    main()
