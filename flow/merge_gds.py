"""Stream the final DEF to GDS with the layouts of the kit's cells and memories in place of their LEF views."""
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", required=True, help="the platform's layer map from DEF purposes to GDS")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and memories")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        cells.append(layout)

    # LEF paths are given in full, so the vias come out wherever the DEF lies
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cells
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(arguments.def_path, options)

    # every placed cell must have come with a layout
    top = layout.top_cell()
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        raise SystemExit(f"cells without a layout: {' '.join(empty)}")

    layout.write(arguments.output)
    print(f"gds: {top.name} with {top.child_cells()} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
