import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("technology")
    parser.add_argument("def_file")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="", help="cells that may have no layout")
    args = parser.parse_args()

    # The technology's own LEF list is relative to wherever the DEF lies,
    # so the LEFs are named here in full.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cells from their GDS, vias as the DEF gives them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # keep the top's tree alone, so that unused library cells drop out
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.empty) if args.empty else None
    missing = []
    for cell in final.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    # no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    final.write(args.output, save)
    instances = sum(1 for _ in final.cell(args.top).each_inst())
    print(f"gds: wrote {args.output} with {instances} instances")


if __name__ == "__main__":
    main()
