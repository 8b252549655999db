#!/usr/bin/env python3
# ============================================================================
# gds_merge.py   Routed DEF streamed out with its cells' GDS
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.lyt, *arguments.lef, *arguments.gds]:
        if not Path(path).is_file():
            print(f"gds_merge: MISS {path} is missing")
            return 1

    # The technology's LEF paths count from the DEF's folder, so every LEF is
    # given by its full path instead, or the signal vias would be lost.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in arguments.lef]
    lefdef.read_lef_with_def = False
    # Cells come from their own GDS, never from LEF geometry.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds_merge: MISS no cell {arguments.top} in {arguments.def_file}")
        return 1

    # Cell layouts
    for gds in arguments.gds:
        layout.read(gds)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        print(f"gds_merge: MISS {len(empty)} cells without layout: {' '.join(sorted(empty)[:20])}")
        return 1

    # Other top cells that the GDS files brought along are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Without timestamps the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds_merge: {arguments.output}, top {arguments.top}, {instances} instances, "
          f"{len(list(top.called_cells()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
