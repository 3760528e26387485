#!/usr/bin/env python3

import argparse
import json
import sys
from collections import Counter

from eco_splice import EDITABLE_LAYERS, Design, Geometry, SpliceError, parse_net, path_elements, read_lefs


# wires and patches count on their layer, vias on their cut layer
def net_shapes(geometry, design, key):
    net = parse_net(design.net_text(key))
    shapes = Counter()
    for path in net["paths"]:
        for element in path_elements(path, net["name"]):
            if element["kind"] == "via":
                shapes[(geometry.cut_layer(element), element["via"], element["at"][0], element["at"][1])] += 1
            else:
                for layer, box in geometry.element_shapes(element, net["rule"]):
                    shapes[(layer, "", *box)] += 1
    return shapes, net


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of a metal-only ECO's DEF with its start.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", required=True, help="the splice's JSON list of the nets it changed")
    parser.add_argument("--layers", default=",".join(sorted(EDITABLE_LAYERS)), help="layers that may change")
    args = parser.parse_args()
    allowed = set(args.layers.split(","))

    try:
        lef = read_lefs(args.lef)
        base = Design(args.base)
        patched = Design(args.patched)
        with open(args.changed) as handle:
            listed = {item["net"] for item in json.load(handle)}
    except (SpliceError, OSError, ValueError, KeyError) as error:
        sys.exit(f"eco_compare: error: {error}")
    faults = []

    # everything outside the nets
    base_before = base.lines[:base.section["NETS"]]
    patched_before = patched.lines[:patched.section["NETS"]]
    base_after = base.lines[base.section["END NETS"]:]
    patched_after = patched.lines[patched.section["END NETS"]:]
    if base_before != patched_before or base_after != patched_after:
        faults.append("lines outside the NETS section differ")
    print(f"eco_compare: {len(base_before) + len(base_after)} lines outside NETS "
          f"{'identical' if not faults else 'differ'}")

    # unchanged nets byte for byte
    changed = []
    for key in base.net_order:
        if key not in patched.nets:
            faults.append(f"net {key} is missing")
        elif base.net_text(key) != patched.net_text(key):
            changed.append(key)
    created = [key for key in patched.net_order if key not in base.nets]
    for key in sorted(set(changed + created) - listed):
        faults.append(f"net {key} differs but is not in the change")
    for key in sorted(listed - set(changed + created)):
        faults.append(f"net {key} is in the change but does not differ")
    identical = len(base.net_order) - len(changed)
    print(f"eco_compare: {identical} of {len(base.net_order)} nets identical byte for byte, "
          f"{len(changed)} changed, {len(created)} created")

    # changed and created nets, layer by layer
    base_geometry = Geometry(lef, base)
    patched_geometry = Geometry(lef, patched)
    added = Counter()
    removed = Counter()
    for key in changed + created:
        before, net_before = net_shapes(base_geometry, base, key) if key in base.nets else (Counter(), None)
        after, net_after = net_shapes(patched_geometry, patched, key)
        for shape, count in (after - before).items():
            added[shape[0]] += count
        for shape, count in (before - after).items():
            removed[shape[0]] += count
        frozen = {shape[0] for shape in (after - before) + (before - after)} - allowed
        if frozen:
            faults.append(f"net {key} changes on {', '.join(sorted(frozen))}")
        if net_before is not None:
            gone = [c for c in net_before["connections"] if c not in net_after["connections"]]
            new = [c for c in net_after["connections"] if c not in net_before["connections"]]
        else:
            gone, new = [], net_after["connections"]
        print(f"eco_compare: net {key}: pins {'+' + str(len(new))} {'-' + str(len(gone))}, shapes "
              f"+{sum((after - before).values())} -{sum((before - after).values())}")

    # a via whose metal reaches a frozen layer (VIA12 on M1) is counted apart, wherever its net, since
    # the sign-off's frozen check counts its metal on that layer
    def frozen_vias(geometry, design, keys):
        placed = Counter()
        for key in keys:
            for (layer, via, *place), count in net_shapes(geometry, design, key)[0].items():
                if via and not geometry.element_layers({"kind": "via", "via": via}) <= allowed:
                    placed[(via, *place)] += count
        return placed

    before = frozen_vias(base_geometry, base, [key for key in changed])
    after = frozen_vias(patched_geometry, patched, changed + created)
    print(f"eco_compare: note: vias with metal on a frozen layer, {sum((after - before).values())} placed and "
          f"{sum((before - after).values())} taken away, wherever their net")

    print("eco_compare: layer   added  removed")
    for layer in sorted(set(added) | set(removed) | allowed, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
        mark = "" if layer in allowed else "  (frozen)"
        print(f"eco_compare: {layer:6s} {added[layer]:6d} {removed[layer]:8d}{mark}")

    for fault in faults:
        print(f"eco_compare: {fault}")
    print(f"eco_compare: {'FAIL' if faults else 'PASS'}, only {', '.join(sorted(allowed))} may change")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
