#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Picture of the cells that an ECO added, or of named cells
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--base", help="DEF of the start layout")
parser.add_argument("--match", help="pattern of the cell names to mark, in place of a start layout")
parser.add_argument("--def", dest="changed", required=True, help="DEF of the ECO layout")
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
parser.add_argument("--out", required=True)
args = parser.parse_args()
if (args.base is None) == (args.match is None):
    parser.error("give either --base or --match")


# ----------------------------------------------------------------------------
# Cell sizes and placements
# ----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section, re.M):
        cells[name] = (master, float(x) / units, float(y) / units, orient)
    return die, cells


sizes = read_sizes(args.lef)
die, changed = read_def(args.changed)
if args.base:
    _, base = read_def(args.base)
    added = {name: cell for name, cell in changed.items()
             if name not in base and not cell[0].startswith("sg13g2_fill")}
else:
    added = {name: cell for name, cell in changed.items() if re.match(args.match, name)}
if not added:
    parser.exit(1, "eco_picture: no cell to mark\n")

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# Macros grey, start cells faint, added cells in red, added flops in yellow
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "cell", "added", "flop"])}


def box(x, y, width, height):
    return db.DBox(x, y, x + width, y + height)


top.shapes(layers["die"]).insert(db.DBox(*die))
for name, (master, x, y, orient) in changed.items():
    width, height = sizes.get(master, (0.48, 3.78))
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    if master.startswith("RM_"):
        kind = "macro"
    elif name in added:
        kind = "flop" if master.startswith("sg13g2_sdf") else "added"
        # Small cells are drawn larger, so that they show at the die's scale
        x, y, width, height = x - 4, y - 4, width + 8, height + 8
    elif master.startswith("sg13g2_fill"):
        continue
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box(x, y, width, height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
styles = {"die": ("#000000", 0), "macro": ("#a0a0a0", 0), "cell": ("#d8d8e8", 0),
          "added": ("#e00000", 0), "flop": ("#f0b000", 0)}
for kind, (color, _) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(kind)}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 2400, int(2400 * (die[3] - die[1]) / (die[2] - die[0])) + 40)
print(f"eco_picture: {len(added)} added cells of {len(changed)} drawn into {args.out}")
