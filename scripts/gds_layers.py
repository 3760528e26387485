#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(path):
    """Layer/datatype pairs of the kit's layer properties, named as the kit names them (M3 drawing)."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        names[(int(match.group(1)), int(match.group(2)))] = name or f"{match.group(1)}/{match.group(2)}"
    if not names:
        raise ValueError(f"{path} names no layers")
    return names


def read(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, not one")
    return layout, tops[0]


class Hierarchy:
    """Cells under the top cell, how often each is placed in the flattened layout, and its flattened shape
    count on each layer."""

    def __init__(self, layout, top):
        self.layout = layout
        self.cells = [layout.cell(index) for index in top.called_cells()] + [top]
        self.layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                       for index in layout.layer_indexes()}
        self.children = {}
        for cell in self.cells:
            children = self.children[cell.cell_index()] = collections.Counter()
            for instance in cell.each_inst():
                children[instance.cell_index] += instance.size()
        self.placed = collections.Counter({top.cell_index(): 1})
        for index in layout.each_cell_top_down():
            for child, count in self.children.get(index, {}).items():
                self.placed[child] += self.placed[index] * count
        self.counts = {}

    def flat(self, cell_index, key):
        if key not in self.layers:
            return 0
        if (cell_index, key) not in self.counts:
            cell = self.layout.cell(cell_index)
            total = cell.shapes(self.layers[key]).size()
            for child, count in self.children[cell_index].items():
                total += count * self.flat(child, key)
            self.counts[(cell_index, key)] = total
        return self.counts[(cell_index, key)]

    def shapes(self, key):
        """Shapes drawn on a layer in each cell, as a multiset of cell and shape."""
        found = collections.Counter()
        if key in self.layers:
            for cell in self.cells:
                for shape in cell.shapes(self.layers[key]).each():
                    found[(cell.name, shape.to_s())] += 1
        return found

    def placements(self):
        found = collections.Counter()
        for cell in self.cells:
            for instance in cell.each_inst():
                # arrays are taken apart, so a placement compares the same however it was written
                for transformation in instance.cell_inst.each_cplx_trans():
                    found[(cell.name, instance.cell.name, str(transformation))] += 1
        return found

    def index(self, name):
        return self.layout.cell(name).cell_index()


def only_in(one, key, drawn, placed):
    """Flattened shapes on a layer that one layout holds and the other lacks: shapes drawn in a cell, times
    the cell's placements, and the shapes that placements of another cell add."""
    total = 0
    for (cell, _shape), count in (drawn[0] - drawn[1]).items():
        total += count * one.placed[one.index(cell)]
    for (parent, child, _placement), count in placed.items():
        total += count * one.placed[one.index(parent)] * one.flat(one.index(child), key)
    return total


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files layer by layer")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/KLayout/asap7.lyp"),
                        help="layer properties of the kit, for the layer names")
    parser.add_argument("--frozen", nargs="*", default=[],
                        help="drawing layers (by name, such as M1) whose mask must not change: each one's merged "
                             "geometry is compared, and any difference fails (exit 1)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        names = layer_names(args.layers)
        first, first_top = read(args.first)
        second, second_top = read(args.second)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"gds layers: cannot read input: {error}")
        sys.exit(2)

    for label, path, layout, top in (("first", args.first, first, first_top), ("second", args.second, second, second_top)):
        print(f"{label:<6} {path}: top cell {top.name}, {len(top.called_cells())} cells below it, {layout.dbu} um database unit")
    if first_top.name != second_top.name or abs(first.dbu - second.dbu) > 1e-12:
        print("gds layers: the top cells or database units differ, so shapes cannot be compared")
        sys.exit(2)

    # each cell is compared with the cell of its name and the counts are those of the flattened layout,
    # since routed vias are placed as cells of their own and a change inside a library cell shows on
    # each of its placements
    one = Hierarchy(first, first_top)
    two = Hierarchy(second, second_top)
    placements = (one.placements(), two.placements())
    placed = (placements[0] - placements[1], placements[1] - placements[0])
    changed = []
    changed_keys = set()
    print(f"{'layer':<20} {'gds':>7} {'first':>10} {'second':>10} {'only first':>11} {'only second':>11}  result")
    for key in sorted(set(one.layers) | set(two.layers)):
        drawn = (one.shapes(key), two.shapes(key))
        only_first = only_in(one, key, drawn, placed[0])
        only_second = only_in(two, key, drawn[::-1], placed[1])
        first_total = one.flat(first_top.cell_index(), key)
        second_total = two.flat(second_top.cell_index(), key)
        if not first_total and not second_total:
            continue
        name = names.get(key, "not in the layer map")
        result = "identical" if not only_first and not only_second else "changed"
        if result == "changed":
            changed.append(name if key in names else f"{key[0]}/{key[1]}")
            changed_keys.add(key)
        print(f"{name:<20} {key[0]:>3}/{key[1]:<3} {first_total:>10} {second_total:>10} "
              f"{only_first:>11} {only_second:>11}  {result}")

    print(f"changed layers: {', '.join(changed) if changed else 'none'}")

    # a frozen layer's mask is its merged geometry: a via enclosure drawn inside a cell's pin adds a shape
    # to the layer but leaves the mask as it was
    by_name = {name: key for key, name in names.items()}
    failed = []
    for layer in args.frozen:
        key = by_name.get(f"{layer} drawing")
        if key is None:
            print(f"gds layers: no drawing layer {layer} in {args.layers}")
            sys.exit(2)
        if key not in changed_keys:
            print(f"PASS  mask {layer}: every shape as it was")
            continue
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            region = db.Region(top.begin_shapes_rec(layout.layer(*key)))
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * first.dbu * first.dbu
        good = difference.is_empty()
        if not good:
            failed.append(layer)
        print(f"{'PASS' if good else 'FAIL'}  mask {layer}: {difference.count()} polygons and {area:.6f} um2 differ")
    print(f"compared in {time.monotonic() - start:.1f} s")
    if args.frozen:
        print(f"frozen masks: {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}, {len(args.frozen)} layers")
        if failed:
            sys.exit(1)


if __name__ == "__main__":
    main()
