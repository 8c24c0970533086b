#!/usr/bin/env python3
# ============================================================================
# grid_current.py
# Supply grid current against the LEF current limits
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.limit = None
        self.widths = None
        self.limits = None
        self.min_width = None

    def limit_for(self, width):
        """Limit: mA per um of width on a routing layer, mA per um2 of cut area on a cut layer."""
        if self.limits is None:
            return self.limit
        chosen = self.limits[0]
        for step, value in zip(self.widths, self.limits):
            if width is not None and width >= step:
                chosen = value
        return chosen


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = Layer(name, kind.group(1))
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        layer.min_width = float(width.group(1)) if width else None
        single = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body)
        table = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+(?:WIDTH|CUTAREA)\s+([^;]*);"
                          r"\s*TABLEENTRIES\s+([^;]*);", body)
        if single:
            layer.limit = float(single.group(1))
        elif table:
            layer.widths = [float(value) for value in table.group(1).split()]
            layer.limits = [float(value) for value in table.group(2).split()]
            if len(layer.widths) != len(layer.limits) or not layer.widths:
                raise CheckError(f"{path}: uneven current table on {name}")
        elif "DCCURRENTDENSITY" in body:
            raise CheckError(f"{path}: cannot read the current limit of {name}")
        layers[name] = layer
    if not any(layer.limit is not None or layer.limits for layer in layers.values()):
        raise CheckError(f"{path}: no DCCURRENTDENSITY on any layer")
    return layers


# ----------------------------------------------------------------------------
# DEF supply wiring
# ----------------------------------------------------------------------------

class Rects:
    """Metal rectangles of one net and layer, bucketed for point look-ups."""

    BUCKET = 10.0

    def __init__(self):
        self.buckets = {}

    def add(self, rect, item=None):
        x0, y0, x1, y1 = rect
        for bx in range(int(x0 // self.BUCKET), int(x1 // self.BUCKET) + 1):
            for by in range(int(y0 // self.BUCKET), int(y1 // self.BUCKET) + 1):
                self.buckets.setdefault((bx, by), []).append((rect, item))

    def at(self, x, y, slack=0.0015):
        found = []
        for rect, item in self.buckets.get((int(x // self.BUCKET), int(y // self.BUCKET)), ()):
            x0, y0, x1, y1 = rect
            if x0 - slack <= x <= x1 + slack and y0 - slack <= y <= y1 + slack:
                found.append((rect, item))
        return found


class Via:
    def __init__(self, name, bottom, cut, top, bottom_box, top_box, cuts, cut_area):
        self.name = name
        self.cut_area = cut_area
        self.bottom = bottom
        self.cut = cut
        self.top = top
        self.bottom_box = bottom_box
        self.top_box = top_box
        self.cuts = cuts


def def_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_via_definitions(tokens, scale, layers, path):
    vias = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "-":
            index += 1
            continue
        name = tokens[index + 1]
        end = tokens.index(";", index)
        words = tokens[index + 2:end]
        index = end + 1
        fields = {}
        position = 0
        while position < len(words):
            if words[position] == "+":
                key = words[position + 1]
                values = []
                position += 2
                while position < len(words) and words[position] != "+":
                    values.append(words[position])
                    position += 1
                fields.setdefault(key, []).append(values)
            else:
                position += 1
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"][0]
            cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"][0])
            space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"][0])
            bottom_x, bottom_y, top_x, top_y = (float(value) / scale
                                                for value in fields["ENCLOSURE"][0])
            rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom_box = (-width / 2 - bottom_x, -height / 2 - bottom_y,
                          width / 2 + bottom_x, height / 2 + bottom_y)
            top_box = (-width / 2 - top_x, -height / 2 - top_y,
                       width / 2 + top_x, height / 2 + top_y)
            vias[name] = Via(name, bottom, cut, top, bottom_box, top_box, rows * columns,
                             cut_x * cut_y)
        elif "RECT" in fields:
            boxes = {}
            cuts = 0
            for values in fields["RECT"]:
                layer = values[0]
                numbers = [float(value) / scale for value in values[1:] if value not in "()"]
                box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                if layer in layers and layers[layer].kind == "CUT":
                    cuts += 1
                    cut = layer
                    cut_area = (box[2] - box[0]) * (box[3] - box[1])
                else:
                    old = boxes.get(layer, box)
                    boxes[layer] = (min(old[0], box[0]), min(old[1], box[1]),
                                    max(old[2], box[2]), max(old[3], box[3]))
            metals = sorted(boxes)
            if cuts == 0 or len(metals) != 2:
                raise CheckError(f"{path}: cannot read via {name}")
            order = [layer for layer in layers if layer in metals]
            bottom, top = order[0], order[1]
            vias[name] = Via(name, bottom, cut, top, boxes[bottom], boxes[top], cuts, cut_area)
        else:
            raise CheckError(f"{path}: via {name} is neither generated nor drawn")
    return vias


def read_points(words, position, points, scale, via_name):
    """Points of a special wire up to the next NEW or +, and a via at its end."""
    while position < len(words) and words[position] not in ("NEW", "+"):
        if words[position] == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = points[-1][0] if values[0] == "*" else float(values[0]) / scale
            y = points[-1][1] if values[1] == "*" else float(values[1]) / scale
            points.append((x, y))
            position = close + 1
        else:
            via_name = words[position]
            position += 1
    return position, via_name


def read_def(path, nets, layers):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))

    via_section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    vias = read_via_definitions(def_tokens(via_section.group(1)), scale, layers, path) \
        if via_section else {}
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise CheckError(f"{path}: no SPECIALNETS")

    wires = {net: {} for net in nets}
    placed = {net: {} for net in nets}
    tokens = def_tokens(special.group(1))
    index = 0
    while index < len(tokens):
        if tokens[index] != "-":
            raise CheckError(f"{path}: unexpected '{tokens[index]}' in SPECIALNETS")
        net = tokens[index + 1]
        end = tokens.index(";", index)
        words = tokens[index + 2:end]
        index = end + 1
        if net not in nets:
            continue
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                if word != "NEW" and words[position - 1] != "+":
                    position += 1
                    continue
                layer = words[position + 1]
                width = float(words[position + 2]) / scale
                points = []
                via_name = None
                position, via_name = read_points(words, position + 3, points, scale, via_name)
                # + SHAPE, + STYLE and + MASK belong to the wire just opened
                while position < len(words) and words[position] == "+" and \
                        words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position, via_name = read_points(words, position + 3, points, scale, via_name)
                if width > 0 and len(points) >= 2:
                    rects = wires[net].setdefault(layer, Rects())
                    half = width / 2
                    for (xa, ya), (xb, yb) in zip(points, points[1:]):
                        rects.add((min(xa, xb) - half, min(ya, yb) - half,
                                   max(xa, xb) + half, max(ya, yb) + half))
                if via_name is not None:
                    if via_name not in vias:
                        raise CheckError(f"{path}: via {via_name} of {net} is not defined")
                    via = vias[via_name]
                    x, y = points[-1]
                    for layer, box in ((via.bottom, via.bottom_box), (via.top, via.top_box)):
                        wires[net].setdefault(layer, Rects()).add(
                            (x + box[0], y + box[1], x + box[2], y + box[3]))
                    cut_rects = placed[net].setdefault(via.cut, Rects())
                    for layer, box in ((via.bottom, via.bottom_box), (via.top, via.top_box)):
                        cut_rects.add((x + box[0], y + box[1], x + box[2], y + box[3]),
                                      (via, (x, y), layer))
                continue
            if word == "+" and position + 1 < len(words) and words[position + 1] == "RECT":
                layer = words[position + 2]
                close = words.index(")", words.index(")", position) + 1)
                numbers = [float(value) / scale for value in words[position + 3:close + 1]
                           if value not in "()"]
                wires[net].setdefault(layer, Rects()).add(
                    (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                     max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                position = close + 1
                continue
            if word == "+" and position + 1 < len(words) and words[position + 1] == "POLYGON":
                raise CheckError(f"{path}: POLYGON wiring on {net} is not read")
            position += 1
    for net in nets:
        if not wires[net]:
            raise CheckError(f"{path}: no wiring on {net}")
    return wires, placed


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def segment_width(rects, x0, y0, x1, y1):
    """Width of the metal that carries a segment, or None where none is drawn."""
    def across(rect):
        width = rect[2] - rect[0]
        height = rect[3] - rect[1]
        if abs(y0 - y1) < 1e-4:
            return height
        if abs(x0 - x1) < 1e-4:
            return width
        return min(width, height)

    if rects is None:
        return None
    both = [rect for rect, _ in rects.at(x0, y0) if rect in [r for r, _ in rects.at(x1, y1)]]
    if both:
        return max(across(rect) for rect in both)
    ends = [rects.at(x0, y0), rects.at(x1, y1)]
    if not ends[0] or not ends[1]:
        return None
    return min(max(across(rect) for rect, _ in end) for end in ends)


def check_net(path, net, layers, wires, placed):
    order = list(layers)
    cut_between = {}
    for position, name in enumerate(order):
        if layers[name].kind == "CUT" and 0 < position < len(order) - 1:
            cut_between[(order[position - 1], order[position + 1])] = name

    worst = (0.0, "")
    guessed_wires = 0
    guessed_vias = 0
    segments = 0
    via_current = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if header != COLUMNS:
            raise CheckError(f"{path}: unexpected columns {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path}:{number}: {len(row)} fields")
            try:
                layer0, layer1 = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                milliamps = abs(float(row[6])) * 1000.0
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
            segments += 1

            if layer0 == layer1:
                layer = layers.get(layer0)
                if layer is None or layer.kind != "ROUTING":
                    raise CheckError(f"{path}:{number}: {layer0} is no routing layer of the LEF")
                width = segment_width(wires[net].get(layer0), x0, y0, x1, y1)
                if width is None:
                    # Metal drawn inside a cell or macro: the layer's least width
                    width = layer.min_width
                    if width is None:
                        raise CheckError(f"{path}:{number}: no width for {layer0} in the LEF")
                    guessed_wires += 1
                limit = layer.limit_for(width)
                if limit is None:
                    raise CheckError(f"{path}:{number}: no current limit on {layer0}")
                ratio = milliamps / (limit * width)
                if ratio > worst[0]:
                    worst = (ratio, f"{layer0} wire {width:.2f} um wide at ({x0:.2f}, {y0:.2f}), "
                                    f"{milliamps:.4f} mA against {limit * width:.4f} mA")
                continue

            pair = (layer0, layer1) if order.index(layer0) < order.index(layer1) else (layer1, layer0)
            cut = cut_between.get(pair)
            if cut is None:
                raise CheckError(f"{path}:{number}: no cut layer joins {layer0} and {layer1}")
            ends = {layer0: (x0, y0), layer1: (x1, y1)}
            best = None
            for layer_name, (x, y) in ends.items():
                for _, (via, centre, side) in placed[net].get(cut, Rects()).at(x, y):
                    if side != layer_name:
                        continue
                    distance = (centre[0] - x) ** 2 + (centre[1] - y) ** 2
                    if best is None or distance < best[0]:
                        best = (distance, via, centre)
            if best is None:
                # A cut inside a cell or macro: taken as a single cut
                guessed_vias += 1
                key = (cut, number)
                via_current[key] = [milliamps, 1, (x0, y0), None]
            else:
                key = (cut, best[2])
                entry = via_current.setdefault(key, [0.0, best[1].cuts, best[2], best[1].cut_area])
                entry[0] += milliamps

    # The LEF gives a cut layer's limit per um2 of cut area. A cut that only a
    # cell or macro draws takes the smallest cut of its layer in the grid.
    smallest_cut = {}
    for (cut, _), (_, _, _, cut_area) in via_current.items():
        if cut_area is not None:
            smallest_cut[cut] = min(cut_area, smallest_cut.get(cut, cut_area))
    for (cut, _), (milliamps, cuts, centre, cut_area) in via_current.items():
        density = layers[cut].limit_for(None)
        if density is None:
            raise CheckError(f"{path}: no current limit on {cut}")
        if cut_area is None:
            cut_area = smallest_cut.get(cut)
        if cut_area is None:
            raise CheckError(f"{path}: no cut size known on {cut}")
        limit = density * cut_area
        ratio = milliamps / cuts / limit
        if ratio > worst[0]:
            worst = (ratio, f"{cut} via of {cuts} cuts at ({centre[0]:.2f}, {centre[1]:.2f}), "
                            f"{milliamps / cuts:.4f} mA a cut against {limit:.4f} mA "
                            f"({density:g} mA/um2 of {cut_area:.4f} um2)")
    if segments == 0:
        raise CheckError(f"{path}: no segments")
    return worst, segments, len(via_current), guessed_wires, guessed_vias


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="a sign-off run's ir folder")
    parser.add_argument("--def", dest="def_file",
                        help="layout of the run (default: its layout/final.def)")
    parser.add_argument("--lef", default=os.path.join(
        os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2", "lef",
        "sg13g2_tech.lef"))
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.ir_dir):
            raise CheckError(f"no sign-off ir folder at {args.ir_dir}; run sign-off's ir check first")
        current_files = sorted(glob.glob(os.path.join(args.ir_dir, "*.current.csv")))
        if not current_files:
            raise CheckError(f"no NET.current.csv in {args.ir_dir}")
        def_file = args.def_file or os.path.join(os.path.dirname(os.path.abspath(args.ir_dir)),
                                                 "layout", "final.def")
        layers = read_lef(args.lef)
        nets = [os.path.basename(path)[:-len(".current.csv")] for path in current_files]
        wires, placed = read_def(def_file, nets, layers)

        overall = 0.0
        for net, path in zip(nets, current_files):
            worst, segments, vias, guessed_wires, guessed_vias = check_net(
                path, net, layers, wires, placed)
            print(f"grid_current: {net} {segments} resistors, {vias} vias, worst "
                  f"{worst[0]:.3f} of the limit ({worst[1]}); "
                  f"{guessed_wires} wires at least width and {guessed_vias} single cuts "
                  f"where the DEF draws no metal")
            overall = max(overall, worst[0])
        verdict = "pass" if overall <= 1.0 else "FAIL"
        print(f"grid_current: worst current {overall:.3f} of the LEF limit over "
              f"{', '.join(nets)} in {args.ir_dir}: {verdict}")
        return 0 if overall <= 1.0 else 1
    except CheckError as error:
        print(f"grid_current: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
