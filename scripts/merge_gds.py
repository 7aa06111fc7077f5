#!/usr/bin/env python3
# GDS merge
"""Stream a routed DEF to GDS and fill its cells from the kit's cell layouts and the
partitions' own GDS files."""

import argparse
import os
import re
import sys

import klayout.db as pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_FLAVORS = ("R", "L", "SL")
MEMORIES = ("fakeregfile_64x64", "fakeram7_256x32")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", required=True, help="routed layout")
    parser.add_argument("--output", required=True, help="GDS file to write")
    parser.add_argument("--block", action="append", default=[],
                        help="GDS of a partition, with its abstract LEF beside it in views/")
    parser.add_argument("--allow-empty", default=r"fake.*",
                        help="cells that may have no layout (the memories' stand-ins)")
    arguments = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in CELL_FLAVORS]
    lefs += [os.path.join(PLATFORM, "lef", f"{memory}.lef") for memory in MEMORIES]
    gds_files = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in CELL_FLAVORS]
    for block in arguments.block:
        name = os.path.splitext(os.path.basename(os.path.dirname(os.path.abspath(block))))[0]
        lefs.append(os.path.join(os.path.dirname(block), "views", f"{name}.lef"))
        gds_files.append(block)
    for name in lefs + gds_files + [arguments.definition]:
        if not os.path.isfile(name):
            sys.exit(f"merge_gds.py: {name} is missing")

    # Read the DEF with the kit's layer map; cells stay empty until their GDS is read.
    # The LEF paths are given whole, since the technology file's count from the DEF's folder.
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = pya.Layout()
    print(f"merge_gds.py: reading {arguments.definition}")
    layout.read(arguments.definition, options)
    top = layout.top_cell()

    # Fill the cells from their layouts; a cell that two files hold is taken from the first
    cell_options = pya.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for name in gds_files:
        print(f"merge_gds.py: reading {name}")
        layout.read(name, cell_options)

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Every cell needs a layout but the memories' stand-ins
    allowed = re.compile(arguments.allow_empty)
    empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not allowed.fullmatch(cell.name)]
    if empty:
        sys.exit(f"merge_gds.py: no layout for {' '.join(sorted(empty)[:10])}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        sys.exit(f"merge_gds.py: top cells {' '.join(tops)}, expected {top.name} alone")

    writer = pya.SaveLayoutOptions()
    writer.write_context_info = False
    layout.write(arguments.output, writer)
    print(f"merge_gds.py: wrote {arguments.output} ({top.name})")


if __name__ == "__main__":
    main()
