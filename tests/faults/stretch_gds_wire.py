#!/usr/bin/env python3
# ============================================================================
# stretch_gds_wire.py
# Planted change: one top-level wire lengthened in a GDS copy
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--layer", default="30/0", help="layer/datatype, default Metal3.drawing")
    parser.add_argument("--net", help="net of the wire; default the first path on the layer")
    parser.add_argument("--extend", type=float, default=0.48, help="added length at the path's end, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    number, datatype = (int(part) for part in args.layer.split("/"))
    layer = layout.find_layer(number, datatype)
    if layer is None:
        sys.exit(f"stretch_gds_wire: no layer {args.layer} in {args.gds}")

    wire = None
    for shape in top.shapes(layer).each():
        if shape.is_path() and (args.net is None or shape.property(1) == args.net):
            wire = shape
            break
    if wire is None:
        sys.exit(f"stretch_gds_wire: no wire on {args.layer} in the top cell of {args.gds}")

    # Lengthen along the last segment, so the wire stays on its track
    path = wire.path
    points = list(path.each_point())
    last, before = points[-1], points[-2]
    step = round(args.extend / layout.dbu)
    direction = db.Vector((last.x > before.x) - (last.x < before.x), (last.y > before.y) - (last.y < before.y))
    points[-1] = last + direction * step
    wire.path = db.Path(points, path.width, path.bgn_ext, path.end_ext, path.round)

    layout.write(args.out)
    print(f"stretch_gds_wire: net {wire.property(1)} on {args.layer} from {path} to {wire.path}, wrote {args.out}")


if __name__ == "__main__":
    main()
