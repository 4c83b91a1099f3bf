#!/usr/bin/env python3
# ----------------------------------------------------------------------
# topmetal2.py
# TopMetal2 use and TM2.bR spacing in a GDS
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

TECH_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")
    return ok


# ======================================================================
# Kit layers and rule values
# ======================================================================

def kit_layers():
    """Layer and datatype of every purpose of the named layers, from the layer properties."""
    layers = {}
    tree = ElementTree.parse(os.path.join(TECH_DIR, "sg13g2.lyp"))
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if "." in name and "/" in source:
            base, purpose = name.split(".", 1)
            layer, datatype = source.split("@")[0].split("/")
            layers.setdefault(base, {})[purpose] = (int(layer), int(datatype))
    return layers


def kit_rules():
    with open(os.path.join(TECH_DIR, "drc", "rule_decks", "sg13g2_tech_default.json")) as source:
        rules = json.load(source)["drc_rules"]
    return rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="clogher_odm")
    parser.add_argument("--markers", help="write TM2.bR markers to this GDS")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        verdict("tm2_gds", False, f"no GDS at {args.gds}")
        return 1
    layers = kit_layers()
    if "TopMetal2" not in layers or "drawing" not in layers["TopMetal2"] or "IND" not in layers:
        verdict("tm2_layers", False, f"TopMetal2 or IND not found in {TECH_DIR}/sg13g2.lyp")
        return 1
    space_um, width_um, run_um = kit_rules()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        verdict("tm2_gds", False, f"no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return kdb.Region()
        return kdb.Region(top.begin_shapes_rec(index))

    # Every purpose of TopMetal2 and TopVia2 counts as drawn
    drawn = {}
    for base in ("TopMetal2", "TopVia2"):
        for purpose, (layer, datatype) in sorted(layers.get(base, {}).items()):
            count = region(layer, datatype).count()
            if count:
                drawn[f"{base}.{purpose} {layer}/{datatype}"] = count
    tm2_layer = "%d/%d" % layers["TopMetal2"]["drawing"]
    ok_drawn = verdict("tm2_drawn", not drawn, "shapes on TopMetal2 and TopVia2: "
                       + (", ".join(f"{name} {count}" for name, count in drawn.items()) if drawn else f"none ({tm2_layer} and every other purpose)"))

    # TM2.bR as the kit deck measures it. Lines wider than the rule width
    # are found by shrinking and growing by half of it, and the space to
    # every other TopMetal2 edge is checked where the two run side by
    # side for more than the rule length.
    metal = region(*layers["TopMetal2"]["drawing"])
    metal.merge()
    inductor = region(*layers["IND"]["drawing"])
    half = int(round(width_um / 2 / dbu))
    wide = (metal - inductor).sized(-half).sized(half)
    markers = metal.separation_check(wide, int(round(space_um / dbu)), False, kdb.Metrics.Euclidian,
                                     None, int(round((run_um + 0.001) / dbu)), None)
    ok_space = verdict("tm2_br", markers.count() == 0,
                       f"TM2.bR ({space_um} um between TopMetal2 lines when one is wider than {width_um} um "
                       f"over a parallel run above {run_um} um): {markers.count()} violations on "
                       f"{metal.count()} TopMetal2 polygons with {wide.count()} wide parts")
    for pair in list(markers.each())[:10]:
        first = pair.first
        print(f"  violation at ({first.p1.x * dbu:.3f}, {first.p1.y * dbu:.3f}) to "
              f"({first.p2.x * dbu:.3f}, {first.p2.y * dbu:.3f}) um, space {pair.distance() * dbu:.3f} um")

    if args.markers:
        output = kdb.Layout()
        output.dbu = dbu
        cell = output.create_cell(args.top + "_tm2br")
        cell.shapes(output.layer(1, 0)).insert(markers.polygons())
        output.write(args.markers)

    return 0 if ok_drawn and ok_space else 1


if __name__ == "__main__":
    sys.exit(main())
