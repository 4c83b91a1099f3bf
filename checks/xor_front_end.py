#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xor_front_end.py
# Layers below Metal1 unchanged between two GDS files
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

TECH_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
ROUTING_NAME = re.compile(r"^(Metal[0-9]+|Via[0-9]+|TopMetal[0-9]+|TopVia[0-9]+)$")


def fail(message):
    print(f"FAIL  xor_front_end  {message}")
    sys.exit(1)


# ======================================================================
# Kit layers
# ======================================================================

def routing_layers():
    """GDS layer numbers of the metals and vias in the kit's stream map."""
    path = os.path.join(TECH_DIR, "sg13g2.map")
    if not os.path.isfile(path):
        fail(f"no layer map {path}")
    numbers = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and ROUTING_NAME.match(fields[0]):
                numbers.add(int(fields[2]))
    if not numbers:
        fail(f"no metal or via layer in {path}")
    return numbers


def layer_names():
    """Name.purpose of every layer and datatype in the kit's layer properties."""
    path = os.path.join(TECH_DIR, "sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"no layer properties {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source and re.match(r"^\d+/\d+$", source):
            layer, datatype = (int(value) for value in source.split("/"))
            names[(layer, datatype)] = name
    return names


# ======================================================================
# Layouts
# ======================================================================

def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout, layer, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and info.datatype == datatype:
            return index
    return None


def flat_region(layout, top, layer, datatype):
    index = layer_index(layout, layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


def top_shapes(layout, top, layer, datatype):
    """Shapes drawn in the top cell itself, as comparable records."""
    index = layer_index(layout, layer, datatype)
    records = {}
    if index is None:
        return records
    for shape in top.shapes(index).each():
        if shape.is_text():
            record = ("text", str(shape.text))
        elif shape.is_path():
            record = ("path", str(shape.path))
        else:
            record = ("polygon", str(shape.polygon))
        records[record] = records.get(record, 0) + 1
    return records


def changed(before, after):
    count = 0
    for record in set(before) | set(after):
        count += abs(before.get(record, 0) - after.get(record, 0))
    return count


# ======================================================================
# Comparison
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS before the metal-only change")
    parser.add_argument("final", help="GDS after it")
    parser.add_argument("--markers", help="GDS of the differences, by layer")
    arguments = parser.parse_args()

    routing = routing_layers()
    names = layer_names()
    start_layout, start_top = read_layout(arguments.start)
    final_layout, final_top = read_layout(arguments.final)
    if start_top.name != final_top.name:
        fail(f"top cells differ: {start_top.name} and {final_top.name}")

    present = set()
    for layout in (start_layout, final_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    front_end = sorted(pair for pair in present if pair[0] not in routing)
    back_end = sorted(pair for pair in present if pair[0] in routing)
    if not front_end:
        fail("no layer below Metal1 in either GDS")

    markers = kdb.Layout() if arguments.markers else None
    marker_top = markers.create_cell(final_top.name) if markers else None

    # Front end: flat XOR of every layer up to Contact
    print(f"Front-end layers compared by XOR: {len(front_end)}")
    differing = []
    for layer, datatype in front_end:
        began = time.time()
        before = flat_region(start_layout, start_top, layer, datatype)
        after = flat_region(final_layout, final_top, layer, datatype)
        difference = before ^ after
        name = names.get((layer, datatype), "not in the kit's layer properties")
        print(f"  {layer:3d}/{datatype:<3d} {name:24s} {before.count():9d} {after.count():9d} shapes  "
              f"{difference.count():6d} differ  {time.time() - began:5.1f} s")
        if not difference.is_empty():
            differing.append(f"{layer}/{datatype}")
            if markers:
                marker_top.shapes(markers.layer(layer, datatype)).insert(difference)

    # Metal and via layers: shapes of the top cell, which holds the routing
    print("Metal and via layers, shapes of the top cell changed:")
    for layer, datatype in back_end:
        count = changed(top_shapes(start_layout, start_top, layer, datatype),
                        top_shapes(final_layout, final_top, layer, datatype))
        name = names.get((layer, datatype), "not in the kit's layer properties")
        print(f"  {layer:3d}/{datatype:<3d} {name:24s} {count:6d}")

    if markers:
        markers.write(arguments.markers)
    if differing:
        fail(f"{len(differing)} of {len(front_end)} front-end layers differ: {', '.join(differing)}")
    print(f"PASS  xor_front_end  {len(front_end)} front-end layers equal")


if __name__ == "__main__":
    main()
