"""Add Activ and metal fill to the block's GDS and check its density against the kit's rules."""

import argparse
import bisect
import re
import sys
import time
from dataclasses import dataclass

import klayout.db as db

# Manufacturing grid in nm, datatypes, and the kit's density windows in um
GRID = 5
FILLER = 22
SLIT = 24
WINDOW = 800.0
WINDOW_STEP = 400.0
# Every target lies one point inside the kit's limit.
MARGIN = 1.0
# Least space between two fill tiles, over the kit's 0.42 um (MFil.b)
FILL_SPACE = 0.45
# Layers that mark a cell as holding devices: Activ, GatPoly, Cont, nSD:block,
# pSD, TRANS, SalBlock, NWell, nBuLay, ThickGateOx and PWell:block
DEVICE_LAYERS = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}


@dataclass
class Layer:
    name: str
    number: int
    counted: tuple
    global_range: tuple
    window_range: tuple = None
    tiles: tuple = ()
    tile_space: float = 0.0
    clearance: float = 0.0
    macro_clearance: float = 0.0
    aim: float = 0.0


# Densities in percent, lengths in um. The clearance holds fill away from the
# die edge and from every shape on its layer. Activ fill keeps it from the
# outline of every cell that holds devices instead, which covers the kit's
# spacings to NWell, Activ, GatPoly and Cont. The macro clearance is the halo
# for metals, and the SRAM's NWell spacing with some margin for Activ.
# Activ fill can only go in the die margin and the macro halos, which are
# narrow strips, so its first tiles are long. The kit limits only their width.
# Metal1 tiles are 2.3 um tall, to fit between the rails over filler cells.
METAL_TILES = ((4.8, 4.8), (2.4, 2.4), (1.2, 1.2))
ACTIV_TILES = ((4.8, 9.6), (9.6, 4.8), (4.8, 4.8), (4.8, 1.2), (1.2, 4.8), (2.4, 2.4), (1.2, 1.2))
METAL1_TILES = ((4.8, 2.3), (2.3, 2.3), (1.2, 1.2))
LAYERS = [
    Layer("Activ", 1, (0, 20, FILLER), (35, 55), (25, 65), ACTIV_TILES, 0.5, 1.2, 1.2, 38),
    Layer("GatPoly", 5, (0, FILLER), (15, None)),
    Layer("Metal1", 8, (0, FILLER), (35, 60), (25, 75), METAL1_TILES, 0.5, 0.5, 10.0, 38),
    Layer("Metal2", 10, (0, FILLER), (35, 60), (25, 75), METAL_TILES, 0.5, 0.5, 10.0, 38),
    Layer("Metal3", 30, (0, FILLER), (35, 60), (25, 75), METAL_TILES, 0.5, 0.5, 10.0, 38),
    Layer("Metal4", 50, (0, FILLER), (35, 60), (25, 75), METAL_TILES, 0.5, 0.5, 10.0, 38),
    Layer("Metal5", 67, (0, FILLER), (35, 60), (25, 75), METAL_TILES, 0.5, 0.5, 10.0, 38),
    Layer("TopMetal1", 126, (0, FILLER), (25, 70), None, ((9.5, 9.5),), 3.2, 3.5, 10.0, 30),
    Layer("TopMetal2", 134, (0, FILLER), (25, 70)),
]
# TopMetal2 belongs to the chip, so it is never filled, and the chip's fill and
# straps set its density over the block. A shape of the block's own there fails.
CHIP_LAYERS = {"TopMetal2"}


def dbu(value):
    return int(round(value * 1000))


def density_windows(chip):
    """The kit's 800 um windows: a grid at half steps, and extra rows and
    columns that end on the top and right edges, clipped to the chip."""
    size, step = dbu(WINDOW), dbu(WINDOW_STEP)
    columns = max(1 + (chip.width() - size) // step, 1)
    rows = max(1 + (chip.height() - size) // step, 1)
    need_top = chip.height() > size + (rows - 1) * step
    need_right = chip.width() > size + (columns - 1) * step
    top = chip.bottom + max(chip.height() - size, 0)
    right = chip.left + max(chip.width() - size, 0)

    corners = [(chip.left + i * step, chip.bottom + j * step) for j in range(rows) for i in range(columns)]
    if need_top:
        corners += [(chip.left + i * step, top) for i in range(max(2, columns))]
    if need_right:
        corners += [(right, chip.bottom + j * step) for j in range(max(2, rows))]
    if (need_top and chip.width() > size) or (need_right and chip.height() > size):
        corners += [(right, top + j * step) for j in range(2)]

    windows = []
    for x, y in corners:
        window = db.Box(x, y, x + size, y + size) & chip
        if not window.empty() and window not in windows:
            windows.append(window)
    return windows


class WindowPieces:
    """Rectangles cut by every window edge, so that each window is a sum of them."""

    def __init__(self, chip, windows):
        self.xs = sorted({chip.left, chip.right} | {w.left for w in windows} | {w.right for w in windows})
        self.ys = sorted({chip.bottom, chip.top} | {w.bottom for w in windows} | {w.top for w in windows})
        self.boxes = [db.Box(x1, y1, x2, y2)
                      for x1, x2 in zip(self.xs, self.xs[1:]) for y1, y2 in zip(self.ys, self.ys[1:])]
        self.members = [[index for index, box in enumerate(self.boxes) if window.contains(box.center())]
                        for window in windows]

    def index(self, box):
        center = box.center()
        column = min(max(bisect.bisect_right(self.xs, center.x) - 1, 0), len(self.xs) - 2)
        row = min(max(bisect.bisect_right(self.ys, center.y) - 1, 0), len(self.ys) - 2)
        return column * (len(self.ys) - 1) + row


class PieceAreas(db.TileOutputReceiver):
    def __init__(self, count):
        self.tiles = {}
        self.count = count

    def put(self, column, row, tile, areas, unit, clip):
        self.tiles[(column, row)] = areas

    def totals(self):
        sums = [0] * self.count
        for key in sorted(self.tiles):
            for index, area in enumerate(self.tiles[key]):
                sums[index] += area
        return sums


def layer_indexes(layout, number, datatypes=None):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


def scan_layer(layout, top, layer, pieces, keepout, macro_cells, threads):
    """Drawn area in each window piece and, for a filled layer, the region that
    fill may take."""
    chip = top.bbox()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(100.0, 100.0)
    processor.tile_origin(0.0, 0.0)
    border = layer.clearance + 1.0
    processor.tile_border(border, border)
    processor.frame = chip.to_dtype(layout.dbu).enlarged(-layer.clearance, -layer.clearance)

    counted = layer_indexes(layout, layer.number, layer.counted)
    processor.input("drawn", db.RecursiveShapeIterator(layout, top, counted) if counted else db.Region())

    areas = PieceAreas(len(pieces))
    processor.output("areas", areas)
    # Region.area of an empty box gives the whole area, hence the guard.
    terms = []
    for piece in pieces:
        box = f"Box.new({piece.left}, {piece.bottom}, {piece.right}, {piece.top})"
        terms.append(f"(_tile.bbox & {box}).empty ? 0 : merged.area(_tile.bbox & {box})")
    script = f"var merged = drawn.merged; _output(areas, [{', '.join(terms)}]);"

    free = db.Region()
    if layer.tiles:
        processor.input("keepout", keepout)
        processor.output("free", free)
        if layer.name == "Activ":
            script += "_output(free, (_tile & _frame) - keepout, true);"
        else:
            # The macros lie inside their own keep-out, so their metal, which
            # is most of the shapes, is left out here.
            metal = db.RecursiveShapeIterator(layout, top, layer_indexes(layout, layer.number))
            metal.unselect_cells(macro_cells)
            processor.input("metal", metal)
            processor.var("clearance", dbu(layer.clearance))
            script += "_output(free, (_tile & _frame) - keepout - metal.sized(clearance), true);"

    processor.queue(script)
    processor.execute(f"scan {layer.name}")
    free.merge()
    return areas.totals(), free


def fill_boxes(layout, region, layer, pieces, wanted):
    """Tiles in the free region, largest first, each size in what the larger
    ones left, until there is a quarter more than the layer wants or the sizes
    run out. KLayout places them at the best offset for each polygon, and they
    are then snapped to the manufacturing grid, which the clearances allow for.
    Returns the tiles and their area in each window piece."""
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("holder")
    boxes = []
    placed = [0] * len(pieces.boxes)
    space = dbu(layer.tile_space)
    remaining = region
    for width, height in layer.tiles:
        tile = scratch.create_cell(f"tile_{width}_{height}")
        tile_box = db.Box(0, 0, dbu(width), dbu(height))
        left = db.Region()
        holder.fill_region(remaining, tile.cell_index(), tile_box,
                           db.Vector(tile_box.width() + space, 0), db.Vector(0, tile_box.height() + space),
                           None, left, db.Vector(space, space), None)
        for instance in holder.each_inst():
            array = instance.cell_inst
            for a in range(max(array.na, 1)):
                for b in range(max(array.nb, 1)):
                    origin = array.trans.disp + array.a * a + array.b * b
                    x = GRID * round(origin.x / GRID)
                    y = GRID * round(origin.y / GRID)
                    box = db.Box(x, y, x + tile_box.width(), y + tile_box.height())
                    boxes.append(box)
                    placed[pieces.index(box)] += box.area()
        holder.clear_insts()
        remaining = left
        if sum(placed) >= 1.25 * wanted:
            break
    # Snapping moves each tile by up to half a grid step, so tiles at the
    # intended spacing stay within two steps of it.
    boxes = spaced(boxes, max(dbu(FILL_SPACE), space - 2 * GRID))
    placed = [0] * len(pieces.boxes)
    for box in boxes:
        placed[pieces.index(box)] += box.area()
    boxes.sort(key=lambda box: (box.bottom, box.left, box.top, box.right))
    return boxes, placed


def spaced(boxes, space):
    """The tiles less any that comes within space of one kept before it. Each
    polygon of the free region gets its own tile offset, so tiles on either
    side of a narrow gap in the region can lie closer than the tile spacing."""
    bucket = 5 * space
    kept = []
    grid = {}
    for box in boxes:
        columns = range((box.left - space) // bucket, (box.right + space) // bucket + 1)
        rows = range((box.bottom - space) // bucket, (box.top + space) // bucket + 1)
        near = {index for column in columns for row in rows for index in grid.get((column, row), ())}
        if any(max(other.left - box.right, box.left - other.right) < space and
               max(other.bottom - box.top, box.bottom - other.top) < space for other in (kept[i] for i in near)):
            continue
        for column in range(box.left // bucket, box.right // bucket + 1):
            for row in range(box.bottom // bucket, box.top // bucket + 1):
                grid.setdefault((column, row), []).append(len(kept))
        kept.append(box)
    return kept


def shares(pieces, drawn, placed, wanted):
    """Share of the tiles to keep in each window piece. Pieces are brought up to
    one common density, and those that cannot reach it keep all their tiles,
    so that the sparse windows (beside the SRAMs) get the most fill."""
    def added(level):
        return sum(min(area, max(level * box.area() - metal, 0))
                   for box, metal, area in zip(pieces.boxes, drawn, placed))

    if added(1.0) <= wanted:
        return [1.0] * len(placed)
    low, high = 0.0, 1.0
    for _ in range(40):
        level = (low + high) / 2
        low, high = (level, high) if added(level) < wanted else (low, level)
    return [min(max(high * box.area() - metal, 0) / area, 1.0) if area else 1.0
            for box, metal, area in zip(pieces.boxes, drawn, placed)]


def thin(boxes, pieces, keep):
    """Keep each window piece's share of its tiles, spread evenly along rows."""
    seen = [0] * len(keep)
    kept = []
    for box in boxes:
        index = pieces.index(box)
        count = seen[index]
        seen[index] += 1
        if int((count + 1) * keep[index]) > int(count * keep[index]):
            kept.append(box)
    return kept


def percent(area, total):
    return 100.0 * area / total


def judge(layer, global_density, window_densities):
    """Misses of the kit's limits, each with a margin."""
    misses = []
    low, high = layer.global_range
    if global_density < low + MARGIN:
        misses.append(f"global {global_density:.2f}% under {low + MARGIN:.0f}%")
    if high is not None and global_density > high - MARGIN:
        misses.append(f"global {global_density:.2f}% over {high - MARGIN:.0f}%")
    if layer.window_range:
        low, high = layer.window_range
        if min(window_densities) < low + MARGIN:
            misses.append(f"window {min(window_densities):.2f}% under {low + MARGIN:.0f}%")
        if max(window_densities) > high - MARGIN:
            misses.append(f"window {max(window_densities):.2f}% over {high - MARGIN:.0f}%")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("--output", help="filled GDS; without it the input is only checked")
    parser.add_argument("--macro", action="append", required=True, help="macro cell names, as regular expressions")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds_file)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"expected a database unit of 1 nm, found {layout.dbu} um")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell, found {', '.join(cell.name for cell in tops)}")
    top = tops[0]
    chip = top.bbox()
    chip_area = chip.area()

    windows = density_windows(chip)
    pieces = WindowPieces(chip, windows)

    for layer in LAYERS:
        if any(not top.bbox_per_layer(index).empty() for index in layer_indexes(layout, layer.number, (SLIT,))):
            sys.exit(f"{layer.name} has slits, which this script does not count")

    # Keep-outs
    device_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in DEVICE_LAYERS]
    macro_names = re.compile("|".join(f"(?:{pattern})" for pattern in args.macro))
    kinds = {}
    macros = db.Region()
    devices = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        kind = kinds.get(cell.cell_index())
        if kind is None:
            if macro_names.fullmatch(cell.name):
                kind = "macro"
            elif any(not cell.bbox_per_layer(index).empty() for index in device_indexes):
                kind = "cell"
            else:
                kind = "via"
            kinds[cell.cell_index()] = kind
        if kind == "macro":
            macros.insert(instance.bbox())
        elif kind == "cell":
            devices.insert(instance.bbox())
    macro_cells = sorted(index for index, kind in kinds.items() if kind == "macro")
    macro_masters = {layout.cell(index).name for index in macro_cells}
    for pattern in args.macro:
        if not any(re.fullmatch(pattern, name) for name in macro_masters):
            sys.exit(f"no macro matches {pattern}")
    for index in device_indexes:
        devices.insert(db.Region(top.shapes(index)))
    print(f"fill: {top.name}, {macros.count()} macros, {len(windows)} windows")

    failed = []
    for layer in LAYERS:
        layer_start = time.time()
        fill = args.output and layer.tiles and layer.name not in CHIP_LAYERS
        if layer.name == "Activ":
            keepout = devices.sized(dbu(layer.clearance)) + macros.sized(dbu(layer.macro_clearance))
        else:
            keepout = macros.sized(dbu(layer.macro_clearance))
        scanned = layer if fill else Layer(layer.name, layer.number, layer.counted, layer.global_range)
        drawn, free = scan_layer(layout, top, scanned, pieces.boxes, keepout, macro_cells, args.threads)
        before = percent(sum(drawn), chip_area)

        boxes = []
        if fill:
            wanted = layer.aim / 100.0 * chip_area - sum(drawn)
            if wanted > 0:
                boxes, placed = fill_boxes(layout, free, layer, pieces, wanted)
                boxes = thin(boxes, pieces, shares(pieces, drawn, placed, wanted))
            filler = layout.layer(layer.number, FILLER)
            shapes = top.shapes(filler)
            for box in boxes:
                shapes.insert(box)

        added = db.Region(boxes)
        added.merged_semantics = False
        cell_areas = [area + (added.area(box) if boxes else 0) for area, box in zip(drawn, pieces.boxes)]
        after = percent(sum(cell_areas), chip_area)
        window_densities = [percent(sum(cell_areas[i] for i in members), window.area())
                            for members, window in zip(pieces.members, windows)]

        line = f"fill: {layer.name:9s} {after:6.2f}%"
        if args.output:
            line = f"fill: {layer.name:9s} {before:6.2f}% -> {after:6.2f}%"
        line += f", windows {min(window_densities):6.2f}% to {max(window_densities):6.2f}%"
        if args.output:
            line += f", {len(boxes)} tiles"
        line += f", {time.time() - layer_start:.0f} s"
        if layer.name in CHIP_LAYERS:
            print(line + ", belongs to the chip")
            if after > 0:
                failed.append(f"{layer.name} holds shapes of the block")
            continue
        misses = judge(layer, after, window_densities)
        print(line + ("" if not misses else ", " + "; ".join(misses)))
        failed += [f"{layer.name} {miss}" for miss in misses]

    if args.output:
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_write_timestamps = False
        layout.write(args.output, options)
        print(f"fill: written to {args.output}")
    print(f"fill: {time.time() - start:.0f} s")
    if failed:
        sys.exit(f"fill: {len(failed)} density targets missed: " + ", ".join(failed))


if __name__ == "__main__":
    main()
