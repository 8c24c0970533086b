#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Layers that differ between two GDS streams
# ============================================================================

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer names of the metal stack; every other layer counts as a base layer
METAL_STACK = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
}

EXAMPLES = 10


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer table
# ----------------------------------------------------------------------------

def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"can't read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.strip().isdigit() and datatype.strip().isdigit():
            names[(int(layer), int(datatype))] = name.strip()
    if not names:
        raise CheckError(f"no layers in the layer table {path}")
    return names


# ----------------------------------------------------------------------------
# Layout signatures
# ----------------------------------------------------------------------------
# Geometry alone is compared. Cell names and the properties that carry net
# and instance names are left out, so a renamed via cell is no difference.

def shape_key(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_text():
        text = shape.text
        return f"text {text} {text.size} {text.halign} {text.valign}"
    return "other " + shape.to_s()


# Transformation and array, with the cell index and properties cut off
def placement_key(instance):
    text = instance.to_s()
    cut = text.find(" props=")
    return text[text.index(" ") + 1:cut if cut >= 0 else len(text)]


def read_layout(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_keys(layout):
    return {layer: (layout.get_info(layer).layer, layout.get_info(layer).datatype)
            for layer in layout.layer_indexes()}


# Digest of each cell below the top, on each layer that its tree holds
def cell_signatures(layout, top):
    keys = layer_keys(layout)
    signatures = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        entries = collections.defaultdict(list)
        for layer, key in keys.items():
            for shape in cell.shapes(layer).each():
                entries[key].append(shape_key(shape))
        for instance in cell.each_inst():
            placement = placement_key(instance)
            for key, digest in signatures[instance.cell_index].items():
                entries[key].append(f"{digest} {placement}")
        signatures[index] = {key: digest_of(lines) for key, lines in entries.items()}
    return signatures


def digest_of(lines):
    digest = hashlib.blake2b(digest_size=16)
    for line in sorted(lines):
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


class TopCell:
    def __init__(self, layout, top):
        self.top = top
        self.layers = {key: layer for layer, key in layer_keys(layout).items()}
        self.shapes = {}
        for key, layer in self.layers.items():
            self.shapes[key] = collections.Counter(shape_key(shape) for shape in top.shapes(layer).each())

        # A cell is known by the digests of its layers, never by its name
        signatures = cell_signatures(layout, top)
        self.by_content = {}
        content = {}
        for index, layers in signatures.items():
            content[index] = digest_of(f"{key} {digest}" for key, digest in layers.items())
            self.by_content[content[index]] = (layout.cell(index).name, layers)
        self.content = content
        self.instances = collections.Counter(
            (content[instance.cell_index], placement_key(instance)) for instance in top.each_inst())

    # Area of the given top shapes of one layer, in database units squared
    def area(self, key, texts):
        wanted = dict(texts)
        total = 0
        for shape in self.top.shapes(self.layers[key]).each():
            text = shape_key(shape)
            if wanted.get(text, 0) > 0:
                wanted[text] -= 1
                total += shape.area()
        return total

    def by_layer(self, entries):
        layers = collections.defaultdict(collections.Counter)
        for (content, placement), count in entries.items():
            for key, digest in self.by_content[content][1].items():
                layers[key][(digest, placement)] += count
        return layers

    def describe(self, entries):
        wanted = {entry for entry in entries if self.by_content[entry[0]][1]}
        lines = []
        for instance in self.top.each_inst():
            if not wanted:
                break
            entry = (self.content[instance.cell_index], placement_key(instance))
            if entry in wanted:
                wanted.discard(entry)
                name = instance.property(1)
                cell_name = self.by_content[entry[0]][0]
                lines.append(f"{cell_name} {name} {entry[1]}" if name else f"{cell_name} {entry[1]}")
        return lines


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(base_path, new_path, layer_names):
    base_layout, base_top = read_layout(base_path)
    new_layout, new_top = read_layout(new_path)
    if base_top.name != new_top.name:
        raise CheckError(f"top cells differ: {base_top.name} and {new_top.name}")
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base_layout.dbu} and {new_layout.dbu}")
    area_unit = base_layout.dbu ** 2
    base = TopCell(base_layout, base_top)
    new = TopCell(new_layout, new_top)

    # Instances that both files hold alike cancel on every layer, so only the
    # rest is spread over the layers of their cells
    removed = base.instances - new.instances
    added = new.instances - base.instances
    base_placed = base.by_layer(removed)
    new_placed = new.by_layer(added)

    rows = []
    empty = collections.Counter()
    for key in sorted(set(base.shapes) | set(new.shapes) | set(base_placed) | set(new_placed)):
        base_shapes = base.shapes.get(key, empty)
        new_shapes = new.shapes.get(key, empty)
        if base_shapes == new_shapes:
            shapes_added = shapes_removed = empty
        else:
            shapes_added = new_shapes - base_shapes
            shapes_removed = base_shapes - new_shapes
        placed_added = new_placed[key] - base_placed[key]
        placed_removed = base_placed[key] - new_placed[key]
        if not (shapes_added or shapes_removed or placed_added or placed_removed):
            continue
        name = layer_names.get(key, "(not in the kit table)")
        rows.append({
            "key": key,
            "name": name,
            "class": "metal" if name.split(".")[0] in METAL_STACK else "base",
            "shapes_added": sum(shapes_added.values()),
            "shapes_removed": sum(shapes_removed.values()),
            "area_added": new.area(key, shapes_added) * area_unit if shapes_added else 0.0,
            "area_removed": base.area(key, shapes_removed) * area_unit if shapes_removed else 0.0,
            "placed_added": sum(placed_added.values()),
            "placed_removed": sum(placed_removed.values()),
        })

    instances = [("removed", line) for line in base.describe(removed)]
    instances += [("added", line) for line in new.describe(added)]
    return base_top.name, rows, sorted(instances)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report_lines(base_path, new_path, top, rows, instances):
    lines = [f"gds_layers: {top}, {base_path} against {new_path}"]
    if rows:
        lines.append("")
        lines.append(f"{'layer':<22} {'gds':>7}  {'class':<5}  {'shapes':>15}  "
                     f"{'area um2 added/removed':>24}  {'instances':>13}")
        for row in rows:
            gds = f"{row['key'][0]}/{row['key'][1]}"
            shapes = f"+{row['shapes_added']}/-{row['shapes_removed']}"
            area = f"+{row['area_added']:.3f}/-{row['area_removed']:.3f}"
            placed = f"+{row['placed_added']}/-{row['placed_removed']}"
            lines.append(f"{row['name']:<22} {gds:>7}  {row['class']:<5}  {shapes:>15}  "
                         f"{area:>24}  {placed:>13}")
    if instances:
        lines.append("")
        lines.append(f"instances that differ: {len(instances)}")
        for change, text in instances[:EXAMPLES]:
            lines.append(f"  {change:<7} {text}")
        if len(instances) > EXAMPLES:
            lines.append(f"  and {len(instances) - EXAMPLES} more")

    groups = sorted({row["name"].split(".")[0] for row in rows})
    base = [f"{row['name']} {row['key'][0]}/{row['key'][1]}" for row in rows if row["class"] == "base"]
    lines.append("")
    lines.append(f"layers: {' '.join(groups) if groups else 'none'}")
    if base:
        count = "1 base layer differs" if len(base) == 1 else f"{len(base)} base layers differ"
        lines.append(f"gds_layers: FAIL, {count}: {', '.join(base)}")
    else:
        count = f"{len(rows)} layer differs" if len(rows) == 1 else f"{len(rows)} layers differ"
        lines.append(f"gds_layers: PASS, {count}, none of them a base layer")
    return lines, not base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--layers", help="the kit's .lyp layer table",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--out", help="file for the report, beside standard output")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        layer_names = read_layer_names(args.layers)
        top, rows, instances = compare(args.base, args.new, layer_names)
        lines, passed = report_lines(args.base, args.new, top, rows, instances)
    except (CheckError, RuntimeError, MemoryError) as error:
        lines, passed = [f"gds_layers: FAIL, {error}"], None
    lines.insert(-1, f"time: {time.monotonic() - started:.1f} s")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    # A check that could not run exits 2, a base layer that differs 1
    if passed is None:
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
