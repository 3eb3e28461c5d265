#!/usr/bin/env python3
# Kit wrapper generator

import argparse
import os
import re
import sys
from pathlib import Path

SCRIPT = "scripts/gen_kit_maps.py"
POWER_USES = {"POWER", "GROUND"}


def log(message):
    print(f"gen_kit_maps: {message}", flush=True)


def fail(message):
    sys.exit(f"gen_kit_maps: error: {message}")


# Verilog reading

def preprocess(text):
    """Keep the branches that apply with no macro defined on the command line."""
    defined = set()
    stack = []
    kept = []
    for line in text.splitlines():
        words = line.strip().split()
        directive = words[0] if words else ""
        active = all(stack)
        if directive in ("`ifdef", "`ifndef"):
            present = words[1] in defined
            stack.append(present if directive == "`ifdef" else not present)
        elif directive == "`elsif":
            fail("`elsif is not handled")
        elif directive == "`else":
            stack[-1] = not stack[-1]
        elif directive == "`endif":
            stack.pop()
        elif active:
            if directive == "`define":
                defined.add(words[1])
            kept.append(line)
    return "\n".join(kept)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def evaluate(expression, parameters):
    for name, value in parameters.items():
        expression = re.sub(rf"\b{name}\b", str(value), expression)
    if not re.fullmatch(r"[0-9+\-*/() <>]+", expression):
        fail(f"cannot evaluate '{expression}'")
    return int(eval(expression))


def verilog_ports(path, module):
    """Return {port: (direction, width)} of the module's first definition."""
    text = strip_comments(preprocess(path.read_text()))
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if match is None:
        fail(f"module {module} not found in {path}")
    body = match.group(1)

    header = re.match(r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, flags=re.S)
    if header is None:
        fail(f"cannot read the port list of {module}")
    order = [name.strip() for name in header.group(2).split(",") if name.strip()]

    parameters = {}
    for name, value in re.findall(r"\bparameter\s+(\w+)\s*=\s*([^;,]+)", body):
        parameters[name] = evaluate(value.strip(), parameters)

    declared = {}
    pattern = r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]+\])?\s*([\w\s,]+?)\s*;"
    for direction, bus, names in re.findall(pattern, body):
        width = 1
        if bus:
            msb, lsb = bus[1:-1].split(":")
            width = evaluate(msb, parameters) - evaluate(lsb, parameters) + 1
        for name in names.split(","):
            declared[name.strip()] = (direction, width)

    missing = [name for name in order if name not in declared]
    if missing:
        fail(f"{module}: no declaration for {missing}")
    return {name: declared[name] for name in order}


# LEF reading

def lef_pins(path, macro):
    """Return {pin: (direction, width)} of the macro's signal pins."""
    text = path.read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, flags=re.S | re.M)
    if match is None:
        fail(f"macro {macro} not found in {path}")
    pins = {}
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1),
                                  flags=re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", block)
        if use and use.group(1) in POWER_USES:
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", block).group(1).lower()
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        index = int(bit.group(2)) if bit else 0
        entry = pins.setdefault(base, [direction, set()])
        entry[1].add(index)
    result = {}
    for base, (direction, indices) in pins.items():
        if indices != set(range(len(indices))):
            fail(f"{macro}: pin {base} has gaps in its bits")
        result[base] = (direction, len(indices))
    return result


def read_view(verilog, lef, name):
    ports = verilog_ports(verilog, name)
    pins = lef_pins(lef, name)
    if ports != pins:
        fail(f"{name}: Verilog ports {ports} differ from LEF pins {pins}")
    log(f"{name}: {len(ports)} signal ports agree in {verilog.name} and {lef.name}")
    return ports


# wrapper writing

WRAPPER_PORTS = {
    "l2c_sram_64x64": [
        ("input ", "", "clk"), ("input ", "", "cs"), ("input ", "", "we"),
        ("input ", "[5:0]", "addr"), ("input ", "[63:0]", "wdata"),
        ("input ", "[63:0]", "wmask"), ("output", "[63:0]", "rdata"),
    ],
    "l2c_sram_256x64": [
        ("input ", "", "clk"), ("input ", "", "cs"), ("input ", "", "we"),
        ("input ", "[7:0]", "addr"), ("input ", "[63:0]", "wdata"),
        ("output", "[63:0]", "rdata"),
    ],
    "l2c_sram_256x32": [
        ("input ", "", "clk"), ("input ", "", "cs"), ("input ", "", "we"),
        ("input ", "[7:0]", "addr"), ("input ", "[31:0]", "wdata"),
        ("output", "[31:0]", "rdata"),
    ],
    "l2c_clock_gate": [
        ("input ", "", "clk"), ("input ", "", "enable"), ("input ", "", "test_enable"),
        ("output", "", "gclk"),
    ],
}


def instance(cell, name, connections, ports):
    """Connect every port of the kit's view, in its own order."""
    if set(connections) != set(ports):
        fail(f"{cell}: connections {sorted(connections)} do not match ports {sorted(ports)}")
    for port, value in connections.items():
        direction, width = ports[port]
        if isinstance(value, tuple):
            value, expected = value
            if expected != width:
                fail(f"{cell}.{port} is {width} bits, the wrapper gives {expected}")
        elif width != 1:
            fail(f"{cell}.{port} is {width} bits, the wrapper gives 1")
        if direction == "output" and value[0].isdigit():
            fail(f"{cell}.{port} is an output tied to {value}")
    pad = max(len(port) for port in ports)
    lines = [f"  {cell} {name} ("]
    for index, port in enumerate(ports):
        value = connections[port]
        value = value[0] if isinstance(value, tuple) else value
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"    .{port.ljust(pad)} ({value}){comma}")
    lines.append("  );")
    return lines


def module_text(title, kit, name, body):
    lines = [
        f"// {title}",
        f"// Generated by {SCRIPT} from the installed {kit} kit. Do not edit.",
        "",
        f"module {name} (",
    ]
    ports = WRAPPER_PORTS[name]
    for index, (direction, bus, port) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        bus = f"{bus} " if bus else ""
        lines.append(f"  {direction} logic {bus}{port}{comma}")
    lines += [");", ""] + body + ["", "endmodule", ""]
    return "\n".join(lines)


def ihp_sram(ports, cell, depth_bits, width, masked):
    body = [
        "  logic write_enable;",
        "  logic read_enable;",
        f"  logic [{width - 1}:0] bit_mask;",
    ]
    if masked:
        half = width // 2
        body += [
            "  logic unused_mask;",
            "",
            "  // Write whole halves from mask bits 0 and 32 only, as the sky130 map does,",
            "  // so that both kits store the same bits.",
            f"  assign bit_mask = {{{{{half}{{wmask[{half}]}}}}, {{{half}{{wmask[0]}}}}}};",
            f"  assign unused_mask = ^{{wmask[{width - 1}:{half + 1}], wmask[{half - 1}:1]}};",
        ]
    else:
        body += ["", f"  assign bit_mask = {{{width}{{1'b1}}}};"]
    body += [
        "",
        "  // Read only when not writing, so that a write never updates rdata.",
        "  assign write_enable = cs & we;",
        "  assign read_enable = cs & ~we;",
        "",
    ]
    connections = {
        "A_CLK": "clk",
        "A_MEN": "cs",
        "A_WEN": "write_enable",
        "A_REN": "read_enable",
        "A_ADDR": ("addr", depth_bits),
        "A_DIN": ("wdata", width),
        "A_DLY": "1'b1",
        "A_DOUT": ("rdata", width),
        "A_BM": ("bit_mask", width),
        "A_BIST_CLK": "1'b0",
        "A_BIST_EN": "1'b0",
        "A_BIST_MEN": "1'b0",
        "A_BIST_WEN": "1'b0",
        "A_BIST_REN": "1'b0",
        "A_BIST_ADDR": (f"{depth_bits}'d0", depth_bits),
        "A_BIST_DIN": (f"{width}'d0", width),
        "A_BIST_BM": (f"{width}'d0", width),
    }
    return body + instance(cell, "u_macro", connections, ports)


def sky130_macro(ports, name, address, wdata, rdata, mask, spare):
    """Use the read-write port only and tie the read port off."""
    connections = {
        "clk0": "clk",
        "csb0": "chip_select_n",
        "web0": "write_enable_n",
        "wmask0": (mask, 4),
        "addr0": (address, 8),
        "din0": (wdata, 32),
        "dout0": (rdata, 32),
        "clk1": "1'b0",
        "csb1": "1'b1",
        "addr1": ("8'd0", 8),
        "dout1": (spare, 32),
    }
    return instance(SKY130_SRAM, name, connections, ports)


SKY130_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

SKY130_SELECT = [
    "  assign chip_select_n = ~cs;",
    "  assign write_enable_n = ~we;",
]


def generate_ihp(pdk_root):
    sram = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram"
    stdcell = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
    files = {}

    for name, depth_bits, width, masked in (
        ("l2c_sram_64x64", 6, 64, True),
        ("l2c_sram_256x64", 8, 64, False),
        ("l2c_sram_256x32", 8, 32, False),
    ):
        words = 1 << depth_bits
        cell = f"RM_IHPSG13_1P_{words}x{width}_c2_bm_bist"
        ports = read_view(sram / f"verilog/{cell}.v", sram / f"lef/{cell}.lef", cell)
        body = ihp_sram(ports, cell, depth_bits, width, masked)
        title = f"{words}x{width} SRAM for IHP SG13G2"
        files[name] = module_text(title, "IHP SG13G2", name, body)

    cell = "sg13g2_slgcp_1"
    ports = read_view(stdcell / "verilog/sg13g2_stdcell.v", stdcell / "lef/sg13g2_stdcell.lef", cell)
    connections = {"CLK": "clk", "GATE": "enable", "SCE": "test_enable", "GCLK": "gclk"}
    body = instance(cell, "u_macro", connections, ports)
    files["l2c_clock_gate"] = module_text("Clock gate for IHP SG13G2", "IHP SG13G2",
                                          "l2c_clock_gate", body)
    return files


def generate_sky130(pdk_root):
    sram = pdk_root / "sky130A/libs.ref/sky130_sram_macros"
    stdcell = pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd"
    ports = read_view(sram / f"verilog/{SKY130_SRAM}.v", sram / f"lef/{SKY130_SRAM}.lef",
                      SKY130_SRAM)
    files = {}

    # tags, one macro for each 32-bit half, a quarter of the words used
    body = [
        "  logic chip_select_n;",
        "  logic write_enable_n;",
        "  logic [7:0] address;",
        "  logic [3:0] mask_lo;",
        "  logic [3:0] mask_hi;",
        "  logic unused_mask;",
        "  logic [31:0] unused_read_lo;",
        "  logic [31:0] unused_read_hi;",
        "",
    ] + SKY130_SELECT + [
        "  assign address = {2'b00, addr};",
        "",
        "  // Write whole halves from mask bits 0 and 32 only.",
        "  assign mask_lo = {4{wmask[0]}};",
        "  assign mask_hi = {4{wmask[32]}};",
        "  assign unused_mask = ^{wmask[63:33], wmask[31:1]};",
        "",
    ]
    body += sky130_macro(ports, "u_macro_lo", "address", "wdata[31:0]", "rdata[31:0]",
                         "mask_lo", "unused_read_lo")
    body.append("")
    body += sky130_macro(ports, "u_macro_hi", "address", "wdata[63:32]", "rdata[63:32]",
                         "mask_hi", "unused_read_hi")
    files["l2c_sram_64x64"] = module_text("64x64 SRAM for sky130 from two 256x32 macros",
                                          "sky130", "l2c_sram_64x64", body)

    # data, two macros side by side
    body = [
        "  logic chip_select_n;",
        "  logic write_enable_n;",
        "  logic [31:0] unused_read_lo;",
        "  logic [31:0] unused_read_hi;",
        "",
    ] + SKY130_SELECT + [""]
    body += sky130_macro(ports, "u_macro_lo", "addr", "wdata[31:0]", "rdata[31:0]",
                         "4'b1111", "unused_read_lo")
    body.append("")
    body += sky130_macro(ports, "u_macro_hi", "addr", "wdata[63:32]", "rdata[63:32]",
                         "4'b1111", "unused_read_hi")
    files["l2c_sram_256x64"] = module_text("256x64 SRAM for sky130 from two 256x32 macros",
                                           "sky130", "l2c_sram_256x64", body)

    # check bits, one macro
    body = [
        "  logic chip_select_n;",
        "  logic write_enable_n;",
        "  logic [31:0] unused_read;",
        "",
    ] + SKY130_SELECT + [""]
    body += sky130_macro(ports, "u_macro", "addr", "wdata", "rdata", "4'b1111", "unused_read")
    files["l2c_sram_256x32"] = module_text("256x32 SRAM for sky130", "sky130",
                                           "l2c_sram_256x32", body)

    cell = "sky130_fd_sc_hd__sdlclkp_1"
    ports = read_view(stdcell / "verilog/sky130_fd_sc_hd.v", stdcell / "lef/sky130_fd_sc_hd.lef",
                      cell)
    connections = {"CLK": "clk", "GATE": "enable", "SCE": "test_enable", "GCLK": "gclk"}
    body = instance(cell, "u_macro", connections, ports)
    files["l2c_clock_gate"] = module_text("Clock gate for sky130", "sky130", "l2c_clock_gate",
                                          body)
    return files


def main():
    repo = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Write the SRAM and clock-gate wrappers of both kits.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"),
                        help="folder holding ihp-sg13g2 and sky130A (default: $PDK_ROOT)")
    parser.add_argument("--out", default=str(repo / "rtl/kit"),
                        help="folder that receives ihp/ and sky130/")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    args = parser.parse_args()
    if not args.pdk_root:
        fail("set PDK_ROOT or give --pdk-root")
    pdk_root = Path(args.pdk_root)
    out = Path(args.out)

    stale = 0
    for kit, generate in (("ihp", generate_ihp), ("sky130", generate_sky130)):
        log(f"reading the {kit} kit under {pdk_root}")
        folder = out / kit
        for name, text in generate(pdk_root).items():
            path = folder / f"{name}.sv"
            if args.check:
                current = path.read_text() if path.exists() else ""
                if current != text:
                    stale += 1
                    log(f"{path} differs from the kit")
                else:
                    log(f"{path} is up to date")
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
                log(f"wrote {path}")
    if stale:
        fail(f"{stale} wrappers differ, run {SCRIPT} again")


if __name__ == "__main__":
    main()
