#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_PURPOSES = ["drawing", "pin", "text", "filler", "slit", "nofill"]
LAYER_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Names of the kit's layer properties, such as Metal2.drawing for 10/0
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Fault(f"layer map {path} can't be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        try:
            layer, datatype = (int(value) for value in (source or "").split("@")[0].split("/"))
        except ValueError:
            continue
        if name:
            names[(layer, datatype)] = name
    if not names:
        raise Fault(f"layer map {path} names no layer/datatype")
    return names


def allowed_layers(specs, names):
    by_name = {name: key for key, name in names.items()}
    allowed = set()
    for spec in specs:
        if "/" in spec:
            values = spec.split("/")
            if len(values) != 2 or not all(value.isdigit() for value in values):
                raise Fault(f"--allow {spec}: not a layer/datatype")
            allowed.add((int(values[0]), int(values[1])))
        elif spec in by_name:
            allowed.add(by_name[spec])
        else:
            found = {key for key, name in names.items() if name.split(".")[0] == spec}
            if not found:
                raise Fault(f"--allow {spec}: the layer map has no such layer")
            allowed |= found
    return allowed


class Side:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise Fault(f"{path} is missing")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Fault(f"{path} can't be read: {error}")
        top = self.layout.cell(top_name)
        if top is None:
            raise Fault(f"{path} has no cell {top_name}")
        self.names = {index: self.layout.cell(index).name for index in range(self.layout.cells())}
        self.reached = {top.cell_index()} | set(top.called_cells())
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Layers below every cell
        self.below = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index not in self.reached:
                continue
            cell = self.layout.cell(cell_index)
            below = {key for key, index in self.layers.items() if not cell.shapes(index).is_empty()}
            for child in cell.each_child_cell():
                below |= self.below[child]
            self.below[cell_index] = below

    def cell_index(self, name):
        cell = self.layout.cell(name)
        return cell.cell_index() if cell is not None else None

    def shapes(self, cell_index, key):
        index = self.layers.get(key)
        if index is None:
            return None
        shapes = self.layout.cell(cell_index).shapes(index)
        return None if shapes.is_empty() else shapes

    def placements(self, cell_index):
        placed = collections.Counter()
        for instance in self.layout.cell(cell_index).each_inst():
            array = instance.cell_inst
            trans = array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()
            if array.is_regular_array():
                trans += f" {array.a} {array.b} {array.na} {array.nb}"
            placed[(self.names[array.cell_index], trans)] += 1
        return placed

    # Flat shape count of every layer, each cell's own shapes times its placements under the top
    def flat_counts(self, top_index):
        placed = collections.Counter({top_index: 1})
        counts = collections.Counter()
        for cell_index in self.layout.each_cell_top_down():
            if cell_index not in self.reached:
                continue
            cell = self.layout.cell(cell_index)
            for key, index in self.layers.items():
                counts[key] += cell.shapes(index).size() * placed[cell_index]
            for instance in cell.each_inst():
                array = instance.cell_inst
                placed[array.cell_index] += placed[cell_index] * array.size()
        return counts


def texts(shapes):
    if shapes is None:
        return collections.Counter()
    return collections.Counter((shape.text_string, shape.text_trans.to_s())
                               for shape in shapes.each(db.Shapes.STexts))


def own_shapes_differ(old_shapes, new_shapes):
    if old_shapes is None and new_shapes is None:
        return False
    if old_shapes is None or new_shapes is None:
        return True
    old_region, new_region = db.Region(old_shapes), db.Region(new_shapes)
    if old_region != new_region and not (old_region ^ new_region).is_empty():
        return True
    return texts(old_shapes) != texts(new_shapes)


# Every cell under the top in both files is compared layer by layer on its own shapes
# (polygons by XOR, texts by string and placement), and its instance list by child name and
# transformation. A layer differs where a cell's own shapes on it differ, or where an
# instance in one file only has shapes on it anywhere below. A cell in one file only is
# reached through such an instance, so its contents count on every layer it holds.
def compare(old, new, top_name):
    keys = sorted(set(old.layers) | set(new.layers))
    cells = collections.Counter()
    instances = collections.Counter()
    common = sorted({old.names[index] for index in old.reached} & {new.names[index] for index in new.reached})
    for name in common:
        old_index, new_index = old.cell_index(name), new.cell_index(name)
        for key in keys:
            if own_shapes_differ(old.shapes(old_index, key), new.shapes(new_index, key)):
                cells[key] += 1

        old_placed, new_placed = old.placements(old_index), new.placements(new_index)
        for side, only in ((old, old_placed - new_placed), (new, new_placed - old_placed)):
            for (child, _), count in only.items():
                for key in side.below[side.cell_index(child)]:
                    instances[key] += count

    old_counts = old.flat_counts(old.cell_index(top_name))
    new_counts = new.flat_counts(new.cell_index(top_name))
    return [(key, old_counts[key], new_counts[key], cells[key], instances[key]) for key in keys]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the new release")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--layer-map", help="the kit's KLayout layer properties, $PDK_ROOT/" + LAYER_MAP + " unless given")
    parser.add_argument("--allow", action="append", default=[],
                        help="a layer that may differ: L/D, a kit name (Metal2.pin) or a kit layer with all its purposes (Metal2)")
    parser.add_argument("--metal-only", action="store_true", help="allow the kit's metal and via layers only")
    parser.add_argument("--output", help="table file, standard output unless given")
    args = parser.parse_args()

    try:
        layer_map = args.layer_map
        if layer_map is None:
            if not os.environ.get("PDK_ROOT"):
                raise Fault("PDK_ROOT is not set and no --layer-map is given")
            layer_map = os.path.join(os.environ["PDK_ROOT"], LAYER_MAP)
        names = read_layer_map(layer_map)
        specs = list(args.allow)
        if args.metal_only:
            specs += [f"{layer}.{purpose}" for layer in METAL_LAYERS for purpose in METAL_PURPOSES
                      if f"{layer}.{purpose}" in names.values()]
        allowed = allowed_layers(specs, names)
        ruled = bool(specs)

        old = Side(args.old, args.top)
        new = Side(args.new, args.top)
        if old.layout.dbu != new.layout.dbu:
            raise Fault(f"database units differ: {old.layout.dbu} um in {args.old}, {new.layout.dbu} um in {args.new}")
        rows = compare(old, new, args.top)
    except Fault as fault:
        print(f"FAULT {fault}")
        print("FAILED mask comparison: no verdict")
        return 2

    # TABLE
    lines = [f"old GDS {args.old} sha256 {sha256(args.old)}",
             f"new GDS {args.new} sha256 {sha256(args.new)}",
             f"top cell {args.top}, layer names from {layer_map}",
             "Shapes are counted flat. Cells counts the cell definitions whose own shapes on the layer",
             "differ, and instances the placements in one file only that have shapes on the layer below them.",
             "",
             f"{'layer':<8} {'name':<20} {'old shapes':>11} {'new shapes':>11} {'cells':>6} {'instances':>10}  result"]
    changed, forbidden = [], []
    for key, old_count, new_count, cell_count, instance_count in rows:
        label = "%d/%d" % key
        name = names.get(key, "-")
        result = "same"
        if cell_count or instance_count:
            changed.append(f"{name} ({label})" if name != "-" else label)
            result = "differs"
            if ruled and key not in allowed:
                forbidden.append(changed[-1])
                result = "differs, not allowed"
        lines.append(f"{label:<8} {name:<20} {old_count:>11} {new_count:>11} {cell_count:>6} {instance_count:>10}  {result}")
    lines += ["", "changed masks: " + (", ".join(changed) if changed else "none")]
    table = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(table)
    else:
        sys.stdout.write(table)

    # VERDICT
    for layer in forbidden:
        print(f"FAULT {layer} differs, and it is not a layer that may change")
    print(f"masks: {len(changed)} of {len(rows)} layers differ" + (": " + ", ".join(changed) if changed else ""))
    if forbidden:
        print(f"FAILED mask comparison: {len(forbidden)} of the layers that differ may not change")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
