#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file of the reduced stack")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that have no layout, as a regular expression")
    parser.add_argument("--pin-datatypes", nargs=2, type=int, required=True, metavar=("PIN", "DRAWN"),
                        help="datatype of the port shapes and the drawing datatype that they are copied to")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = list(options.lefdef_config.lef_files) + args.lef

    # DESIGN
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The DEF reader gives each cell master its LEF abstract, which is cleared and replaced by the
    # layout. Via cells that the reader made from the LEF and DEF stay as they are.
    masters = set()
    for path in args.lef:
        with open(path) as source:
            masters.update(re.findall(r"^MACRO\s+(\S+)", source.read(), re.M))
    library = kdb.Layout()
    for path in args.gds:
        library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"FAIL database units differ: cells {library.dbu}, design {layout.dbu}")
    allow_empty = re.compile(args.allow_empty)
    missing = []
    empty = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        source = library.cell(cell.name)
        cell.clear()
        if source is None:
            (empty if allow_empty.search(cell.name) else missing).append(cell.name)
            continue
        cell.copy_tree(source)
    if missing:
        sys.exit(f"FAIL no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # PINS
    # The DEF reader puts port shapes on the pin datatype alone; they are copied to the drawing
    # datatype too, so that the wires that end on a port reach metal.
    pin_datatype, drawn_datatype = args.pin_datatypes
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawn = layout.layer(kdb.LayerInfo(info.layer, drawn_datatype))
        top.shapes(drawn).insert(top.shapes(index))
        copied += top.shapes(index).size()

    layout.write(args.output)
    print(f"GDS {args.output}: {top.name}, {layout.cells()} cells, {copied} port shapes drawn, "
          f"no layout for {' '.join(sorted(set(empty))) or 'none'}")


if __name__ == "__main__":
    main()
