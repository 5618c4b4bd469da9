#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of the block, and the masks that change between them."""

import argparse
import collections
import os
import resource
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Masks that a metal-only change may touch, with all their datatypes
METAL_MASKS = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
}
KIT_LAYER_FILE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
TILE_UM = 400.0
LISTED = 10


class MaskDiffError(Exception):
    pass


def kit_layer_names(path):
    """Kit name of every GDS layer and datatype, such as Metal1.drawing for 8/0."""
    if not os.path.isfile(path):
        raise MaskDiffError(f"layer names: {path} does not exist")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").split("@")[0].strip()
        numbers = source.split("/")
        if name and len(numbers) == 2 and all(number.isdigit() for number in numbers):
            names[(int(numbers[0]), int(numbers[1]))] = name
    if not names:
        raise MaskDiffError(f"layer names: no layer in {path}")
    return names


def um(value, dbu):
    return f"{value * dbu:.3f}"


def box_text(box, dbu):
    return f"({um(box.left, dbu)} {um(box.bottom, dbu)}) to ({um(box.right, dbu)} {um(box.top, dbu)}) um"


class Release:
    """One GDS file, its top cell and the figures taken from its hierarchy."""

    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise MaskDiffError(f"{path} does not exist")
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise MaskDiffError(f"{path} has no cell {top_name}")
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.placements = None
        self.copies = None

    def layer(self, key):
        index = self.layout.find_layer(*key)
        return self.layout.layer(*key) if index is None else index

    def placement(self, instance):
        key = (self.names[instance.cell_index], str(instance.cplx_trans))
        if instance.is_regular_array():
            array = instance.cell_inst
            key += (str(array.a), str(array.b), array.na, array.nb)
        return key

    def read_hierarchy(self):
        """Top cell placements, and how many flat copies of each cell there are."""
        self.copies = collections.Counter({self.top.cell_index(): 1})
        self.placements = collections.Counter()
        for index in self.layout.each_cell_top_down():
            copies = self.copies[index]
            if copies == 0:
                continue
            cell = self.layout.cell(index)
            is_top = index == self.top.cell_index()
            for instance in cell.each_inst():
                self.copies[instance.cell_index] += copies * instance.size()
                if is_top:
                    self.placements[self.placement(instance)] += 1

    def instances(self, keys, cell_names):
        """Top cell instances with one of the placement keys, or of one of the cells."""
        found = []
        if not keys and not cell_names:
            return found
        for instance in self.top.each_inst():
            if self.names[instance.cell_index] in cell_names or self.placement(instance) in keys:
                found.append(instance)
        return found

    def layer_figures(self, layer):
        """Flat shape count and drawn area (overlaps counted again) of one layer."""
        shapes, area = 0, 0
        for index, copies in self.copies.items():
            own = self.layout.cell(index).shapes(layer)
            if copies == 0 or own.is_empty():
                continue
            shapes += copies * own.size()
            region = db.Region(own)
            region.merged_semantics = False
            area += copies * region.area()
        return shapes, area

    def near(self, layer, area):
        """Flat shapes of one layer within a region."""
        iterator = db.RecursiveShapeIterator(self.layout, self.top, layer, area, False)
        return db.Region(iterator) & area


def own_texts(cell, layer):
    return collections.Counter((text.string, str(text.trans))
                               for text in (shape.text for shape in cell.shapes(layer).each(db.Shapes.STexts)))


def flat_texts(release, instances, layer):
    texts = collections.Counter()
    for instance in instances:
        iterator = db.RecursiveShapeIterator(release.layout, instance.cell, layer)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            for placement in instance.cell_inst.each_cplx_trans():
                placed = text.transformed(placement)
                texts[(placed.string, str(placed.trans))] += 1
            iterator.next()
    return texts


class Comparison:
    def __init__(self, old, new, layers):
        self.old = old
        self.new = new
        self.layers = layers
        self.same_cells = {}

    def same_cell(self, name):
        """True if the cell of this name holds the same masks and texts in both files."""
        if name in self.same_cells:
            return self.same_cells[name]
        self.same_cells[name] = False
        old_cell, new_cell = self.old.layout.cell(name), self.new.layout.cell(name)
        if old_cell is None or new_cell is None:
            return False
        for key, (old_layer, new_layer) in self.layers.items():
            old_shapes, new_shapes = old_cell.shapes(old_layer), new_cell.shapes(new_layer)
            if old_shapes.is_empty() and new_shapes.is_empty():
                continue
            if not (db.Region(old_shapes) ^ db.Region(new_shapes)).is_empty():
                return False
            if own_texts(old_cell, old_layer) != own_texts(new_cell, new_layer):
                return False
        old_children = collections.Counter(self.old.placement(instance) for instance in old_cell.each_inst())
        new_children = collections.Counter(self.new.placement(instance) for instance in new_cell.each_inst())
        if old_children != new_children:
            return False
        same = all(self.same_cell(child[0]) for child in old_children)
        self.same_cells[name] = same
        return same


# A flat XOR of the whole block takes about five minutes on four threads,
# because the SRAMs alone hold millions of shapes per layer. Cells of the same
# name that hold the same shapes in both files, placed the same way, give the
# same flat shapes, so the files can differ only where the top cell's own
# shapes differ or where a placement or a cell differs. We flatten both files
# in those areas alone and XOR them there, which gives the same result.
def compare_layers(comparison, old_instances, new_instances, threads):
    """XOR area and text differences of every layer."""
    old, new = comparison.old, comparison.new
    results = {}
    candidates = {}
    for key, (old_layer, new_layer) in comparison.layers.items():
        area = db.Region(old.top.shapes(old_layer)) ^ db.Region(new.top.shapes(new_layer))
        for instance in old_instances:
            area.insert(instance.bbox(old_layer))
        for instance in new_instances:
            area.insert(instance.bbox(new_layer))
        area.merge()

        old_texts = own_texts(old.top, old_layer) + flat_texts(old, old_instances, old_layer)
        new_texts = own_texts(new.top, new_layer) + flat_texts(new, new_instances, new_layer)
        texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        results[key] = {"texts": texts, "xor": db.Region()}
        if not area.is_empty():
            candidates[key] = area

    if not candidates:
        return results

    # Tiled XOR of the candidate areas
    processor = db.TilingProcessor()
    processor.dbu = old.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    # The processor holds no reference to its input regions, so they are kept here.
    inputs = []
    statements = []
    for number, (key, area) in enumerate(candidates.items()):
        old_layer, new_layer = comparison.layers[key]
        inputs.append((old.near(old_layer, area), new.near(new_layer, area)))
        processor.input(f"old{number}", inputs[-1][0])
        processor.input(f"new{number}", inputs[-1][1])
        processor.output(f"xor{number}", results[key]["xor"])
        statements.append(f"_output(xor{number}, old{number} ^ new{number})")
    processor.queue("; ".join(statements))
    processor.execute("mask XOR")
    for key in candidates:
        results[key]["xor"].merge()
    return results


def run(arguments):
    start = time.time()
    layer_file = arguments.layer_names
    if layer_file is None:
        if not os.environ.get("PDK_ROOT"):
            raise MaskDiffError("PDK_ROOT is not set, and no --layer-names file was given")
        layer_file = os.path.join(os.environ["PDK_ROOT"], KIT_LAYER_FILE)
    names = kit_layer_names(layer_file)

    old = Release(arguments.old, arguments.top)
    new = Release(arguments.new, arguments.top)
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise MaskDiffError(f"database units differ: {old.layout.dbu} and {new.layout.dbu} um")
    dbu = old.layout.dbu
    read_time = time.time() - start

    # Layers of both files, named by the kit
    keys = set()
    for release in (old, new):
        for index in release.layout.layer_indexes():
            info = release.layout.get_info(index)
            keys.add((info.layer, info.datatype))
    unknown = sorted(key for key in keys if key not in names)
    if unknown:
        raise MaskDiffError("layers that the kit does not name: " + " ".join(f"{layer}/{datatype}" for layer, datatype in unknown))
    order = {key: position for position, key in enumerate(names)}
    keys = sorted(keys, key=lambda key: order[key])
    layers = {key: (old.layer(key), new.layer(key)) for key in keys}
    is_base = {key: names[key].split(".")[0] not in METAL_MASKS for key in keys}

    # Placements in the top cell
    for release in (old, new):
        release.read_hierarchy()
    comparison = Comparison(old, new, layers)
    only_old = old.placements - new.placements
    only_new = new.placements - old.placements
    used = {key[0] for key in old.placements} & {key[0] for key in new.placements}
    changed_cells = sorted(name for name in used if not comparison.same_cell(name))
    old_instances = old.instances(only_old, changed_cells)
    new_instances = new.instances(only_new, changed_cells)

    def holds_base(instance, side):
        return any(is_base[key] and not instance.bbox(layers[key][side]).empty() for key in keys)

    moved_old = [instance for instance in old_instances
                 if old.placement(instance) in only_old and holds_base(instance, 0)]
    moved_new = [instance for instance in new_instances
                 if new.placement(instance) in only_new and holds_base(instance, 1)]
    hierarchy_time = time.time() - start - read_time

    results = compare_layers(comparison, old_instances, new_instances, arguments.threads)
    xor_time = time.time() - start - read_time - hierarchy_time

    # Table
    lines = [
        f"old: {old.path}",
        f"new: {new.path}",
        f"top cell: {arguments.top}",
        f"layer names: {layer_file}",
        "",
        f"{'layer':<22} {'gds':>7} {'kind':<5} {'old shapes':>11} {'old um2':>13} {'new shapes':>11} {'new um2':>13} "
        f"{'xor um2':>12} {'texts':>6}  result",
    ]
    failures = []
    changed_masks = []
    for key in keys:
        result = results[key]
        old_shapes, old_area = old.layer_figures(layers[key][0])
        new_shapes, new_area = new.layer_figures(layers[key][1])
        xor = result["xor"]
        differs = not xor.is_empty() or result["texts"] > 0
        name = names[key]
        gds = f"{key[0]}/{key[1]}"
        lines.append(
            f"{name:<22} {gds:>7} {'base' if is_base[key] else 'metal':<5} {old_shapes:>11} {um(old_area, dbu * dbu):>13} "
            f"{new_shapes:>11} {um(new_area, dbu * dbu):>13} {um(xor.area(), dbu * dbu):>12} {result['texts']:>6}  "
            f"{'differs' if differs else 'same'}")
        if not differs:
            continue
        mask = name.split(".")[0]
        if mask not in changed_masks:
            changed_masks.append(mask)
        if is_base[key]:
            where = f", within {box_text(xor.bbox(), dbu)}" if not xor.is_empty() else ""
            failures.append(f"FAIL layer {name} {gds}: XOR {um(xor.area(), dbu * dbu)} um2 in {xor.count()} polygons, "
                            f"{result['texts']} texts differ{where}")
    lines.append("")
    lines.append("The drawn area is the sum of the shape areas, so overlaps count more than once.")
    lines.append("The XOR area is that of the merged masks, and texts are the labels found in one file only.")

    # Placements
    lines.append("")
    lines.append(f"top cell instances: {sum(old.placements.values())} old, {sum(new.placements.values())} new, "
                 f"{sum(only_old.values())} only in old, {sum(only_new.values())} only in new")
    lines.append(f"instances of cells with base layers: {len(moved_old)} only in old, {len(moved_new)} only in new")
    for label, release, moved in (("old", old, moved_old), ("new", new, moved_new)):
        for instance in moved[:LISTED]:
            lines.append(f"  only in {label}: {release.names[instance.cell_index]} {instance.dcplx_trans}")
        if len(moved) > LISTED:
            lines.append(f"  and {len(moved) - LISTED} more only in {label}")
    if changed_cells:
        lines.append("cells whose content differs: " + " ".join(changed_cells))
    if moved_old or moved_new:
        failures.insert(0, f"FAIL placement: {len(moved_old)} instances of cells with base layers only in old, "
                           f"{len(moved_new)} only in new")

    lines.append("")
    verdict_start = len(lines)
    lines.append("masks that change: " + (" ".join(changed_masks) if changed_masks else "none"))
    lines.extend(failures)
    verdict = "FAIL, base layers or placements differ" if failures else "PASS, no base layer differs"
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024
    lines.append(f"mask diff: {verdict}")
    lines.append(f"time: read {read_time:.0f} s, hierarchy {hierarchy_time:.0f} s, XOR {xor_time:.0f} s, "
                 f"total {time.time() - start:.0f} s, {arguments.threads} threads, peak memory {memory} MB")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines[verdict_start:]))
    print(f"summary: {arguments.summary}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="GDS file of the earlier release")
    parser.add_argument("new", help="GDS file of the later release")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--summary", required=True, help="table of every layer, written here")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-names", help="the kit's layer properties file (.lyp), by default from PDK_ROOT")
    arguments = parser.parse_args()

    if os.path.exists(arguments.summary):
        os.remove(arguments.summary)
    try:
        return run(arguments)
    except MaskDiffError as error:
        print(f"ERROR: {error}")
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
