#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_base_layers.py  A0 and B0 layouts compared below Metal1
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_UM = 250.0
THREADS = 4


class LayoutError(Exception):
    pass


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# ============================================================================
# Kit layers
# ============================================================================

# The kit's layer properties list the process stack from the substrate up,
# so every entry ahead of the first Metal1 entry is a base layer. The stack
# from Metal1 to TopMetal2 is the interconnect, which B0 may change. Any
# other layer found in a layout (markers, boundaries, text) is compared too.
def kit_layers(path):
    if not os.path.isfile(path):
        raise LayoutError(f"kit layer properties {path} not found")
    entries = []
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        entries.append((name, (int(layer), int(datatype))))
    stack = [name.split(".")[0] for name, _ in entries]
    if "Metal1" not in stack or "TopMetal2" not in stack:
        raise LayoutError(f"{path} has no Metal1 or TopMetal2 entry")
    first_metal = stack.index("Metal1")
    last_metal = len(stack) - 1 - stack[::-1].index("TopMetal2")
    interconnect = set(stack[first_metal:last_metal + 1])
    names = {}
    for name, key in entries:
        names.setdefault(key, name)
    base = [key for _, key in entries[:first_metal]]
    others = {key for name, key in entries if name.split(".")[0] not in interconnect} - set(base)
    return names, base, others


# ============================================================================
# Layouts
# ============================================================================

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise LayoutError(f"{path} not found")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise LayoutError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise LayoutError(f"{path} has {len(tops)} top cells: {[cell.name for cell in tops]}")
        top = tops[0]
    if top.bbox().empty():
        raise LayoutError(f"top cell {top.name} of {path} is empty")
    return layout, top


# Flat shape count of each layer under the top cell, from the number of
# times each cell is placed
def shape_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = sum(layout.cell(index).shapes(layer_index).size() * count
                    for index, count in placements.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


# A layer missing from one layout is created there empty.
def layer_iterator(layout, top, key):
    return top.begin_shapes_rec(layout.layer(*key))


# XOR of the flattened layer, tile by tile. Area and pieces count inside
# each tile only, so a difference across a tile edge counts as two pieces.
def xor_layer(first, second, key):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = first[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.frame = first[1].dbbox() + second[1].dbbox()
    processor.input("a", layer_iterator(*first, key))
    processor.input("b", layer_iterator(*second, key))
    area = Sum()
    pieces = Sum()
    processor.output("area", area)
    processor.output("pieces", pieces)
    processor.queue("var x = (a ^ b) & _tile; _output(area, x.area); _output(pieces, x.count);")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return area.total * first[0].dbu ** 2, pieces.total


# ============================================================================
# Comparison
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="XOR of every layer below Metal1 of two layouts")
    parser.add_argument("a0", help="GDS of A0")
    parser.add_argument("b0", help="GDS of B0")
    parser.add_argument("--top", default="", help="top cell, by default the only one")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                        help="the kit's KLayout layer properties")
    options = parser.parse_args()

    names, base, others = kit_layers(options.layers)
    first = read_layout(options.a0, options.top)
    second = read_layout(options.b0, options.top)
    if first[0].dbu != second[0].dbu:
        raise LayoutError(f"database units differ: {first[0].dbu} and {second[0].dbu}")

    first_counts = shape_counts(*first)
    second_counts = shape_counts(*second)
    found = set(first_counts) | set(second_counts)
    unknown = sorted(found - set(names))
    if unknown:
        raise LayoutError("layers not in the kit's layer properties: "
                          + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    groups = [("base", base), ("other", sorted(found & others))]
    print(f"A0  {os.path.abspath(options.a0)}  top {first[1].name}")
    print(f"B0  {os.path.abspath(options.b0)}  top {second[1].name}")
    print(f"layers from {options.layers}")
    print()
    print(f"{'group':6} {'layer':7} {'name':22} {'A0 shapes':>12} {'B0 shapes':>12} {'XOR um2':>12} {'pieces':>8}")
    differing = []
    for group, keys in groups:
        for key in keys:
            area, pieces = xor_layer(first, second, key)
            a0_shapes = first_counts.get(key, 0)
            b0_shapes = second_counts.get(key, 0)
            label = f"{key[0]}/{key[1]}"
            print(f"{group:6} {label:7} {names[key]:22} {a0_shapes:12d} {b0_shapes:12d} {area:12.4f} {pieces:8d}",
                  flush=True)
            if area or pieces or a0_shapes != b0_shapes:
                differing.append(f"{label} {names[key]}")

    print()
    compared = sum(len(keys) for _, keys in groups)
    if differing:
        print(f"DIFFERENT: {len(differing)} of {compared} layers: {', '.join(differing)}")
        return 1
    print(f"IDENTICAL: {compared} layers ({len(base)} base, {compared - len(base)} other)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
