#!/usr/bin/env python3
"""GDS merge of the routed block."""

import glob
import os
import re
import sys

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MACROS = ("fakeram_256x64", "fakeregfile_64x64")

# The SRAMs have no layout in the kit. They stay as empty cells, which the checks read as black boxes.
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)_")


def lef_files():
    lef = os.path.join(PLATFORM, "lef")
    files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(lef, f"{name}.lef") for name in MACROS]
    return files


def main(def_file, gds_file):
    # read the DEF with the platform's layer map and absolute LEF paths, so that no via is lost
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files()
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge: reading {def_file}")
    layout.read(def_file, options)
    top = layout.top_cell()
    # vias that the DEF defines come in as cells of their own and are complete already
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in masters if not name.startswith("VIA_")}
    print(f"merge: top cell {top.name}, {len(masters)} masters")

    # take each master's layout from the kit's cell libraries
    gds_files = sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    drawn = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in masters:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            drawn.add(cell.name)
        print(f"merge: {os.path.basename(path)} read")

    # clear the LEF abstracts of the SRAMs and stop on any other master without a layout
    missing = []
    for name in sorted(masters - drawn):
        if EMPTY_ALLOWED.match(name):
            layout.cell(name).clear()
            print(f"merge: {name} left empty")
        else:
            missing.append(name)
    if missing:
        print(f"merge: no layout for {', '.join(missing)}")
        return 1

    # drop anything outside the top cell and write the result
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(gds_file)
    print(f"merge: wrote {gds_file} with {len(drawn)} cell layouts")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: merge_gds.py DEF GDS")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
