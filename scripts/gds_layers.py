#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer, cell by cell, without flattening.

A shape that only one file holds counts on its own layer. An instance that only one file holds counts on every
layer that the instantiated cell draws, at any depth, so a changed via or cell shows on its cut and metal layers.
The names of the layers come from the kit's layer property file.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if path and os.path.exists(path):
        text = open(path).read()
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            source = re.search(r"<source>(\d+)/(\d+)", block)
            name = re.search(r"<name>([^<]+)</name>", block)
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", help="the kit's layer property file (.lyp)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    a = db.Layout()
    a.read(args.before)
    b = db.Layout()
    b.read(args.after)
    names = layer_names(args.layers)

    # layers that each cell draws, below it included
    def drawn(layout):
        result = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            layers = set()
            for layer in layout.layer_indexes():
                if not cell.shapes(layer).is_empty():
                    info = layout.get_info(layer)
                    layers.add((info.layer, info.datatype))
            for child in cell.each_child_cell():
                layers |= result[child]
            result[index] = layers
        return result
    drawn_a = drawn(a)
    drawn_b = drawn(b)

    # Every cell but the top must be the same in both files: library cells, memories and vias.
    counts = {}
    cells = {}
    missing = []
    for cell in a.each_cell():
        if cell.name == args.top:
            continue
        other = b.cell(cell.name)
        if other is None:
            missing.append(f"cell {cell.name} only in {args.before}")
            continue
        for layer in a.layer_indexes():
            info = a.get_info(layer)
            there = b.find_layer(info)
            mine = db.Region(cell.shapes(layer))
            theirs = db.Region(other.shapes(there)) if there is not None else db.Region()
            if not (mine ^ theirs).is_empty():
                key = (info.layer, info.datatype)
                counts.setdefault(key, [0, 0])
                cells.setdefault(key, set()).add(cell.name)
    for cell in b.each_cell():
        if a.cell(cell.name) is None:
            missing.append(f"cell {cell.name} only in {args.after}")

    # the top cell's own shapes, layer by layer
    top_a = a.cell(args.top)
    top_b = b.cell(args.top)
    for layer in a.layer_indexes():
        info = a.get_info(layer)
        there = b.find_layer(info)
        before = db.Region(top_a.shapes(layer))
        after = db.Region(top_b.shapes(there)) if there is not None else db.Region()
        removed = (before - after).count()
        added = (after - before).count()
        if removed or added:
            key = (info.layer, info.datatype)
            entry = counts.setdefault(key, [0, 0])
            entry[0] += removed
            entry[1] += added
            cells.setdefault(key, set()).add(args.top)

    # the top cell's instances, counted on every layer that their cell draws
    def placed(layout, top):
        found = {}
        for inst in top.each_inst():
            key = (layout.cell(inst.cell_index).name, str(inst.dcplx_trans), inst.size())
            found[key] = found.get(key, 0) + 1
        return found
    inst_a = placed(a, top_a)
    inst_b = placed(b, top_b)
    drawn_by_name_a = {a.cell(i).name: layers for i, layers in drawn_a.items()}
    drawn_by_name_b = {b.cell(i).name: layers for i, layers in drawn_b.items()}
    for key in set(inst_a) | set(inst_b):
        removed = max(inst_a.get(key, 0) - inst_b.get(key, 0), 0)
        added = max(inst_b.get(key, 0) - inst_a.get(key, 0), 0)
        if not removed and not added:
            continue
        for layer in drawn_by_name_a.get(key[0], set()) | drawn_by_name_b.get(key[0], set()):
            entry = counts.setdefault(layer, [0, 0])
            entry[0] += removed
            entry[1] += added
            cells.setdefault(layer, set()).add(f"{args.top} (instances of {key[0].split('_')[0]}*)")
    same = not counts and not missing

    every = sorted(set(k for layers in drawn_a.values() for k in layers) | set(counts))
    lines = [f"{args.before} against {args.after}, top cell {args.top}", ""]
    lines.append(f"{'layer':<22} {'GDS':>7} {'only before':>12} {'only after':>11}  cells")
    for layer in every:
        removed, added = counts.get(layer, [0, 0])
        where = ", ".join(sorted(cells.get(layer, [])))[:60]
        lines.append(f"{names.get(layer, '?'):<22} {layer[0]:>4}/{layer[1]:<2} {removed:>12} {added:>11}  {where}")
    changed = [names.get(layer, f"{layer[0]}/{layer[1]}") for layer in every if layer in counts]
    lines += ["", f"layers that differ: {', '.join(changed) if changed else 'none'}"]
    lines += missing
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"gds_layers: {'identical' if same else str(len(changed)) + ' layers differ'}: {', '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
