"""Stream a level's DEF to GDS with the layouts of its cells and blocks."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths count from the DEF's folder, and a LEF that is not found there
    # is left out with only a warning, which places a mirrored block at the
    # wrong spot. So every path is made absolute, and the DEF's own LEF lookup
    # is turned off.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cells read from LEF are only outlines: empty them and let the GDS files
    # fill them by name. Vias that the DEF made are real geometry and stay.
    own_cells = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.startswith("via"):
            own_cells.add(cell.cell_index())
        else:
            cell.clear()

    # The vias take the level's name, so that they don't meet a block's vias
    # of the same name when the top is merged
    for index in own_cells:
        cell = layout.cell(index)
        cell.name = f"{args.top}_{cell.name}"

    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    names = {}
    for cell in merged.each_cell():
        names[cell.name] = names.get(cell.name, 0) + 1
        if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
            if allowed and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout, as allowed")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    for name, count in names.items():
        if count > 1:
            print(f"error: cell name {name} is used {count} times")
            errors += 1

    merged.write(args.out)
    print(f"{args.out}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
