#!/usr/bin/env python3
# GDS merge of a level with its macros

import argparse
import sys

import klayout.db as db


def log(message):
    print(f"merge_gds: {message}", flush=True)


def empty_children(layout, cell, blocks):
    """Names of the cells placed under cell, and under every block among them, that hold nothing."""
    missing = set()
    seen = set()
    pending = [cell]
    while pending:
        parent = pending.pop()
        for index in parent.each_child_cell():
            child = layout.cell(index)
            if child.name in seen:
                continue
            seen.add(child.name)
            if child.bbox().empty():
                missing.add(child.name)
            elif child.name in blocks:
                pending.append(child)
    return missing


def main():
    parser = argparse.ArgumentParser(description="Copy a level's GDS and fill in any macro layout that it lacks.")
    parser.add_argument("--gds", required=True, help="GDS of the level, as the flow wrote it")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--add", nargs="*", default=[], help="GDS files that hold the macros' layouts")
    parser.add_argument("--block", nargs="*", default=[], help="hardened levels whose own cells are checked too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: error: no cell {args.top} in {args.gds}")
    log(f"read {args.gds}: {layout.cells()} cells under {args.top}, "
        f"{top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um")

    missing = empty_children(layout, top, set(args.block))
    if not missing:
        log(f"every placed cell has its layout, {args.gds} is complete")

    # Read each file over the level until nothing is missing. A cell of the same name is
    # replaced, so that the standard cells are not drawn twice.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.add:
        if not missing:
            break
        log(f"{len(missing)} cells without layout, such as {sorted(missing)[0]}: merging {path}")
        layout.read(path, options)
        missing = empty_children(layout, top, set(args.block))

    if missing:
        sys.exit(f"merge_gds: error: no layout for {', '.join(sorted(missing))}")

    layout.write(args.out)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
