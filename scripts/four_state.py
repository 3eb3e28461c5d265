#!/usr/bin/env python3
# Four-state reset check of a level

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ROOT, TIME_SCALE, CheckError, clock_probe, kit_folder, level_settings, parse_netlist, \
    run_simulator, say, time_scale_fault, write_cell_models

PORT = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:var\s+)?(?:logic|wire|reg)\s+)?(?:signed\s+)?"
                  r"((?:\[[^\]]+\]\s*)*)([A-Za-z_]\w*)$")


class Port:
    def __init__(self, name, direction, packed):
        self.name = name
        self.direction = direction
        self.packed = packed

    def declaration(self):
        return f"{self.packed} {self.name}" if self.packed else self.name


def split_top_level(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current.strip())
    return items


def closing(text, start):
    """Return the index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError("unbalanced brackets in a module header")


def rtl_ports(files, top):
    """Read the ANSI port list of the top module, and the packages that its header imports."""
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing source {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b", text)
        if not match:
            continue
        position = match.end()
        imports = []
        while True:
            found = re.compile(r"\s*import\s+([\w:*,\s]+);").match(text, position)
            if not found:
                break
            imports.append(found.group(1).strip())
            position = found.end()
        found = re.compile(r"\s*#\s*\(").match(text, position)
        if found:
            position = closing(text, found.end() - 1)
        found = re.compile(r"\s*\(").match(text, position)
        if not found:
            raise CheckError(f"{path}: no port list after module {top}")
        end = closing(text, found.end() - 1)
        ports = []
        direction = None
        for item in split_top_level(text[found.end():end - 1]):
            parsed = PORT.match(" ".join(item.split()))
            if not parsed:
                raise CheckError(f"{path}: unparsed port declaration {item!r}")
            direction = parsed.group(1) or direction
            if direction is None:
                raise CheckError(f"{path}: port {parsed.group(3)} without a direction")
            ports.append(Port(parsed.group(3), direction, parsed.group(2).replace(" ", "")))
        return ports, imports
    raise CheckError(f"no module {top} in the sources")


def netlist_ports(path, top):
    modules, _ = parse_netlist(path)
    if top not in modules:
        raise CheckError(f"no module {top} in {path}")
    module = modules[top]
    ports = []
    for name in module.ports:
        packed = f"[{module.ranges[name][0]}:{module.ranges[name][1]}]" if name in module.ranges else ""
        ports.append(Port(name, module.directions[name], packed))
    return ports


def control_outputs(ports):
    """Take every single-bit output and every credit count, and leave data buses and scan out."""
    names = []
    for port in ports:
        if port.direction == "input" or port.name.startswith("scan_"):
            continue
        if not port.packed or "credit" in port.name:
            names.append(port.name)
    return names


def write_state_bench(path, top, ports, imports, settings, idle, alternate, controls, reset_ns, cycles):
    inputs = [port for port in ports if port.direction == "input"]
    clocks = [name for name in settings["clocks"] if any(port.name == name for port in inputs)]
    resets = {name: value for name, value in settings["resets"].items() if any(port.name == name for port in inputs)}
    if not clocks:
        raise CheckError(f"{top} has none of the clock ports {settings['clocks']}")
    periods = dict(zip(settings["clocks"], settings["periods"]))
    sample_clock = clocks[0]

    # The bench has no timescale directive, so it runs on the one that the design takes from the
    # cell models, and its probe measures that.
    lines = ["module state_tb;"]
    lines += [f"  import {name};" for name in imports]
    lines += [""]
    lines += [f"  logic {port.declaration()};" for port in inputs]
    lines += [f"  wire {port.declaration()};" for port in ports if port.direction != "input"]
    lines += [f"  int unknown_{index} = 0;" for index in range(len(controls))]
    lines += ["  bit released = 0;", "", f"  {top} dut ("]
    lines += [",\n".join(f"    .{port.name}({port.name})" for port in ports)]
    lines += ["  );", "", f"  clock_probe u_clock_probe (.clock({sample_clock}));", ""]

    # run the clocks
    for name in clocks:
        lines += [f"  initial {name} = 1'b0;", f"  always #({periods[name] / 2:.3f}) {name} = ~{name};"]
    for name in alternate:
        lines += [f"  always @(posedge {sample_clock}) {name} <= ~{name};"]
    lines += [""]

    # hold the inputs idle and pulse the resets
    lines += ["  initial begin"]
    for port in inputs:
        if port.name in clocks:
            continue
        if port.name in alternate:
            lines.append(f"    {port.name} = 1'b0;")
        elif port.name in resets:
            lines.append(f"    {port.name} = 'x;")
        else:
            lines.append(f"    {port.name} = {idle.get(port.name, chr(39) + '0')};")
    lines += ["    #1;"]
    lines += [f"    {name} = 1'b{value};" for name, value in resets.items()]
    lines += [f"    #{reset_ns};"]
    lines += [f"    {name} = 1'b{1 - value};" for name, value in resets.items()]
    lines += ["    released = 1;", "    $display(\"four-state: reset released at %0.1f ns\", $realtime);", "  end", ""]

    # sample the control outputs
    lines += ["  initial begin", "    wait (released);", f"    for (int cycle = 1; cycle <= {cycles}; cycle++) begin",
              f"      @(negedge {sample_clock});"]
    for index, name in enumerate(controls):
        lines += [f"      if ($isunknown({name})) begin",
                  f"        if (unknown_{index} == 0) $display(\"four-state: {name} is %b at %0.1f ns\", {name}, $realtime);",
                  f"        unknown_{index}++;",
                  "      end"]
    lines += ["      if (cycle % 100 == 0) $display(\"four-state: cycle %0d\", cycle);", "    end"]
    for index, name in enumerate(controls):
        lines.append(f"    $display(\"four-state: output {name} unknown in %0d of {cycles} cycles, last %b\", "
                     f"unknown_{index}, {name});")
    lines += ["    $display(\"four-state: done\");", "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines) + "\n" + clock_probe())
    return periods[sample_clock]


def check_run(label, args, settings, models, sources, ports, imports, idle, out_dir):
    """Simulate one view of the level, and return its passed and failed counts."""
    controls = control_outputs(ports)
    say(f"{label}: {len(controls)} control outputs: {' '.join(controls)}")
    bench = out_dir / f"{label}_tb.sv"
    period = write_state_bench(bench, settings["top"], ports, imports, settings, idle, args.alternate, controls,
                               args.reset_ns, args.cycles)
    result_line = re.compile(r"four-state: output (\S+) unknown in (\d+) of (\d+) cycles, last (\S+)$")
    code, lines = run_simulator(args.sim, models + sources + [bench], "state_tb", args.seed, out_dir, label,
                                lambda line: not result_line.search(line))
    counts = {}
    finals = {}
    for line in lines:
        match = result_line.search(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
            finals[match.group(1)] = match.group(4)
    if code != 0 or not any(line.endswith("four-state: done") for line in lines):
        raise CheckError(f"{label}: simulator ended with exit code {code} before the run was done "
                         f"(see {out_dir / (label + '.log')})")
    missing = [name for name in controls if name not in counts]
    if missing:
        raise CheckError(f"{label}: no result for {', '.join(missing)}")
    fault = time_scale_fault(lines, period)
    if fault:
        raise CheckError(f"{label}: {fault} (see {out_dir / (label + '.log')})")
    say(f"{label}: time scale {TIME_SCALE}, clock period {period:.3f} ns measured")
    say(f"{label}: values at the end: {' '.join(f'{name}={finals[name]}' for name in controls)}")
    unknown = [name for name in controls if counts[name]]
    for name in unknown:
        say(f"{label}: FAIL {name} is unknown in {counts[name]} of {args.cycles} cycles after reset")
    say(f"{label}: {len(controls) - len(unknown)} of {len(controls)} control outputs known after reset")
    return len(controls) - len(unknown), len(unknown)


def main():
    parser = argparse.ArgumentParser(description="Reset a level from an unknown state and look for unknown control outputs.")
    parser.add_argument("--design", type=Path, required=True, help="design description (designs/NAME.json)")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of the description")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="netlist of the level, then those of its hardened blocks")
    parser.add_argument("--files", type=Path, help="list of RTL sources in place of the description's")
    parser.add_argument("--idle", action="append", default=[], metavar="PORT=VALUE",
                        help="idle value of an input other than 0, such as way_enable='1")
    parser.add_argument("--alternate", action="append", default=[], metavar="PORT",
                        help="input that is high in every second cycle of the first clock, such as axi_phase")
    parser.add_argument("--sim", default=os.environ.get("SIM"), help="simulator command (default: $SIM)")
    parser.add_argument("--kit", help="IHP SG13G2 kit folder (default: $PDK_ROOT/ihp-sg13g2)")
    parser.add_argument("--out", type=Path, help="build folder (default: build/checks/state-TOP)")
    parser.add_argument("--reset-ns", type=float, default=100.0, help="reset length")
    parser.add_argument("--cycles", type=int, default=300, help="cycles checked after reset")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    passed = 0
    failed = 0
    try:
        if not args.rtl and not args.netlist:
            raise CheckError("nothing to simulate: give --rtl, --netlist or both")
        settings = level_settings(args.design)
        top = settings["top"]
        out_dir = (args.out or ROOT / "build/checks" / f"state-{top}").resolve()
        out_dir.mkdir(parents=True, exist_ok=True)
        idle = {}
        for item in args.idle:
            name, separator, value = item.partition("=")
            if not separator:
                raise CheckError(f"idle value {item!r} is not PORT=VALUE")
            idle[name] = value
        say(f"four-state: writing cell models into {out_dir}")
        models = write_cell_models(kit_folder(args.kit), settings["macros"], out_dir)

        # simulate the RTL
        if args.rtl:
            files = settings["files"]
            if args.files:
                files = [Path(line.strip()).resolve() for line in args.files.read_text().splitlines() if line.strip()]
            ports, imports = rtl_ports(files, top)
            say(f"four-state: RTL of {top} from {len(files)} sources")
            result = check_run("rtl", args, settings, models, files, ports, imports, idle, out_dir)
            passed += result[0]
            failed += result[1]

        # simulate the netlist
        if args.netlist:
            for path in args.netlist:
                if not path.is_file():
                    raise CheckError(f"missing netlist {path}")
            say(f"four-state: netlist {args.netlist[0]}")
            ports = netlist_ports(args.netlist[0], top)
            result = check_run("netlist", args, settings, models, [path.resolve() for path in args.netlist], ports,
                               [], idle, out_dir)
            passed += result[0]
            failed += result[1]
    except CheckError as error:
        say(f"four-state: FAIL {error}")
        failed += 1

    say(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
