#!/usr/bin/env python3
"""Layer by layer XOR of two GDS files of the same top cell.

Prints one line per GDS layer with the area and polygon count of the XOR,
and the layer's name in the kit's layer properties where it has one.
"""
import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """Names from a KLayout layer properties file: "19 / 0 M1 drawing" from 19/0."""
    names = {}
    if not path:
        return names
    text = open(path).read()
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@", text):
        words = name.split()
        names[(int(layer), int(datatype))] = " ".join(words[3:]) if len(words) > 3 else name
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="ubr")
    parser.add_argument("--layer-names", help="the kit's KLayout layer properties, for names")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layer_names)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"no top cell {args.top} in {path}")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("the two files have different database units")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    differing = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.cell(args.top).begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        area = xor.area() * layouts[0].dbu ** 2
        count = xor.count()
        name = names.get((layer, datatype), "-").replace(" ", "_")
        state = "differs" if count else "equal"
        if count:
            differing += 1
        print(f"MASK {layer}/{datatype} {name} {state} xor_area_um2 {area:.4f} xor_polygons {count}")
    print(f"MASK {differing} of {len(keys)} layers differ")


if __name__ == "__main__":
    main()
