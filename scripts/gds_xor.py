#!/usr/bin/env python3
# GDS XOR by layer

import argparse
import os
import re
import signal
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

KIT_LAYER_FILES = ("ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp", "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
MAX_THREADS = 4
STARTED = time.time()


class Unfinished(Exception):
    pass


def say(message):
    print(f"gds_xor: {message}", flush=True)


def out_of_time(signum, frame):
    raise Unfinished("time limit reached")


# Read the layer names of the kit
# The layer-properties file names every drawn layer. The stream map adds the
# few it lacks.
def kit_layer_names(pdk_root):
    names = {}
    properties_file, map_file = (os.path.join(pdk_root, name) for name in KIT_LAYER_FILES)
    if not os.path.isfile(properties_file):
        raise Unfinished(f"no layer-properties file {properties_file}")
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match[1]), int(match[2])), name.strip())
    if os.path.isfile(map_file):
        with open(map_file) as stream_map:
            for line in stream_map:
                fields = line.split()
                if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
                    names.setdefault((int(fields[2]), int(fields[3])), f"{fields[0]}.{fields[1].split(',')[0].lower()}")
    if not names:
        raise Unfinished(f"no layer names in {properties_file}")
    return names


# Read one layout and find its top cell
class Side:
    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        if not os.path.isfile(path):
            raise Unfinished(f"cannot read {label} file {path}: no such file")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Unfinished(f"cannot read {label} file {path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Unfinished(f"{label} file {path} has no cell {top_name}")
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.called = {self.names[index] for index in self.top.called_cells()}
        self.top_instances = Counter()
        self.multiplicity = Counter({self.top.cell_index(): 1})
        self.count_instances()

    # Key every instance by master, place, orientation and array
    def instance_key(self, array):
        transform = str(array.cplx_trans) if array.is_complex() else str(array.trans)
        repeat = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else None
        return (self.names[array.cell_index], transform, repeat)

    # Count the instances of the top and how often each cell is placed
    def count_instances(self):
        for cell_index in self.layout.each_cell_top_down():
            if self.multiplicity[cell_index] == 0:
                continue
            cell = self.layout.cell(cell_index)
            for instance in cell.each_inst():
                array = instance.cell_inst
                copies = array.na * array.nb if array.is_regular_array() else 1
                self.multiplicity[array.cell_index] += self.multiplicity[cell_index] * copies
                if cell_index == self.top.cell_index():
                    self.top_instances[self.instance_key(array)] += 1

    def layer(self, key):
        return self.layers.get(key)

    # Shapes of a layer in the flattened top cell
    def flat_shapes(self, key):
        index = self.layer(key)
        if index is None:
            return 0
        return sum(self.multiplicity[cell.cell_index()] * cell.shapes(index).size()
                   for cell in self.layout.each_cell() if self.multiplicity[cell.cell_index()])

    def cell_by_name(self, name):
        return self.layout.cell(name)


def own_region(cell, index):
    return db.Region(cell.shapes(index)) if index is not None and cell is not None else db.Region()


def own_texts(cell, index):
    if index is None or cell is None:
        return Counter()
    return Counter((shape.text_string, str(shape.text_trans))
                   for shape in cell.shapes(index).each(db.Shapes.STexts))


def cell_instances(side, cell):
    return Counter(side.instance_key(instance.cell_inst) for instance in cell.each_inst()) if cell else Counter()


# Compare the cells below the top by name, content and instances
# A cell is marked when it differs or holds a cell that differs.
def changed_cells(base, eco, keys):
    names = (base.called | eco.called)
    differing = set()
    for name in names:
        base_cell, eco_cell = base.cell_by_name(name), eco.cell_by_name(name)
        if base_cell is None or eco_cell is None:
            differing.add(name)
            continue
        if cell_instances(base, base_cell) != cell_instances(eco, eco_cell):
            differing.add(name)
            continue
        for key in keys:
            base_index, eco_index = base.layer(key), eco.layer(key)
            if not (own_region(base_cell, base_index) ^ own_region(eco_cell, eco_index)).is_empty() \
                    or own_texts(base_cell, base_index) != own_texts(eco_cell, eco_index):
                differing.add(name)
                break
    marked = set(differing)
    changed = True
    while changed:
        changed = False
        for side in (base, eco):
            for name in names - marked:
                cell = side.cell_by_name(name)
                if cell and any(side.names[child] in marked for child in cell.each_child_cell()):
                    marked.add(name)
                    changed = True
    return differing, marked


# Boxes of the top's instances that differ between the files
def suspect_boxes(base, eco, marked):
    only_base = base.top_instances - eco.top_instances
    only_eco = eco.top_instances - base.top_instances
    boxes = db.Region()
    count = 0
    for side, extra in ((base, only_base), (eco, only_eco)):
        for instance in side.top.each_inst():
            array = instance.cell_inst
            name = side.names[array.cell_index]
            if name in marked or (extra and side.instance_key(array) in extra):
                boxes.insert(instance.bbox())
                count += 1
    boxes.merge()
    return boxes, count, sum(only_base.values()), sum(only_eco.values())


def flat_window(side, key, window):
    index = side.layer(key)
    if index is None or window.is_empty():
        return db.Region()
    shapes = db.RecursiveShapeIterator(side.layout, side.top, index, window, False)
    return db.Region(shapes) & window


# Texts of a layer in the flattened top cell inside a window
def window_texts(side, key, window):
    index = side.layer(key)
    if index is None:
        return Counter()
    shapes = db.RecursiveShapeIterator(side.layout, side.top, index, window, False)
    shapes.shape_flags = db.Shapes.STexts
    texts = Counter()
    while not shapes.at_end():
        shape = shapes.shape()
        texts[(shape.text_string, str(shapes.trans() * shape.text_trans))] += 1
        shapes.next()
    return texts


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer over the flattened top cell")
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("eco", help="GDS of the changed layout")
    parser.add_argument("--top", default="wainscot_trs")
    parser.add_argument("--output", required=True, help="table to write")
    parser.add_argument("--method", choices=("cells", "flat"), default="cells",
                        help="cells: compare cells and instances, then XOR the top cell where they differ; "
                             "flat: XOR the whole flattened top cell")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--fallback-instances", type=int, default=20000,
                        help="instances that differ beyond which the cells method falls back to flat")
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()
    threads = max(1, min(arguments.threads, MAX_THREADS))

    signal.signal(signal.SIGALRM, out_of_time)
    signal.alarm(arguments.time_limit)
    try:
        return compare(arguments, threads)
    except Exception as error:
        say(f"FAIL: {error}")
        return 2


def compare(arguments, threads):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Unfinished("PDK_ROOT is not set, so the kit's layer names cannot be read")
    layer_names = kit_layer_names(pdk_root)

    # Read both files
    say(f"reading {arguments.base}")
    base = Side("base", arguments.base, arguments.top)
    say(f"reading {arguments.eco}")
    eco = Side("ECO", arguments.eco, arguments.top)
    say(f"read in {time.time() - STARTED:.0f} s: {sum(base.top_instances.values())} and "
        f"{sum(eco.top_instances.values())} instances in the top cells")

    # List the layers with shapes in either file
    counts = {}
    for key in sorted(set(base.layers) | set(eco.layers)):
        counts[key] = (base.flat_shapes(key), eco.flat_shapes(key))
    keys = [key for key, (base_count, eco_count) in counts.items() if base_count or eco_count]

    # Choose the method
    method = arguments.method
    note = []
    if method == "cells":
        differing, marked = changed_cells(base, eco, keys)
        boxes, suspects, only_base, only_eco = suspect_boxes(base, eco, marked)
        cells_below = len((base.called | eco.called))
        instances = max(sum(base.top_instances.values()), sum(eco.top_instances.values()))
        matching = sum((base.top_instances & eco.top_instances).values())
        say(f"{len(differing)} of {cells_below} cells differ, {only_base} top instances only in the base, "
            f"{only_eco} only in the ECO layout, {suspects} instance boxes to flatten")
        if suspects > arguments.fallback_instances:
            say(f"{suspects} instances differ, more than {arguments.fallback_instances}, so the whole top is flattened")
            method = "flat"
            note.append(f"Method: flat, because {suspects:,} instances differ. The whole flattened top cell is XORed "
                        f"hierarchically on {threads} threads. Texts are not compared.")
        else:
            note.append(
                f"Method: cells. Every cell below the top is compared by name with its own shapes, texts and "
                f"instances ({cells_below - len(differing):,} of {cells_below:,} identical), and the instances of "
                f"the top cell are compared by master, place, orientation and array "
                f"({matching:,} of {instances:,} identical). The flattened layouts can "
                f"then differ only inside the XOR of the top cell's own shapes and the boxes of the {suspects:,} "
                f"instances that differ or hold a changed cell. Both layouts are flattened and XORed inside that "
                f"window, which gives exactly the XOR of the flattened top cell. Texts are compared in the same way.")
    if method == "flat":
        store = db.DeepShapeStore()
        store.threads = threads
        if not note:
            note.append(f"Method: flat. The whole flattened top cell is XORed hierarchically on {threads} threads. "
                        f"Texts are not compared.")

    # XOR each layer
    rows = []
    for key in keys:
        started = time.time()
        base_index, eco_index = base.layer(key), eco.layer(key)
        if method == "cells":
            own_xor = own_region(base.top, base_index) ^ own_region(eco.top, eco_index)
            window = boxes.dup()
            for polygon in own_xor.each():
                window.insert(polygon.bbox())
            window.merge()
            xor = flat_window(base, key, window) ^ flat_window(eco, key, window)
            texts_differ = own_texts(base.top, base_index) != own_texts(eco.top, eco_index) or (
                not boxes.is_empty() and window_texts(base, key, boxes) != window_texts(eco, key, boxes))
        else:
            base_region = db.Region(base.top.begin_shapes_rec(base_index), store) if base_index is not None \
                else db.Region()
            eco_region = db.Region(eco.top.begin_shapes_rec(eco_index), store) if eco_index is not None \
                else db.Region()
            xor = base_region ^ eco_region
            texts_differ = False
        area = xor.area() * base.layout.dbu * base.layout.dbu
        base_count, eco_count = counts[key]
        if base_count and not eco_count:
            verdict = "differs, only in base"
        elif eco_count and not base_count:
            verdict = "differs, only in ECO"
        elif area > 0:
            verdict = "differs"
        elif texts_differ:
            verdict = "differs, texts"
        else:
            verdict = "same"
        name = layer_names.get(key, "not in the kit's map")
        rows.append((key, name, base_count, eco_count, area, verdict))
        say(f"{key[0]}/{key[1]} {name}: {verdict}, XOR {area:.4f} um2 in {time.time() - started:.1f} s")

    # Write the table and the summary
    elapsed = time.time() - STARTED
    differing_layers = [f"{name} ({key[0]}/{key[1]})" for key, name, _, _, _, verdict in rows if verdict != "same"]
    if differing_layers:
        summary = f"{len(differing_layers)} of {len(rows)} layers differ: {', '.join(differing_layers)}"
    else:
        summary = f"no layer differs, {len(rows)} layers compared"
    with open(arguments.output, "w") as table:
        table.write(f"GDS XOR of top cell {arguments.top}, written by scripts/gds_xor.py\n\n")
        table.write(f"Base: {os.path.abspath(arguments.base)}\n")
        table.write(f"ECO:  {os.path.abspath(arguments.eco)}\n\n")
        for paragraph in note:
            table.write(textwrap.fill(paragraph, 100) + "\n")
        table.write("\n")
        table.write(f"{'layer':>8}  {'name':<22} {'base shapes':>12} {'ECO shapes':>12} {'XOR um2':>14}  verdict\n")
        for key, name, base_count, eco_count, area, verdict in rows:
            table.write(f"{key[0]:>4}/{key[1]:<3}  {name:<22} {base_count:>12} {eco_count:>12} {area:>14.4f}  {verdict}\n")
        table.write(f"\nSummary: {summary}\n")
        table.write(f"Run time: {elapsed:.0f} s\n")
    say(f"table written to {arguments.output} in {elapsed:.0f} s")
    say(f"summary: {summary}")
    return 1 if differing_layers else 0


if __name__ == "__main__":
    sys.exit(main())
