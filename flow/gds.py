"""Merge a routed DEF with the kit's cell and SRAM layouts into one GDS."""

import argparse
import re
import sys

import klayout.db as db

# Routing layers and their GDS layer numbers. Drawing shapes are datatype 0,
# pin shapes 2 and pin labels 25.
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2
LABEL = 25


def def_masters(path):
    """Masters of the DEF's components, and the names of its pins."""
    masters = set()
    pins = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters.add(words[2])
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1])
    return masters, pins


def read_libraries(paths):
    libraries = []
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        names.update(cell.name for cell in library.each_cell())
    return libraries, names


def read_design(def_path, lef_paths, map_path, libraries):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_path
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    # Cells come from the libraries alone, never from LEF abstracts.
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def copy_pin_shapes(layout, top):
    """Copy pin shapes onto drawing wherever the drawing does not cover them,
    so that the port's metal is there for DRC and LVS whatever the map did."""
    copied = 0
    for number in METALS.values():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        for shape in top.shapes(pin_layer).each():
            box = shape.bbox()
            pin = db.Region(shape.polygon)
            drawing = db.Region(top.begin_shapes_rec_overlapping(drawing_layer, box))
            missing = pin - drawing
            if not missing.is_empty():
                top.shapes(drawing_layer).insert(missing)
                copied += 1
    return copied


def labelled_pins(layout, top):
    names = set()
    for number in METALS.values():
        label_layer = layout.find_layer(number, LABEL)
        if label_layer is None:
            continue
        for shape in top.shapes(label_layer).each():
            if shape.is_text():
                names.add(shape.text_string)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    args = parser.parse_args()

    masters, pins = def_masters(args.def_file)
    libraries, names = read_libraries(args.gds)
    missing = sorted(masters - names)
    if missing:
        sys.exit(f"no layout for {len(missing)} masters, such as {', '.join(missing[:5])}")

    layout = read_design(args.def_file, args.lef, args.map, libraries)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"expected one top cell, found {', '.join(cell.name for cell in tops)}")
    top = tops[0]

    # The SRAM layouts place their bit-cell kit's empty corner and tap cells.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.name.startswith("VIA_") or (allowed and allowed.fullmatch(cell.name)):
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    copied = copy_pin_shapes(layout, top)

    unlabelled = sorted(pins - labelled_pins(layout, top))
    if unlabelled:
        sys.exit(f"{len(unlabelled)} pins have no label, such as {', '.join(unlabelled[:5])}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print(f"gds: {top.name}, {len(masters)} masters, {len(pins)} pins labelled, "
          f"{copied} pin shapes copied to drawing, written to {args.gds_file}")


if __name__ == "__main__":
    main()
