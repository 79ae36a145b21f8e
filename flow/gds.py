#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell layouts"""

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Settings  # noqa: E402


def cell_gds(platform, lef):
    """The kit's GDS beside a cell LEF: lef/NAME_1x_DATE.lef has gds/NAME_DATE.gds."""
    name = os.path.basename(lef).replace("_1x_", "_").replace(".lef", ".gds")
    return os.path.join(platform, "gds", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow/config.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    settings = Settings(args.settings)
    platform = settings.text("platform_dir")
    top = settings.text("top")
    cell_lefs = settings.words("cell_lefs")
    macro_lefs = settings.words("macro_lefs")
    lefs = [settings.text("tech_lef")] + cell_lefs + macro_lefs

    # Take the layer map from the kit's technology file, but name every LEF by its full path. The file's own LEF
    # paths count from the DEF's folder, and a DEF read from anywhere else loses its vias with only a warning.
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    for lef in lefs:
        if not os.path.isfile(lef):
            raise SystemExit("gds: no LEF %s" % lef)

    # read the routed design
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(top):
        raise SystemExit("gds: %s has no cell %s" % (args.def_file, top))
    print("gds: read %s, %d cells" % (args.def_file, layout.cells()))

    # Empty the cells that the LEF abstracts made, so that the kit's layouts take their place. Vias stay.
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # read the kit's cell layouts, and the macros' where the kit has them
    sources = [cell_gds(platform, lef) for lef in cell_lefs]
    black_boxes = []
    for lef in macro_lefs:
        macro = os.path.splitext(os.path.basename(lef))[0]
        path = os.path.join(platform, "gds", macro + ".gds")
        if os.path.isfile(path):
            sources.append(path)
        else:
            black_boxes.append(macro)
    for path in sources:
        if not os.path.isfile(path):
            raise SystemExit("gds: no layout %s" % path)
        layout.read(path)
        print("gds: merged %s" % path)

    # copy the design alone, without the library's unused cells
    final = kdb.Layout()
    final.dbu = layout.dbu
    final.create_cell(top).copy_tree(layout.cell(top))

    # Every cell must have a layout now, except the macros that the kit ships as abstracts only.
    errors = 0
    for cell in final.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty():
            if cell.name in black_boxes:
                print("gds: %s has no layout in the kit and stays an empty black box" % cell.name)
            else:
                print("gds: ERROR: %s has no layout" % cell.name)
                errors += 1
        elif cell.parent_cells() == 0:
            print("gds: ERROR: %s is placed nowhere" % cell.name)
            errors += 1
    if errors:
        raise SystemExit("gds: %d errors, no GDS written" % errors)

    # Leave the date out, so that the same DEF gives the same file.
    save_options = kdb.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    final.write(args.out, save_options)
    instances = sum(1 for _ in final.cell(top).each_inst())
    print("gds: wrote %s, %d cells, %d instances in %s" % (args.out, final.cells(), instances, top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
