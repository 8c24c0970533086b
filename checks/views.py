#!/usr/bin/env python3
# ============================================================================
# views.py
# Hand-off views read back and checked against the layout
# ============================================================================

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

TOP = "chaves_mpr"
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
OUTLINE_UM = (3522.72, 880.74)

# Agreement of a model's port time with the flat block's, in ns
TOLERANCE_NS = 0.010
# Agreement of a model's least clk period with the flat block's, which the
# timer prints to 10 ps
PERIOD_TOLERANCE_NS = 0.020
# Agreement of an abstract's shape with the layout's, in um
SHAPE_TOLERANCE_UM = 0.005
CLOCK_FROM_MIDDLE_UM = 50.0

EDGE_LAYERS = {"bottom": "Metal2", "top": "Metal2", "right": "Metal3"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ("TopVia2", "TopMetal2")

WARNING_LINE = re.compile(r"\[(WARNING|ERROR)\b|^Error\b|^Warning\b", re.IGNORECASE)


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, detail):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"views: {'pass' if good else 'FAIL'}  {name:<30} {detail}")


def tool(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        raise CheckError(f"{variable} is not set (the Makefile passes it from tools/tools.mk)")
    return shlex.split(value)


def run(command, log, env):
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, env=env)
    if status != 0:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"{' '.join(command[:3])} ... exit {status}, see {log}\n" + "\n".join(tail))


# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

def netlist_ports(netlist):
    # The module header and its declarations stand at the top of the file
    with open(netlist) as handle:
        head = handle.read(400000)
    match = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);(.*?)\n\s*\n", head, re.S)
    if not match:
        raise CheckError(f"no module {TOP} header in {netlist}")
    names = [name.strip() for name in match.group(1).split(",")]
    declarations = []
    bits = {}
    for line in match.group(2).strip().splitlines():
        found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if not found:
            raise CheckError(f"unexpected declaration in {netlist}: {line.strip()}")
        direction, high, low, name = found.groups()
        declarations.append(line.strip())
        if high is None:
            bits[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f"{name}[{index}]"] = direction
    if sorted(names) != sorted({re.sub(r"\[\d+\]$", "", bit) for bit in bits}):
        raise CheckError(f"port list and declarations of {TOP} differ in {netlist}")
    return names, declarations, bits


def write_wrapper(path, names, declarations):
    lines = [f"module {TOP}_wrapper ({', '.join(names)});"]
    lines += ["  " + line for line in declarations]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Session output
# ----------------------------------------------------------------------------

def read_session(path):
    found = {"pins": {}, "obs": [], "lib_pins": {}, "times": {}, "macros": [], "die": None,
             "class": None, "size": None, "period": None}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            tag = words[0]
            if tag == "pin":
                name, kind = words[1].rsplit(":", 1)
                box = tuple(float(value) for value in words[3:7])
                found["pins"].setdefault(name, {"kind": kind, "shapes": []})["shapes"].append((words[2], box))
            elif tag == "obs":
                found["obs"].append((words[2], tuple(float(value) for value in words[3:7])))
            elif tag == "lib_pin":
                found["lib_pins"][words[1]] = words[2]
            elif tag == "time":
                found["times"][words[1]] = (words[2], words[3], words[4], words[5])
            elif tag == "macro":
                found["macros"].append(tuple(float(value) for value in words[3:7]))
            elif tag == "period":
                found["period"] = float(words[2])
            elif tag == "die":
                found["die"] = tuple(float(value) for value in words[1:5])
            elif tag == "class":
                found["class"] = words[1]
            elif tag == "size":
                found["size"] = (float(words[1]), float(words[2]))
    return found


def block_warnings(log, names):
    # Warnings and errors that name the block, its views or its instance
    flagged = []
    with open(log) as handle:
        for line in handle:
            if WARNING_LINE.search(line) and any(name in line for name in names):
                flagged.append(line.strip())
    return flagged


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def pin_edge(box, width, height):
    x_low, y_low, x_high, y_high = box
    if y_low <= SHAPE_TOLERANCE_UM:
        return "bottom", (x_low + x_high) / 2
    if y_high >= height - SHAPE_TOLERANCE_UM:
        return "top", (x_low + x_high) / 2
    if x_high >= width - SHAPE_TOLERANCE_UM:
        return "right", (y_low + y_high) / 2
    if x_low <= SHAPE_TOLERANCE_UM:
        return "left", (y_low + y_high) / 2
    return "none", 0.0


def macro_gaps(macros, height):
    # Gap between the second and third macro of each row, west to east
    middle = height / 2
    gaps = {}
    for row, members in (("bottom", [box for box in macros if box[3] < middle]),
                         ("top", [box for box in macros if box[1] >= middle])):
        members.sort()
        if len(members) != 4:
            raise CheckError(f"layout has {len(members)} macros in its {row} row, not 4")
        gaps[row] = (members[1][2], members[2][0])
    return gaps


def expected_side(name, height, gaps):
    if name.startswith("beam_"):
        return "bottom", gaps["bottom"], "south, in the gap of the lower SRAM row"
    if name.startswith(("pix0_", "pix1_")):
        return "top", gaps["top"], "north, in the gap of the upper SRAM row"
    if name == "clk":
        return "right", (height / 2 - CLOCK_FROM_MIDDLE_UM, height / 2 + CLOCK_FROM_MIDDLE_UM), \
            "east, within 50 um of mid-height"
    return "right", None, "east"


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, box_a), (layer_b, box_b) in zip(sorted(first), sorted(second)):
        if layer_a != layer_b or any(abs(a - b) > SHAPE_TOLERANCE_UM for a, b in zip(box_a, box_b)):
            return False
    return True


def check_abstract(results, abstract, layout, port_bits, pin_table):
    width, height = abstract["size"] or (0.0, 0.0)
    die = layout["die"] or (0.0, 0.0, 0.0, 0.0)
    results.item("lef:class", abstract["class"] == "BLOCK", f"class {abstract['class']}")
    results.item("lef:outline",
                 abs(width - OUTLINE_UM[0]) <= SHAPE_TOLERANCE_UM and abs(height - OUTLINE_UM[1]) <= SHAPE_TOLERANCE_UM
                 and abs(die[2] - die[0] - width) <= SHAPE_TOLERANCE_UM and abs(die[3] - die[1] - height) <= SHAPE_TOLERANCE_UM,
                 f"{width:.2f} x {height:.2f} um, layout die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Pin set against the netlist
    signal_pins = {name: pin for name, pin in abstract["pins"].items() if pin["kind"] in ("SIGNAL", "CLOCK")}
    missing = sorted(set(port_bits) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(port_bits))
    results.item("lef:pin_set", not missing and not extra,
                 f"{len(signal_pins)} signal pins for {len(port_bits)} port bits"
                 + (f", missing {missing[:4]}" if missing else "") + (f", extra {extra[:4]}" if extra else ""))

    # Edges, layers and positions against the specification and the layout
    gaps = macro_gaps(layout["macros"], height)
    misplaced, wrong_layer, moved = [], [], []
    for name in sorted(signal_pins):
        shapes = signal_pins[name]["shapes"]
        layers = {layer for layer, _ in shapes}
        edge, position = pin_edge(shapes[0][1], width, height)
        side, window, _ = expected_side(name, height, gaps)
        if edge != side or (window and not window[0] <= position <= window[1]):
            misplaced.append(f"{name} {edge} {position:.2f}")
        if layers != {EDGE_LAYERS.get(edge, "-")}:
            wrong_layer.append(f"{name} {'/'.join(sorted(layers))}")
        if not same_shapes(shapes, layout["pins"].get(name, {}).get("shapes", [])):
            moved.append(name)
        pin_table.append((name, edge, "/".join(sorted(layers)), position))
    results.item("lef:pin_edges", not misplaced,
                 "beams south and pixels north in the SRAM gaps, clk east at mid-height, the rest east"
                 + (f"; off: {misplaced[:4]}" if misplaced else ""))
    results.item("lef:pin_layers", not wrong_layer,
                 "Metal2 on the north and south edges, Metal3 on the east edge"
                 + (f"; off: {wrong_layer[:4]}" if wrong_layer else ""))
    results.item("lef:pins_match_layout", not moved,
                 f"{len(signal_pins) - len(moved)} of {len(signal_pins)} pins equal to final.odb"
                 + (f"; differ: {moved[:4]}" if moved else ""))

    # Supply pins on the TopMetal1 straps, as laid out
    for net, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(net)
        shapes = pin["shapes"] if pin else []
        layers = {layer for layer, _ in shapes}
        good = (pin is not None and pin["kind"] == kind and layers == {SUPPLY_LAYER}
                and same_shapes(shapes, layout["pins"].get(net, {}).get("shapes", [])))
        results.item(f"lef:supply_{net}", good,
                     f"{len(shapes)} {kind.lower()} straps on {'/'.join(sorted(layers)) or 'nothing'}, "
                     f"{'equal to' if good else 'checked against'} final.odb")

    # Obstructions and pins leave the chip's layers free
    chip_shapes = [layer for layer, _ in abstract["obs"] if layer in CHIP_LAYERS]
    chip_shapes += [layer for pin in abstract["pins"].values() for layer, _ in pin["shapes"] if layer in CHIP_LAYERS]
    obs_layers = sorted({layer for layer, _ in abstract["obs"]})
    results.item("lef:chip_layers_free", not chip_shapes and bool(obs_layers),
                 f"obstructions on {', '.join(obs_layers) or 'no layer'}; {len(chip_shapes)} shapes on TopVia2 or TopMetal2")


# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

PORT_GROUPS = [
    ("beam inputs", r"beam_(valid|first|data\[\d+\])$"),
    ("beam_ready", r"beam_ready$"),
    ("pixN_tready", r"pix[01]_tready$"),
    ("pixel outputs", r"pix[01]_(tvalid|tdata\[\d+\]|tlast|tuser)$"),
    ("register inputs", r"reg_(req|write|addr\[\d+\]|wdata\[\d+\])$"),
    ("register outputs", r"reg_(ack|rdata\[\d+\])$"),
    ("scan_in[6:0]", r"scan_in\[[0-6]\]$"),
    ("scan_out[6:0]", r"scan_out\[[0-6]\]$"),
    ("scan_in[7]", r"scan_in\[7\]$"),
    ("scan_out[7]", r"scan_out\[7\]$"),
    ("rst_n", r"rst_n$"),
    ("reg_rst_n", r"reg_rst_n$"),
]


def group_of(name):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, name):
            return group
    return "other"


def as_number(text):
    return None if text == "none" else float(text)


def compare_times(results, mode, corner, model, flat, rows):
    if set(model) != set(flat):
        results.item(f"timing:{mode}:{corner}", False,
                     f"timed ports differ: model {len(model)}, flat {len(flat)}")
        return
    worst = 0.0
    mismatched = []
    for name in sorted(model):
        direction, clock_name, model_first, model_second = model[name]
        _, _, flat_first, flat_second = flat[name]
        for kind, model_text, flat_text in (("setup" if direction == "input" else "late", model_first, flat_first),
                                            ("hold" if direction == "input" else "early", model_second, flat_second)):
            model_value, flat_value = as_number(model_text), as_number(flat_text)
            if model_value is None or flat_value is None:
                difference = 0.0 if model_value is None and flat_value is None else None
            else:
                difference = model_value - flat_value
            rows.append([mode, corner, name, direction, clock_name, kind, model_text, flat_text,
                         "none" if difference is None else f"{difference:.4f}"])
            if difference is not None:
                worst = max(worst, abs(difference))
            if difference is None or abs(difference) > TOLERANCE_NS:
                mismatched.append(f"{name} {kind} {model_text}/{flat_text}")
    results.item(f"timing:{mode}:{corner}", not mismatched,
                 f"{len(model)} ports, largest difference {worst * 1000:.1f} ps (limit {TOLERANCE_NS * 1000:.0f})"
                 + (f"; {len(mismatched)} off: {mismatched[:3]}" if mismatched else ""))


def model_period(library, clock_name):
    # First value of the clock pin's minimum_period arc
    with open(library) as handle:
        text = handle.read()
    start = text.find(f'pin("{clock_name}")')
    arc = text.find("timing_type : minimum_period", start)
    found = re.compile(r'values\("([-0-9.eE]+)"\)').search(text, arc) if start >= 0 and arc >= 0 else None
    if not found:
        raise CheckError(f"no minimum_period of {clock_name} in {library}")
    return float(found.group(1))


def check_period(results, mode, corner, library, flat_period):
    model_value = model_period(library, "clk")
    good = flat_period is not None and abs(model_value - flat_period) <= PERIOD_TOLERANCE_NS
    results.item(f"period:{mode}:{corner}", good,
                 f"clk least period {model_value:.3f} ns in the model, "
                 f"{'none' if flat_period is None else f'{flat_period:.2f}'} ns flat "
                 f"(limit {PERIOD_TOLERANCE_NS * 1000:.0f} ps)")


def summary_lines(rows):
    # Worst case over each group: the largest setup, hold and late time, the
    # smallest early time
    table = {}
    for mode, corner, name, direction, clock_name, kind, model_text, flat_text, _ in rows:
        key = (mode, group_of(name), kind)
        entry = table.setdefault(key, {})
        pick = min if kind == "early" else max
        for side, text in (("model", model_text), ("flat", flat_text)):
            value = as_number(text)
            previous = entry.get((corner, side))
            if value is not None:
                entry[(corner, side)] = value if previous is None else pick(previous, value)
    lines = [f"{'mode':<6} {'ports':<17} {'time':<6} " +
             " ".join(f"{corner + ' model/flat':>20}" for corner in CORNERS)]
    for mode in MODES:
        for group, _ in PORT_GROUPS:
            for kind in ("setup", "hold", "late", "early"):
                entry = table.get((mode, group, kind))
                if not entry:
                    continue
                cells = []
                for corner in CORNERS:
                    model_value, flat_value = entry.get((corner, "model")), entry.get((corner, "flat"))
                    cells.append(f"{'none' if model_value is None else f'{model_value:.3f}':>9} / "
                                 f"{'none' if flat_value is None else f'{flat_value:.3f}':<8}")
                lines.append(f"{mode:<6} {group:<17} {kind:<6} " + " ".join(f"{cell:>20}" for cell in cells))
    return lines


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session(command, script, environment, work, kind, mode, corner):
    out = os.path.join(work, f"{kind}_{mode}_{corner}.txt")
    log = os.path.join(work, f"{kind}_{mode}_{corner}.log")
    for path in (out, log):
        if os.path.exists(path):
            os.remove(path)
    run(command + ["-log", log, script], log + ".out",
        dict(environment, VIEW_CHECK_KIND=kind, VIEW_MODE=mode, VIEW_CORNER=corner, VIEW_CHECK_OUT=out))
    return read_session(out)


def check_load(results, mode, corner, model, port_bits, log):
    flagged = block_warnings(log, [TOP, "u_block"])
    lib_pins = model["lib_pins"]
    unmatched = [name for name, direction in port_bits.items() if lib_pins.get(name) != direction]
    unmatched += [name for name in lib_pins if name not in port_bits]
    results.item(f"load:{mode}:{corner}", not flagged and not unmatched and bool(lib_pins),
                 f"LEF and {TOP}_{mode}_{corner}.lib linked under {TOP}_wrapper, "
                 f"{len(flagged)} warnings on the block, {len(unmatched)} ports and Liberty pins unmatched"
                 + (f"; {flagged[:2]}" if flagged else "") + (f"; {unmatched[:4]}" if unmatched else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--pnr-dir", default="build/pnr")
    parser.add_argument("--work", default="build/checks/views")
    args = parser.parse_args()

    results = Results()
    try:
        command = tool("CHECK_PNR_RUN")
        script = os.path.abspath(os.path.join(os.path.dirname(__file__), "views_ports.tcl"))
        views = os.path.abspath(args.views)
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)

        expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
        expected += [f"{TOP}_{corner}.spef" for corner in CORNERS]
        expected += [f"{TOP}_{mode}.sdc" for mode in MODES]
        expected += [f"{TOP}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
        absent = [name for name in expected if not os.path.isfile(os.path.join(views, name))]
        results.item("files", not absent, f"{len(expected) - len(absent)} of {len(expected)} views in {views}"
                     + (f"; missing {absent}" if absent else ""))
        if absent:
            raise CheckError("views missing, nothing more to check")
        final_db = os.path.join(args.pnr_dir, "final.odb")
        if not os.path.isfile(final_db):
            raise CheckError(f"missing {final_db}")

        names, declarations, port_bits = netlist_ports(os.path.join(views, f"{TOP}.v"))
        wrapper = os.path.join(work, f"{TOP}_wrapper.v")
        write_wrapper(wrapper, names, declarations)

        environment = dict(os.environ, VIEW_DIR=views, VIEW_WRAPPER=wrapper,
                           PNR_RESULTS=os.path.abspath(args.pnr_dir))
        rows, pin_table = [], []
        for mode in MODES:
            for corner in CORNERS:
                try:
                    sessions = {kind: session(command, script, environment, work, kind, mode, corner)
                                for kind in ("model", "flat")}
                except CheckError as error:
                    results.item(f"session:{mode}:{corner}", False, str(error).splitlines()[0])
                    continue
                check_load(results, mode, corner, sessions["model"], port_bits,
                           os.path.join(work, f"model_{mode}_{corner}.log"))
                if mode == "func" and corner == "slow":
                    check_abstract(results, sessions["model"], sessions["flat"], port_bits, pin_table)
                compare_times(results, mode, corner, sessions["model"]["times"], sessions["flat"]["times"], rows)
                check_period(results, mode, corner, os.path.join(views, f"{TOP}_{mode}_{corner}.lib"),
                             sessions["flat"]["period"])

        with open(os.path.join(work, "port_timing.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["mode", "corner", "port", "direction", "clock", "time", "model_ns", "flat_ns",
                             "difference_ns"])
            writer.writerows(rows)
        lines = summary_lines(rows)
        with open(os.path.join(work, "port_timing.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(work, "pins.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["port", "edge", "layer", "position_um"])
            writer.writerows([name, edge, layer, f"{position:.3f}"] for name, edge, layer, position in pin_table)
        print("\n".join(lines))
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        results.item("run", False, str(error).splitlines()[0])
        for line in str(error).splitlines()[1:]:
            print(f"    {line}")

    if results.failed:
        print(f"views: FAIL, {results.failed} of {results.passed + results.failed} checks failed")
        return 1
    print(f"views: all {results.passed} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
