#!/usr/bin/env python3
import argparse
import os
import re
import resource
import sys
import time
from collections import Counter, defaultdict
from xml.etree import ElementTree

import klayout.db as db

# Routing metals and their vias are the masks of a metal-only change. V0 and everything the cells draw below M1
# count as base layers, and so does a layer that the layer table does not know.
METAL = re.compile(r"^(?:M[1-9]\d*|V[1-9]\d*)$")
WHOLE_SHARE = 0.2  # window area, as a share of the die, above which a layer is compared whole
WHOLE_POLYGONS = 2000  # window polygons above which a layer is compared whole
TILE = 50.0  # um


class InputError(Exception):
    pass


# LAYER TABLE
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise InputError(f"{path}: no layer with a source and a name")
    return names


def describe(layer, names):
    name = names.get(layer)
    drawing = names.get((layer[0], 0))
    word = (name or drawing or "").split()[:1]
    kind = "metal" if word and METAL.match(word[0]) else "base"
    if name is None:
        name = f"{word[0]} datatype {layer[1]}" if word else "not in the layer table"
    return name, kind


# LAYOUTS
def load(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def reachable(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in list(top.called_cells()) + [top.cell_index()]}


def drawn_layers(layout, cell, indexes):
    return [layer for layer, index in indexes.items() if not cell.bbox(index).empty()]


def placements(layout, cell):
    # Child cell name -> count of each placement (transformation and array).
    names = {}
    result = defaultdict(Counter)
    for instance in cell.each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        trans = instance.cplx_trans
        key = (trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)
        if instance.is_regular_array():
            key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
        result[names[index]][key] += 1
    return result


def placement_box(cell_box, key):
    trans = db.ICplxTrans(key[4], key[2], key[3], int(key[0]), int(key[1]))
    box = cell_box.transformed(trans)
    if len(key) > 5:
        a, b, count_a, count_b = db.Vector(key[5], key[6]), db.Vector(key[7], key[8]), key[9], key[10]
        box = box + box.moved(a * (count_a - 1) + b * (count_b - 1)) + box.moved(a * (count_a - 1)) + \
            box.moved(b * (count_b - 1))
    return box


def own_shapes(cell, index):
    if cell is None or index is None:
        return db.Region(), Counter()
    shapes = cell.shapes(index)
    texts = Counter((shape.text.string, shape.text.x, shape.text.y) for shape in shapes.each(db.Shapes.STexts))
    return db.Region(shapes), texts


# CELL BY CELL
def candidates(first, second, first_top, second_top, layers):
    # Layers that can differ, each with the boxes of the top where it can (None: anywhere). Two layouts whose
    # cells hold the same shapes and the same placements on a layer draw that layer the same.
    first_layers, second_layers = layer_index(first), layer_index(second)
    first_cells, second_cells = reachable(first, first_top), reachable(second, second_top)
    first_cells.pop(first_top.name)
    second_cells.pop(second_top.name)
    found = defaultdict(list)
    pairs = [(first_top, second_top)] + [(first_cells[name], second_cells[name])
                                         for name in sorted(set(first_cells) & set(second_cells))]
    for first_cell, second_cell in pairs:
        top = first_cell is first_top

        # OWN SHAPES
        for layer in layers:
            first_region, first_texts = own_shapes(first_cell, first_layers.get(layer))
            second_region, second_texts = own_shapes(second_cell, second_layers.get(layer))
            difference = first_region ^ second_region
            if difference.is_empty() and first_texts == second_texts:
                continue
            if not top:
                found[layer] = None
            elif found[layer] is not None:
                found[layer] += [polygon.bbox() for polygon in difference.each()]
                moved = (first_texts - second_texts) + (second_texts - first_texts)
                found[layer] += [db.Box(x - 1, y - 1, x + 1, y + 1) for _, x, y in moved]

        # PLACEMENTS
        first_children, second_children = placements(first, first_cell), placements(second, second_cell)
        for child in set(first_children) | set(second_children):
            if first_children.get(child) == second_children.get(child):
                continue
            for layout, indexes, own, other in ((first, first_layers, first_children, second_children),
                                                (second, second_layers, second_children, first_children)):
                extra = own[child] - other[child]
                if not extra:
                    continue
                cell = layout.cell(child)
                for layer in drawn_layers(layout, cell, indexes):
                    if layer not in layers:
                        continue
                    if not top:
                        found[layer] = None
                    elif found[layer] is not None:
                        cell_box = cell.bbox(indexes[layer])
                        found[layer] += [placement_box(cell_box, key) for key in extra]
    return found


# EXACT COMPARISON
def texts(iterator):
    return Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())


def compare_window(first, second, first_top, second_top, first_index, second_index, window):
    # Both sides take every shape that touches the window, so their merged shapes agree inside it wherever the
    # layouts do. Clipping the difference alone to the window is exact and far cheaper than clipping both sides.
    regions, labels = [], []
    for layout, top, index in ((first, first_top, first_index), (second, second_top, second_index)):
        if index is None:
            regions.append(db.Region())
            labels.append(Counter())
            continue
        regions.append(db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)))
        labels.append(texts(db.RecursiveShapeIterator(layout, top, index, window, False)))
    difference = regions[0] ^ regions[1]
    return not (difference.is_empty() or (difference & window).is_empty()) or labels[0] != labels[1]


def compare_whole(first, second, first_top, second_top, first_index, second_index, threads):
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    labels = []
    for name, layout, top, index in (("a", first, first_top, first_index), ("b", second, second_top, second_index)):
        if index is None:
            processor.input(name, db.Region())
            labels.append(Counter())
        else:
            processor.input(name, layout, top.cell_index(), index)
            labels.append(texts(top.begin_shapes_rec(index)))
    difference = db.Region()
    processor.output("difference", difference)
    # A die smaller than one tile is not tiled, and _tile is then nil.
    processor.queue("_output(difference, _tile ? (a ^ b) & _tile : a ^ b)")
    processor.execute("mask layer comparison")
    return not difference.is_empty() or labels[0] != labels[1]


# MAIN
def main():
    try:
        compare()
    except RuntimeError as error:
        print(f"FAIL comparison: {str(error).splitlines()[0]}")
        sys.exit(2)


def compare():
    parser = argparse.ArgumentParser(description="List the GDS layers whose shapes differ between two layouts.")
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("change", help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit (.lyp)")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    try:
        names = read_layer_names(arguments.layers)
        first, first_top = load(arguments.base)
        second, second_top = load(arguments.change)
    except InputError as error:
        print(f"FAIL input: {error}")
        sys.exit(2)
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"FAIL input: database units {first.dbu} and {second.dbu} differ")
        sys.exit(2)
    print(f"read: {arguments.base} ({first.cells()} cells) and {arguments.change} ({second.cells()} cells) "
          f"in {time.time() - start:.1f} s")

    first_layers, second_layers = layer_index(first), layer_index(second)
    layers = sorted(set(drawn_layers(first, first_top, first_layers))
                    | set(drawn_layers(second, second_top, second_layers)))
    found = candidates(first, second, first_top, second_top, layers)
    print(f"cells: {len(found)} of {len(layers)} layers can differ, {time.time() - start:.1f} s")

    # LAYER BY LAYER
    die = first_top.bbox() + second_top.bbox()
    rows = []
    for layer in layers:
        name, kind = describe(layer, names)
        boxes = found.get(layer, [])
        method = "cells"
        differs = False
        if boxes is None or boxes:
            window = db.Region()
            for box in boxes or []:
                window.insert(box)
            window.merge()
            if boxes is None or window.count() > WHOLE_POLYGONS or window.area() > WHOLE_SHARE * die.area():
                method = "whole"
                differs = compare_whole(first, second, first_top, second_top, first_layers.get(layer),
                                        second_layers.get(layer), arguments.threads)
            else:
                method = "window"
                differs = compare_window(first, second, first_top, second_top, first_layers.get(layer),
                                         second_layers.get(layer), window)
        rows.append((layer, name, kind, differs, method))
        print(f"layer {layer[0]}/{layer[1]} {name}: {kind}, {'differs' if differs else 'same'} ({method}), "
              f"{time.time() - start:.1f} s", flush=True)

    # TABLE
    changed = [row for row in rows if row[3]]
    base_changed = [f"{row[0][0]}/{row[0][1]} {row[1]}" for row in changed if row[2] == "base"]
    metal_changed = [f"{row[0][0]}/{row[0][1]} {row[1]}" for row in changed if row[2] == "metal"]
    lines = [f"Base layout: {arguments.base}", f"Changed layout: {arguments.change}", ""]
    lines.append(f"{'GDS layer':10} {'class':6} {'differs':8} {'compared':9} name")
    for layer, name, kind, differs, method in sorted(rows, key=lambda row: (not row[3], row[2] != "base", row[0])):
        lines.append(f"{f'{layer[0]}/{layer[1]}':10} {kind:6} {'yes' if differs else 'no':8} {method:9} {name}")
    lines += ["", f"Metal and via layers that differ: {', '.join(metal_changed) or 'none'}",
              f"Base layers that differ: {', '.join(base_changed) or 'none'}"]
    try:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL input: {arguments.out}: {error.strerror}")
        sys.exit(2)

    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"mask_layers: {len(layers)} layers, {len(changed)} differ, {time.time() - start:.1f} s, "
          f"peak memory {memory:.0f} MB, table {arguments.out}")
    if base_changed:
        print(f"FAIL base layers differ: {', '.join(base_changed)}")
        sys.exit(1)
    print(f"PASS base layers unchanged, metal and via layers that differ: {', '.join(metal_changed) or 'none'}")


if __name__ == "__main__":
    main()
