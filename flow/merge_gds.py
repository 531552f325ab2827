import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="pattern of cell names that may have no shapes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Paths in the technology file count from the DEF's folder, so every path is made absolute here.
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.tech)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False

    # Cell and macro layouts replace their LEF abstracts. The memories share their bit-cell kit, whose first copy
    # is kept.
    library = db.Layout()
    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in arguments.gds:
        library.read(path, library_options)
    config.macro_layouts = [library]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

    # Layers without a stream number (outlines, regions, placement blockages) stay out of the GDS.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            layout.delete_layer(index)

    # every cell that the top uses must have shapes of its own or below it
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: cells without a layout: {' '.join(sorted(empty))}")

    # only the design's own tree, without unused library cells
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # no creation and modification dates in the header, so that two streams of one layout are byte-identical
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"merge_gds: {arguments.out}, {len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()
