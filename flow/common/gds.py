import argparse
import fnmatch
import os
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="name patterns of cells that have no GDS")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--metal-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ITS LEFS
    # The technology file names its LEFs relative to the DEF's folder, so a
    # DEF streamed from anywhere else loses its vias with only a warning. The
    # LEFs are given here by absolute path instead, and none is read from the
    # DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, dbu {layout.dbu}")

    # CELL LAYOUTS
    # Every library cell keeps only its name from the LEF view and takes its
    # shapes from the GDS files, which are read into the same layout and so
    # fill the cells of the same name.
    libraries = macro_names(args.lef)
    used = set(layout.cell(index).name for index in top.called_cells())
    replaced = sorted(used & libraries)
    for name in replaced:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)
    print(f"gds: {len(replaced)} library cells placed, layouts from {len(args.gds)} GDS files")

    empty = [name for name in replaced if layout.cell(name).is_empty()]
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    missing = sorted(set(empty) - set(allowed))
    for name in allowed:
        print(f"gds: {name} has no layout and stays an empty cell")
    if missing:
        print(f"gds: no layout for {' '.join(missing)}", file=sys.stderr)
        return 1

    # PINS AS METAL
    # The DEF reader puts the design's own pins on the pin datatype alone. A
    # copy on the metal datatype lets the next level's wires end anywhere on
    # a pin and still touch metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        metal = layout.layer(db.LayerInfo(info.layer, args.metal_datatype))
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes copied to the metal datatype")

    # OUTPUT
    # Only the design's own hierarchy is written, not the rest of the libraries.
    keep = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]
    layout.delete_cells(unused)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
