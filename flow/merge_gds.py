import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file, whose layer map is used")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files that hold the cells' layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--allow-empty", default=None,
                        help="pattern of placed cells that have no layout and stay empty, such as abstract-only macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # DEF THROUGH THE PLATFORM'S LAYER MAP
    # LEF paths are given in full, since the technology file counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"the DEF holds no cell {arguments.top}")

    # CELL LAYOUTS
    # Each cell that the DEF places gets its layout from the GDS files, in place of the LEF's
    # pins and obstructions.
    macros = set()
    for path in arguments.lef:
        with open(path) as stream:
            macros |= set(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.MULTILINE))
    placed = {layout.cell(index).name for index in top.called_cells()} & macros
    cells = db.LoadLayoutOptions()
    cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    found = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        found |= {cell.name for cell in library.each_cell()}
        layout.read(path, cells)
    missing = sorted(placed - found)
    if arguments.allow_empty:
        empty = [name for name in missing if re.fullmatch(arguments.allow_empty, name)]
        for name in empty:
            layout.cell(name).clear()
            print(f"cell {name} has no layout and stays empty")
        missing = [name for name in missing if name not in empty]
    if missing:
        sys.exit(f"no layout for {len(missing)} placed cells, such as {missing[:5]}")

    # Only the top cell and what it places are written
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"wrote {arguments.out}: {len(placed)} kinds of placed cells, top {arguments.top}")


if __name__ == "__main__":
    main()
