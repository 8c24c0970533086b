#!/usr/bin/env python3
# ============================================================================
# lef_pins.py
# Block abstract pins against another abstract or the pin table
# ============================================================================

import argparse
import re
import sys

EDGES = ("bottom", "top", "left", "right")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE_NM = 1


class CheckError(Exception):
    pass


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.S | re.M))
    if size is None or not pins:
        raise CheckError(f"no SIZE or no PIN in {path}")
    return size.groups(), pins


def nanometres(text, where):
    try:
        return round(float(text) * 1000.0)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# Two abstracts
# ----------------------------------------------------------------------------

def compare(base_path, changed_path):
    base_size, base_pins = read_abstract(base_path)
    changed_size, changed_pins = read_abstract(changed_path)

    faults = []
    if base_size != changed_size:
        faults.append(f"size {' x '.join(changed_size)} against {' x '.join(base_size)} um")
    for name in sorted(set(base_pins) | set(changed_pins)):
        if name not in changed_pins:
            faults.append(f"{name} missing")
        elif name not in base_pins:
            faults.append(f"{name} added")
        elif base_pins[name] != changed_pins[name]:
            faults.append(f"{name} differs")

    if faults:
        for fault in faults[:20]:
            print(f"lef_pins: {fault}")
        print(f"lef_pins: {len(faults)} differences: FAIL")
        return 1
    print(f"lef_pins: {len(base_pins)} pins and the size {' x '.join(base_size)} um equal in "
          f"{changed_path} and {base_path}: pass")
    return 0


# ----------------------------------------------------------------------------
# Abstract against the pin table and the outline
# ----------------------------------------------------------------------------

def read_pin_table(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("port,"):
            continue
        fields = line.split(",")
        if len(fields) != 4 or fields[1] not in EDGES:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        name, edge, layer, position = fields
        if name in rows:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        rows[name] = (edge, layer, nanometres(position, f"{path}:{number}"))
    if not rows:
        raise CheckError(f"{path}: no pin rows")
    return rows


def pin_shapes(name, body, path):
    """Use of a pin and its shapes as (layer, x0, y0, x1, y1) in nm."""
    use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
    shapes = []
    layer = None
    in_port = False
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
            layer = None
        elif in_port and words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif in_port and words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
            shapes.append((layer,) + tuple(nanometres(word, f"{path}: pin {name}")
                                           for word in words[1:5]))
        elif in_port:
            # A polygon, via or masked shape would need its own reading
            raise CheckError(f"{path}: pin {name}: cannot read '{line.strip()}'")
    if not shapes:
        raise CheckError(f"{path}: pin {name} has no rectangle")
    return (use.group(1) if use else "SIGNAL"), shapes


def pin_edge(shapes, width, height):
    """Edge that the pin's extent touches and its centre along that edge."""
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if y0 <= 0:
        return "bottom", (x0 + x1) / 2.0
    if y1 >= height:
        return "top", (x0 + x1) / 2.0
    if x1 >= width:
        return "right", (y0 + y1) / 2.0
    if x0 <= 0:
        return "left", (y0 + y1) / 2.0
    return "none", 0.0


def against_table(path, table_path, die):
    table = read_pin_table(table_path)
    size, bodies = read_abstract(path)
    text = open(path).read()
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if origin and any(nanometres(value, f"{path}: ORIGIN") != 0 for value in origin.groups()):
        raise CheckError(f"{path}: ORIGIN {' '.join(origin.groups())} is not at 0 0")

    width, height = (nanometres(value, f"{path}: SIZE") for value in size)
    die_width, die_height = (round(value * 1000.0) for value in die)
    faults = []
    if (width, height) != (die_width, die_height):
        faults.append(f"size {width / 1000:.3f} x {height / 1000:.3f} um, die "
                      f"{die_width / 1000:.3f} x {die_height / 1000:.3f} um")

    signals = {}
    for name, body in bodies.items():
        use, shapes = pin_shapes(name, body, path)
        if name in SUPPLIES:
            if use != SUPPLIES[name]:
                faults.append(f"{name} has USE {use}, not {SUPPLIES[name]}")
        elif use in ("POWER", "GROUND"):
            faults.append(f"{name} is a supply pin other than VDD and VSS")
        else:
            signals[name] = shapes
    for name in SUPPLIES:
        if name not in bodies:
            faults.append(f"{name} missing")

    table_name = table_path.rsplit("/", 1)[-1]
    for name, (edge, layer, position) in sorted(table.items()):
        if name not in signals:
            faults.append(f"{name} missing, {table_name} has {edge} {layer} {position / 1000:.3f}")
            continue
        shapes = signals[name]
        layers = sorted({shape[0] for shape in shapes})
        found_edge, centre = pin_edge(shapes, die_width, die_height)
        if (layers != [layer] or found_edge != edge or
                abs(centre - position) > TOLERANCE_NM):
            faults.append(f"{name} at {found_edge} {'/'.join(layers)} {centre / 1000:.4f}, "
                          f"{table_name} has {edge} {layer} {position / 1000:.3f}")
    for name in sorted(set(signals) - set(table)):
        faults.append(f"{name} has no row in {table_name}")

    if faults:
        for fault in faults[:20]:
            print(f"lef_pins: {fault}")
        print(f"lef_pins: {len(faults)} differences from {table_name} and the die "
              f"{die[0]:.2f} x {die[1]:.2f} um: FAIL")
        return 1
    print(f"lef_pins: size {width / 1000:.2f} x {height / 1000:.2f} um equal to the die, "
          f"{len(signals)} signal pins on the edge, layer and position of {table_name} "
          f"within {TOLERANCE_NM} nm, VDD and VSS present in {path}: pass")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        usage="lef_pins.py BASE.lef CHANGED.lef\n"
              "       lef_pins.py --table PINS.csv --die WIDTH HEIGHT BLOCK.lef")
    parser.add_argument("abstracts", nargs="+")
    parser.add_argument("--table", help="pin table: port, edge, layer, centre along the edge")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the hand-off outline in um")
    args = parser.parse_args()

    try:
        if args.table or args.die:
            if not (args.table and args.die) or len(args.abstracts) != 1:
                parser.error("--table and --die take exactly one abstract")
            return against_table(args.abstracts[0], args.table, args.die)
        if len(args.abstracts) != 2:
            parser.error("two abstracts to compare, or --table and --die")
        return compare(*args.abstracts)
    except (CheckError, OSError) as error:
        print(f"lef_pins: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
