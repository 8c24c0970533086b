#!/usr/bin/env python3
# ============================================================================
# move_gds_cell.py
# Planted fault: one standard cell moved in a GDS copy
# ============================================================================

import argparse
import sys

import klayout.db as db

# Cells without logic, skipped unless named
SKIPPED = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--instance", help="instance name to move; default the first logic cell by name")
    parser.add_argument("--dx", type=float, default=0.48, help="move in x, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    candidates = {}
    for instance in top.each_inst():
        name = instance.property(1)
        cell_name = layout.cell(instance.cell_index).name
        if not name or not cell_name.startswith("sg13g2_"):
            continue
        if args.instance is None and cell_name.startswith(SKIPPED):
            continue
        candidates[name] = instance
    if args.instance is not None and args.instance not in candidates:
        sys.exit(f"move_gds_cell: no standard cell instance {args.instance} in {args.gds}")
    if not candidates:
        sys.exit(f"move_gds_cell: no standard cell instance in {args.gds}")

    name = args.instance or min(candidates)
    instance = candidates[name]
    before = instance.trans.disp
    instance.transform(db.Trans(db.Vector(round(args.dx / layout.dbu), 0)))
    after = instance.trans.disp

    layout.write(args.out)
    print(f"move_gds_cell: {name} ({layout.cell(instance.cell_index).name}) moved from "
          f"{before.x * layout.dbu:.3f},{before.y * layout.dbu:.3f} to "
          f"{after.x * layout.dbu:.3f},{after.y * layout.dbu:.3f} um, wrote {args.out}")


if __name__ == "__main__":
    main()
