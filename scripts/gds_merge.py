#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, the kit's cells and the level's blocks kept as instances."""

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"] + [
    PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
KIT_GDS = [PLATFORM / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in ("R", "L", "SL")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--lefs", default="", help="macro and block LEFs, space separated")
    parser.add_argument("--gds", dest="gds_files", default="", help="block GDS files, space separated")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    args = parser.parse_args()

    # the platform's layer map and reader settings, with every LEF named by its full path
    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [str(path) for path in KIT_LEFS] + args.lefs.split()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds_merge: {args.def_file} read, top cell {top.name}, {layout.cells()} cells")

    # the design's own pin shapes also go on the drawn metal, inside the die, so the level above joins
    # them in metal
    die = db.Region(top.begin_shapes_rec(layout.layer(235, 0)))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251:
            pins = db.Region(top.shapes(index)) & die
            top.shapes(layout.layer(info.layer, 0)).insert(pins)

    # cells placed in the DEF are emptied, then filled from their GDS by name
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            placed.add(cell.name)
            cell.clear()
    for gds in [str(path) for path in KIT_GDS] + args.gds_files.split():
        layout.read(gds)
        print(f"gds_merge: {gds} merged")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    # the libraries' unused cells go, so the design's is the only top cell
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # no time stamps, so the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.gds, save)
    print(f"gds_merge: {args.gds} written, {len(placed)} kinds of cell placed")


if __name__ == "__main__":
    main()
