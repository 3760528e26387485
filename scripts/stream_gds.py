#!/usr/bin/env python3

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layers(technology):
    """The LEF/DEF layer map of a KLayout technology file, one 'NAME : LAYER/DATATYPE' a line."""
    text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map")
    if not text:
        sys.exit(f"stream_gds: {technology} has no LEF/DEF layer map")
    return "\n".join(re.findall(r"'([^']+)'", text))


def reader_options(technology, lefs):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.layer_map = db.LayerMap.from_string(lefdef_layers(technology))
    config.read_all_layers = True
    config.dbu = 0.00025
    config.produce_net_names = True
    config.net_property_name = 1
    config.produce_inst_names = True
    config.inst_property_name = 1
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.via_geometry_suffix = ""
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.routing_suffix = ""
    config.routing_datatype = 0
    # cells are taken from the kit's layouts, never drawn from their abstracts
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' layouts into one GDS.")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.design, reader_options(arguments.tech, arguments.lef))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: {arguments.design} has no cell {arguments.top}")
    used = {layout.cell(index).name for index in top.each_child_cell()}

    # cells of the same name take the library's shapes
    for path in arguments.gds:
        layout.read(path)

    empty = re.compile(arguments.empty) if arguments.empty else None
    missing = sorted(name for name in used
                     if layout.cell(name).bbox().empty() and not (empty and empty.fullmatch(name)))
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.name != arguments.top:
            cell.prune_cell()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.out, options)
    print(f"stream_gds: {arguments.out}, {len(used)} cells placed in {arguments.top}")


if __name__ == "__main__":
    main()
