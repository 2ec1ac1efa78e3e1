import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", default=[], help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # the technology's own LEF path is relative to the DEF and would be lost from another folder, and the reader
    # also takes the files named here relative to the DEF, so they go in as absolute paths
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and not (allowed and allowed.fullmatch(name)):
            missing.append(name)
    if missing:
        print("cells without a layout: " + " ".join(missing), file=sys.stderr)
        return 1

    vias = sum(1 for name in used if name.startswith("VIA") or "via" in name.lower())
    wires = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = top.shapes(index).size()
        if count:
            wires[str(info)] = count
    print(f"{top.name}: {len(used)} cell kinds, {vias} via kinds, shapes by layer {wires}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.add_cell(top.cell_index())
    layout.write(args.out, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
