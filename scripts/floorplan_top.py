#!/usr/bin/env python3
# Floorplan of l2c_top

import argparse
import re
import sys
from pathlib import Path


def bank_size():
    """Width and height of the bank partition, from its flow settings."""
    config = Path(__file__).resolve().parent.parent / "flow/l2c_bank/config.mk"
    match = re.search(r"^export DIE_AREA = (.*)$", config.read_text(), re.M)
    if not match:
        sys.exit(f"floorplan_top: no DIE_AREA in {config}")
    x0, y0, x1, y1 = (float(word) for word in match.group(1).split())
    return x1 - x0, y1 - y0


# Placement grid of the kit: site width, which is also the pitch of the
# vertical tracks, and row height
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Die and partitions (um). The die follows from the banks, the band that the cluster ports and
# the centre need, and the spine that the memory interface and registers need. Its width is
# rounded up to the site grid, so that the east banks' edges stay on tracks.
BANK_WIDTH, BANK_HEIGHT = bank_size()
EDGE_MARGIN = 20.0
SPINE_WIDTH = 399.52
DIE_HEIGHT = 2300.0
DIE_WIDTH = round(-(-(2 * (EDGE_MARGIN + BANK_WIDTH) + SPINE_WIDTH) // SITE_WIDTH) * SITE_WIDTH, 3)
BAND_HEIGHT = DIE_HEIGHT - 2 * (EDGE_MARGIN + BANK_HEIGHT)

# Core rows start one pin depth inside the die edge
CORE_X0 = 6 * SITE_WIDTH
CORE_Y0 = ROW_HEIGHT
CORE_X1 = DIE_WIDTH - 6 * SITE_WIDTH
CORE_ROWS = int((DIE_HEIGHT - 2 * CORE_Y0) / ROW_HEIGHT)
CORE_Y1 = CORE_Y0 + CORE_ROWS * ROW_HEIGHT

# Halo around a bank that stays free of top cells
BANK_HALO = 2.0

# Target density of the top's cells inside a unit's region
REGION_DENSITY = 0.6

# Logic joins a unit when this share of its neighbours on nets of at most
# this fanout belong to it; the passes bound the logic depth that is walked
LABEL_MAJORITY = 1.0
LABEL_MAX_FANOUT = 24
LABEL_PASSES = 12

# Free band left between a cluster port's region and the spine
MIN_FREE_CHANNEL = 40.0

# Pins keep this far from the corners of their edge segment
PIN_INSET = 6.0

# The clock pin sits on a track in the west margin, beside the chip's
# clock pad
CLOCK_PIN_X = 20 * SITE_WIDTH

# Units of the top and the site of each. A unit inside another unit takes
# its own site and leaves the outer one. A module that is instantiated
# twice (the cluster port) is told apart by the cluster number at the end
# of its instance name.
UNIT_SITES = {
    "l2c_cluster_port": ("band_west", "band_east"),
    "l2c_order_point": ("centre",),
    "l2c_crossbar_centre": ("centre",),
    "l2c_fetch_queue": ("centre",),
    "l2c_memory_if": ("spine_north",),
    "l2c_regs": ("spine_south",),
}

SITE_ORDER = ("band_west", "band_east", "centre", "spine_north", "spine_south")

# Only the cluster ports are fenced, and only through global placement.
# The other units are named, so that their logic joins no port, and find
# their sites by their pins and nets. Their paths to the ports and to each
# other cross units in one cycle, and fences of their own lengthened them.
FENCED_SITES = ("band_west", "band_east")


def snap_down(value, origin, step):
    return origin + int((value - origin) / step + 1e-6) * step


def snap_up(value, origin, step):
    count = int((value - origin) / step - 1e-6) + 1
    return origin + count * step


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def bank_sites():
    """Lower-left corner and orientation of each bank.

    The x edges sit on the vertical track grid, so that the pins of the
    mirrored copies also land on tracks. The band is a whole number of
    rows and is centred on the die.
    """
    band_rows = round(BAND_HEIGHT / ROW_HEIGHT)
    band_bottom = snap_down(DIE_HEIGHT / 2 - band_rows * ROW_HEIGHT / 2,
                            CORE_Y0, ROW_HEIGHT)
    band_top = band_bottom + band_rows * ROW_HEIGHT
    west_x = snap_up(EDGE_MARGIN, 0.0, SITE_WIDTH)
    east_x = snap_down(DIE_WIDTH - EDGE_MARGIN, 0.0, SITE_WIDTH) - BANK_WIDTH
    north_y = band_top
    south_y = band_bottom - BANK_HEIGHT
    return {
        "u_bank0": (west_x, north_y, "R0"),
        "u_bank1": (west_x, south_y, "MX"),
        "u_bank2": (east_x, north_y, "MY"),
        "u_bank3": (east_x, south_y, "R180"),
    }, (band_bottom, band_top), (west_x + BANK_WIDTH, east_x)


def read_modules(rtl_files):
    """Instances in each module of the RTL, as (module, instance name)."""
    text = ""
    for path in rtl_files:
        text += Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instance = re.compile(
        r"^\s*(l2c_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = [(m.group(1), m.group(2)) for m in instance.finditer(match.group(2))]
    return modules


def find_units(rtl_files):
    """Instance paths of the top's units, found below l2c_top by module name."""
    modules = read_modules(rtl_files)
    if "l2c_top" not in modules:
        sys.exit("floorplan_top: module l2c_top not found in " + " ".join(rtl_files))
    units = []

    def walk(module, path):
        for child, name in modules.get(module, []):
            child_path = f"{path}.{name}" if path else name
            if child in UNIT_SITES:
                units.append((child, child_path))
            walk(child, child_path)

    walk("l2c_top", "")
    return units


def unit_regions(units):
    """Site, module and instance path of each unit."""
    regions = []
    for module, path in units:
        sites = UNIT_SITES[module]
        if len(sites) == 1:
            site = sites[0]
        else:
            digits = re.findall(r"\d+$", path)
            if not digits or int(digits[-1]) >= len(sites):
                sys.exit(f"floorplan_top: no cluster number at the end of {path} ({module})")
            site = sites[int(digits[-1])]
        regions.append((site, module, path))
    for site in SITE_ORDER:
        if not any(r[0] == site for r in regions):
            sys.exit(f"floorplan_top: no unit of the RTL is placed in the {site}")
    return regions


def write_banks(out, banks, band, spine):
    band_bottom, band_top = band
    spine_west, spine_east = spine
    lines = ["# Banks and keep-outs of l2c_top", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("")
    lines.append("# Bank sites: lower-left corner and orientation")
    lines.append("set sites {")
    for name, (x, y, orient) in banks.items():
        lines.append(f"  {name} {{{um(x)} {um(y)} {orient}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Place every instance of the bank at its site")
    lines.append("set placed 0")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[[$inst getMaster] getName] ne \"l2c_bank\"} {")
    lines.append("    continue")
    lines.append("  }")
    lines.append("  set name [$inst getName]")
    lines.append("  if {![dict exists $sites $name]} {")
    lines.append("    utl::error FLW 901 \"bank instance $name has no site\"")
    lines.append("  }")
    lines.append("  lassign [dict get $sites $name] x y orient")
    lines.append("  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact")
    lines.append("  incr placed")
    lines.append("}")
    lines.append("if {$placed != [dict size $sites]} {")
    lines.append("  utl::error FLW 901 \"placed $placed banks of [dict size $sites]\"")
    lines.append("}")
    lines.append("")

    lines.append("# Keep the top's cells off the banks")
    for name, (x, y, orient) in banks.items():
        lines.append(f"create_blockage -region {{{um(x - BANK_HALO)} {um(y - BANK_HALO)} "
                     f"{um(x + BANK_WIDTH + BANK_HALO)} {um(y + BANK_HEIGHT + BANK_HALO)}}}")
    lines.append("")

    # The margins between the banks and the die edge carry no logic. The
    # west margin south of the band keeps the clock trunk, so it gets a
    # soft blockage that the legalizer may still use for its buffers.
    north_top = band_top + BANK_HEIGHT
    south_bottom = band_bottom - BANK_HEIGHT
    lines.append("# Keep logic out of the edge margins")
    margins = [
        (CORE_X0, north_top, spine_west, CORE_Y1),
        (spine_east, north_top, CORE_X1, CORE_Y1),
        (CORE_X0, CORE_Y0, spine_west, south_bottom),
        (spine_east, CORE_Y0, CORE_X1, south_bottom),
        (CORE_X0, band_top, banks["u_bank0"][0], CORE_Y1),
        (banks["u_bank2"][0] + BANK_WIDTH, band_top, CORE_X1, CORE_Y1),
        (banks["u_bank3"][0] + BANK_WIDTH, CORE_Y0, CORE_X1, band_bottom),
    ]
    for x0, y0, x1, y1 in margins:
        lines.append(f"create_blockage -region {{{um(x0)} {um(y0)} {um(x1)} {um(y1)}}}")
    lines.append("")
    lines.append("# Leave the clock trunk's margin to the clock buffers")
    lines.append(f"create_blockage -soft -region {{{um(CORE_X0)} {um(CORE_Y0)} "
                 f"{um(banks['u_bank1'][0])} {um(band_bottom)}}}")
    lines.append("")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")


def write_regions(out, regions, band, spine):
    band_bottom, band_top = band
    spine_west, spine_east = spine
    band_height = band_top - band_bottom
    spine_width = spine_east - spine_west
    lines = ["# Unit regions of l2c_top", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("set dbu [$block getDbUnitsPerMicron]")
    lines.append(f"set density {REGION_DENSITY}")
    lines.append("")

    # Deeper paths first, so that a nested unit claims its cells ahead of
    # the unit around it
    ordered = sorted(regions, key=lambda r: -r[2].count("."))
    lines.append("# Units, nested ones first: site and instance path")
    lines.append("set units {")
    for site, module, path in ordered:
        lines.append(f"  {{{site} {path}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Seed each unit with the cells that carry its name")
    lines.append("array set site_of {}")
    lines.append("set std_cells {}")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[[$inst getMaster] isBlock]} {")
    lines.append("    continue")
    lines.append("  }")
    lines.append("  lappend std_cells $inst")
    lines.append("  set name [string map {\\\\ {}} [$inst getName]]")
    lines.append("  foreach unit $units {")
    lines.append("    lassign $unit site path")
    lines.append("    if {[string first \"$path.\" $name] == 0} {")
    lines.append("      set site_of($inst) $site")
    lines.append("      break")
    lines.append("    }")
    lines.append("  }")
    lines.append("}")
    lines.append("puts \"regions: [array size site_of] of [llength $std_cells] cells named by their unit\"")
    lines.append("")
    lines.append("# Link the cells that share a net, leaving out clocks, supplies and wide nets")
    lines.append(f"set max_fanout {LABEL_MAX_FANOUT}")
    lines.append("array set neighbours {}")
    lines.append("foreach net [$block getNets] {")
    lines.append("  if {[$net getSigType] ne \"SIGNAL\"} {")
    lines.append("    continue")
    lines.append("  }")
    lines.append("  set iterms [$net getITerms]")
    lines.append("  if {[llength $iterms] < 2 || [llength $iterms] > $max_fanout} {")
    lines.append("    continue")
    lines.append("  }")
    lines.append("  set insts {}")
    lines.append("  foreach iterm $iterms {")
    lines.append("    lappend insts [$iterm getInst]")
    lines.append("  }")
    lines.append("  foreach inst $insts {")
    lines.append("    lappend neighbours($inst) {*}$insts")
    lines.append("  }")
    lines.append("}")
    lines.append("")
    lines.append("# Give the logic between a unit's cells to that unit. A cell joins the")
    lines.append("# unit that holds most of its named neighbours, if that is a clear")
    lines.append("# majority; logic between two units stays free.")
    lines.append(f"for {{set pass 1}} {{$pass <= {LABEL_PASSES}}} {{incr pass}} {{")
    lines.append("  set joined {}")
    lines.append("  foreach inst $std_cells {")
    lines.append("    if {[info exists site_of($inst)] || ![info exists neighbours($inst)]} {")
    lines.append("      continue")
    lines.append("    }")
    lines.append("    array unset count")
    lines.append("    set total 0")
    lines.append("    foreach other $neighbours($inst) {")
    lines.append("      if {[info exists site_of($other)]} {")
    lines.append("        incr count($site_of($other))")
    lines.append("        incr total")
    lines.append("      }")
    lines.append("    }")
    lines.append("    foreach {site votes} [array get count] {")
    lines.append(f"      if {{$votes >= {LABEL_MAJORITY} * $total}} {{")
    lines.append("        lappend joined $inst $site")
    lines.append("      }")
    lines.append("    }")
    lines.append("  }")
    lines.append("  if {![llength $joined]} {")
    lines.append("    break")
    lines.append("  }")
    lines.append("  array set site_of $joined")
    lines.append("}")
    lines.append("puts \"regions: [array size site_of] of [llength $std_cells] cells belong to a unit\"")
    lines.append("")
    lines.append("# Sum each site's cell area")
    lines.append("array set area {}")
    lines.append("array set members {}")
    lines.append("foreach {inst site} [array get site_of] {")
    lines.append("  set master [$inst getMaster]")
    lines.append("  set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]")
    lines.append("  set area($site) [expr {[info exists area($site)] ? $area($site) + $cell : $cell}]")
    lines.append("  lappend members($site) $inst")
    lines.append("}")
    lines.append("")

    lines.append("# Each box grows from its anchor until its cells fit at the density")
    grid_x = f"{SITE_WIDTH}"
    grid_y = f"{ROW_HEIGHT}"
    band_width = f"ceil($area(%s) / $density / {um(band_height)} / {grid_x}) * {grid_x}"
    spine_height = f"ceil($area(%s) / $density / {um(spine_width)} / {grid_y}) * {grid_y}"
    lines.append(f"set width [expr {{{band_width % 'band_west'}}}]")
    lines.append(f"set boxes(band_west) [list [list {um(CORE_X0)} {um(band_bottom)} "
                 f"[expr {{{um(CORE_X0)} + $width}}] {um(band_top)}]]")
    lines.append(f"set width [expr {{{band_width % 'band_east'}}}]")
    lines.append(f"set boxes(band_east) [list [list [expr {{{um(CORE_X1)} - $width}}] {um(band_bottom)} "
                 f"{um(CORE_X1)} {um(band_top)}]]")
    lines.append(f"set height [expr {{min({um(CORE_Y1 - band_top)}, {spine_height % 'spine_north'})}}]")
    lines.append(f"set north_edge [expr {{{um(CORE_Y1)} - $height}}]")
    lines.append(f"set boxes(spine_north) [list [list {um(spine_west)} $north_edge {um(spine_east)} {um(CORE_Y1)}]]")
    lines.append(f"set height [expr {{min({um(band_bottom - CORE_Y0)}, {spine_height % 'spine_south'})}}]")
    lines.append(f"set south_edge [expr {{{um(CORE_Y0)} + $height}}]")
    lines.append(f"set boxes(spine_south) [list [list {um(spine_west)} {um(CORE_Y0)} {um(spine_east)} $south_edge]]")
    lines.append("")
    lines.append("# The ports' boxes must leave the band's middle to the centre")
    lines.append(f"set west_gap [expr {{{um(spine_west)} - [lindex $boxes(band_west) 0 2]}}]")
    lines.append(f"set east_gap [expr {{[lindex $boxes(band_east) 0 0] - {um(spine_east)}}}]")
    lines.append(f"if {{min($west_gap, $east_gap) < {um(MIN_FREE_CHANNEL)}}} {{")
    lines.append("  utl::error FLW 903 [format \"the cluster ports reach the spine at density %s: \\")
    lines.append("    %.1f and %.1f um left\" $density $west_gap $east_gap]")
    lines.append("}")
    lines.append("")
    lines.append("# Fence each site's cells in its boxes")
    lines.append("foreach site {" + " ".join(FENCED_SITES) + "} {")
    lines.append("  set region [odb::dbRegion_create $block $site]")
    lines.append("  $region setRegionType INCLUSIVE")
    lines.append("  set room 0.0")
    lines.append("  foreach box $boxes($site) {")
    lines.append("    lassign $box x0 y0 x1 y1")
    lines.append("    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] "
                 "[expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]")
    lines.append("    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]")
    lines.append("  }")
    lines.append("  set group [odb::dbGroup_create $region $site]")
    lines.append("  foreach inst $members($site) {")
    lines.append("    $group addInst $inst")
    lines.append("  }")
    lines.append("  puts [format \"regions: %s holds %d cells, %.0f um2 in %d boxes of %.0f um2 (%.0f%%)\" \\")
    lines.append("    $site [llength $members($site)] $area($site) [llength $boxes($site)] $room "
                 "[expr {100.0 * $area($site) / $room}]]")
    lines.append("}")
    lines.append("puts [format \"regions: the centre keeps %d cells, %.0f um2, unfenced\" \\")
    lines.append("  [llength $members(centre)] $area(centre)]")
    (out / "regions.tcl").write_text("\n".join(lines) + "\n")


def write_pins(out, band, spine):
    band_bottom, band_top = band
    spine_west, spine_east = spine
    band_span = f"{um(band_bottom + PIN_INSET)}-{um(band_top - PIN_INSET)}"
    spine_span = f"{um(spine_west + PIN_INSET)}-{um(spine_east - PIN_INSET)}"
    lines = ["# Pin sides of l2c_top", ""]
    lines.append("# Put the clock at the southwest corner, beside the chip's clock pad")
    # The location is the pin's centre, so the 1 um pin sits half its length above the edge.
    lines.append(f"place_pin -pin_name clk_core -layer Metal4 -location {{{um(CLOCK_PIN_X)} 0.5}} "
                 "-pin_size {0.3 1.0}")
    lines.append("")
    lines.append("# Cluster links on the band's ends")
    lines.append(f"set_io_pin_constraint -pin_names [get_ports c0_*] -region left:{band_span}")
    lines.append(f"set_io_pin_constraint -pin_names [get_ports c1_*] -region right:{band_span}")
    lines.append("")
    lines.append("# Memory port on the north end of the spine")
    lines.append(f"set_io_pin_constraint -pin_names [get_ports axi_*] -region top:{spine_span}")
    lines.append("")
    lines.append("# APB, the second clock, resets and scan on the south end of the spine")
    lines.append("set_io_pin_constraint -pin_names [get_ports {apb_* pclk rst_core_n rst_apb_n scan_*}] "
                 f"-region bottom:{spine_span}")
    lines.append("")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan scripts of l2c_top")
    parser.add_argument("--rtl", nargs="+", help="the top's RTL, whose instances name the units")
    parser.add_argument("--out", help="folder for the generated scripts")
    parser.add_argument("--die-area", action="store_true", help="print the die area and stop")
    parser.add_argument("--core-area", action="store_true", help="print the core area and stop")
    args = parser.parse_args()

    if args.die_area:
        print(f"0 0 {um(DIE_WIDTH)} {um(DIE_HEIGHT)}")
        return
    if args.core_area:
        print(f"{um(CORE_X0)} {um(CORE_Y0)} {um(CORE_X1)} {um(CORE_Y1)}")
        return
    if not args.rtl or not args.out:
        parser.error("--rtl and --out are needed to write the scripts")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    banks, band, spine = bank_sites()
    print(f"floorplan_top: band {um(band[0])} to {um(band[1])} um, "
          f"spine {um(spine[0])} to {um(spine[1])} um")
    regions = unit_regions(find_units(args.rtl))
    for site, module, path in regions:
        print(f"floorplan_top: {path} ({module}) in the {site.replace('_', ' ')}")
    write_banks(out, banks, band, spine)
    write_regions(out, regions, band, spine)
    write_pins(out, band, spine)
    print(f"floorplan_top: wrote macros.tcl, regions.tcl and pins.tcl in {out}")


if __name__ == "__main__":
    main()
