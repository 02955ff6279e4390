#!/usr/bin/env python3
# GDS copy with one added shape

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS and add one box to its top cell where the layer is empty")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 10/0")
    parser.add_argument("--size", type=float, default=1.0, help="edge of the box in um")
    parser.add_argument("--top", default="wainscot_trs")
    arguments = parser.parse_args()
    number, datatype = (int(part) for part in arguments.layer.split("/"))

    # Read the source
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"add_shape: FAIL: no cell {arguments.top} in {arguments.source}")
    index = layout.layer(number, datatype)

    # Find an empty spot, spiralling out from the middle of the die
    edge = int(round(arguments.size / layout.dbu))
    die = top.bbox()
    step = 10 * edge
    spot = None
    for ring in range(0, max(die.width(), die.height()) // step):
        for dx in range(-ring, ring + 1):
            for dy in (-ring, ring) if abs(dx) != ring else range(-ring, ring + 1):
                x = die.center().x + dx * step
                y = die.center().y + dy * step
                box = db.Box(x, y, x + edge, y + edge)
                if die.contains(box.p1) and die.contains(box.p2) and top.begin_shapes_rec_touching(index, box).at_end():
                    spot = box
                    break
            if spot:
                break
        if spot:
            break
    if spot is None:
        sys.exit(f"add_shape: FAIL: no empty spot on {arguments.layer}")

    # Add the box and write the copy
    top.shapes(index).insert(spot)
    layout.write(arguments.copy)
    area = spot.area() * layout.dbu * layout.dbu
    print(f"add_shape: {arguments.copy}: box {spot.to_dtype(layout.dbu)} on {arguments.layer}, {area:.4f} um2")


if __name__ == "__main__":
    main()
