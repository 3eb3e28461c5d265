#!/usr/bin/env python3
"""Bank floorplan"""

import argparse
import pathlib
import re
import sys

# macro sizes in um, from the kit's LEF views
TAG_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
DATA_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CHECK_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SIZES = {
    TAG_MASTER: (784.48, 64.36),
    DATA_MASTER: (784.48, 118.78),
    CHECK_MASTER: (416.64, 118.78),
}
TAG_COUNT = 2
DATA_COUNT = 4

# Each macro stands over a corridor of this height, which holds the registers at its pins.
CORRIDOR = 40.0
SITE_WIDTH = 0.48
GRID = 0.005

# pins on the south edge at the west end, with room at the corner
PIN_START = 10.0

# The channel between the check-bit macro and the column ends at the north edge, so it carries
# only the wires of the cells placed in it, and may be narrower than a corridor.
CHECK_CHANNEL = 20.0


def read_settings(config):
    """Return DIE_AREA and CORE_AREA of a flow config as lists of floats, and its BANK_TAGS."""
    settings = {}
    for line in pathlib.Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA|BANK_TAGS)\s*=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    areas = []
    for name in ("DIE_AREA", "CORE_AREA"):
        if len(settings.get(name, [])) != 4:
            sys.exit(f"floorplan: {config} has no {name} of four numbers")
        areas.append([float(word) for word in settings[name]])
    tags = settings.get("BANK_TAGS", ["stacked"])
    if tags not in (["stacked"], ["facing"]):
        sys.exit(f"floorplan: BANK_TAGS in {config} must be stacked or facing")
    return areas[0], areas[1], tags[0]


def snap(value, step):
    return round(round(value / step) * step, 3)


def column_slots(core, facing_tags):
    """Slots of the east column from south to north, as (x, y, orientation): the tags, then the data words.

    With facing_tags, the first tag macro is mirrored to face the second across one corridor of
    twice the height, so that the compare logic of all four ways sits between the two.
    """
    core_left, core_bottom, core_right, core_top = core
    width = SIZES[DATA_MASTER][0]
    x = core_left + int((core_right - width - core_left) / SITE_WIDTH) * SITE_WIDTH
    x = snap(x, GRID)
    slots = {TAG_MASTER: [], DATA_MASTER: []}
    y = core_bottom
    for master, count in ((TAG_MASTER, TAG_COUNT), (DATA_MASTER, DATA_COUNT)):
        for index in range(count):
            mirrored = facing_tags and master == TAG_MASTER and index == 0
            if not mirrored:
                y += CORRIDOR
            slots[master].append((x, snap(y, GRID), "MX" if mirrored else "R0"))
            y += SIZES[master][1]
            if mirrored:
                y += CORRIDOR
    if y > core_top:
        sys.exit(f"floorplan: the column needs {y - core_bottom:.2f} um, the core has {core_top - core_bottom:.2f}")
    print(f"floorplan: column at x {x} um, {y - core_bottom:.2f} of {core_top - core_bottom:.2f} um tall")
    return x, slots


def write_macros(path, core, column_x, slots):
    core_left, _, _, core_top = core
    check_y = snap(core_top - SIZES[CHECK_MASTER][1], GRID)
    slots[CHECK_MASTER] = [(core_left, check_y, "R0")]
    channel = column_x - core_left - SIZES[CHECK_MASTER][0]
    if channel < CHECK_CHANNEL:
        sys.exit(f"floorplan: the check-bit macro leaves {channel:.2f} um beside the column, {CHECK_CHANNEL} needed")
    print(f"floorplan: check-bit macro {channel:.2f} um from the column")

    def slot_list(master):
        return " ".join(f"{{{x} {y} {orientation}}}" for x, y, orientation in slots[master])

    text = f"""# l2c_bank macro placement

# Place the instances of one master in the order of their names, which follows the RTL's index,
# and lock them against the macro placer.
proc place_in_order {{master slots}} {{
  set block [ord::get_db_block]
  set names {{}}
  foreach inst [$block getInsts] {{
    if {{[[$inst getMaster] getName] eq $master}} {{ lappend names [$inst getName] }}
  }}
  set names [lsort -dictionary $names]
  if {{[llength $names] != [llength $slots]}} {{
    error "floorplan: [llength $names] instances of $master, expected [llength $slots]"
  }}
  foreach name $names slot $slots {{
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus LOCKED
    puts "floorplan: $name at $x $y in $orientation"
  }}
}}

# tag macros at the south end of the east column
place_in_order {TAG_MASTER} {{{slot_list(TAG_MASTER)}}}

# data macros above them, word 0 to the south
place_in_order {DATA_MASTER} {{{slot_list(DATA_MASTER)}}}

# check bits in the northwest corner
place_in_order {CHECK_MASTER} {{{slot_list(CHECK_MASTER)}}}
"""
    path.write_text(text)
    print(f"floorplan: wrote {path}")


def write_pins(path, column_x):
    end = snap(column_x - CORRIDOR / 4, 0.01)
    text = f"""# l2c_bank pin region

# Put every pin on the south edge below the west strip, where the band meets the cluster's edge.
set_io_pin_constraint -direction input -region bottom:{PIN_START}-{end}
set_io_pin_constraint -direction output -region bottom:{PIN_START}-{end}
"""
    path.write_text(text)
    print(f"floorplan: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow config with DIE_AREA and CORE_AREA")
    parser.add_argument("--out", required=True, help="folder for macros.tcl and pins.tcl")
    parser.add_argument("--tags", choices=("stacked", "facing"),
                        help="tag macros stacked, each over its own corridor, or facing across a shared one "
                             "(default: BANK_TAGS of the config)")
    args = parser.parse_args()

    die, core, tags = read_settings(args.config)
    tags = args.tags or tags
    print(f"floorplan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, tag macros {tags}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    column_x, slots = column_slots(core, tags == "facing")
    write_macros(out / "macros.tcl", core, column_x, slots)
    write_pins(out / "pins.tcl", column_x)


if __name__ == "__main__":
    main()
