"""List the metal fill tiles of a filled GDS, one box a line in nm, for the extraction with fill."""

import argparse
import os
import sys

import klayout.db as db

# The fill script's own layer list and datatype, read without leaving a cache in flow/
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import fill  # noqa: E402

# The extraction rules know the metals alone, so Activ fill is listed only in the count
EXTRACTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_file)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"expected a database unit of 1 nm, found {layout.dbu} um")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell, found {', '.join(cell.name for cell in tops)}")
    top = tops[0]
    chip = top.bbox()

    # The fill script puts its tiles on the filler datatype of the top cell itself
    counts = {}
    with open(args.output, "w") as output:
        for layer in fill.LAYERS:
            if not layer.tiles:
                continue
            index = layout.find_layer(layer.number, fill.FILLER)
            count = 0
            if index is not None:
                for shape in top.shapes(index).each():
                    if not shape.is_box():
                        sys.exit(f"{layer.name} fill holds a shape that is not a box: {shape}")
                    box = shape.box
                    if not chip.contains(box.p1) or not chip.contains(box.p2):
                        sys.exit(f"{layer.name} fill tile {box} lies outside the die {chip}")
                    if layer.name in EXTRACTED:
                        output.write(f"{layer.name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
            counts[layer.name] = count

    for name in EXTRACTED:
        if not counts.get(name):
            sys.exit(f"{args.gds_file} has no {name} fill")
    print("fill shapes: " + ", ".join(f"{name} {count}" for name, count in counts.items())
          + f"; Activ is not extracted, written to {args.output}")


if __name__ == "__main__":
    main()
