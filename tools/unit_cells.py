#!/usr/bin/env python3
# ============================================================================
# unit_cells.py
# Unit table from the kept-hierarchy synthesis report
# ============================================================================

import re
import sys
from collections import defaultdict

# Units of the specification's table, each with the modules counted into it
UNITS = [
    ("mpr_beam_in", ["mpr_beam_in"]),
    ("mpr_window_writer", ["mpr_window_writer"]),
    ("mpr_sram_bank", ["mpr_sram_bank"]),
    ("mpr_plane_walker", ["mpr_plane_walker"]),
    ("mpr_arc_step", ["mpr_arc_step"]),
    ("mpr_issue_select", ["mpr_issue_select"]),
    ("mpr_inverse_mapper", ["mpr_inverse_mapper"]),
    ("mpr_request_queue", ["mpr_request_queue"]),
    ("mpr_arbiter", ["mpr_arbiter"]),
    ("mpr_gather_crossbar", ["mpr_gather_crossbar"]),
    ("mpr_trilinear", ["mpr_trilinear"]),
    ("mpr_pixel_out", ["mpr_pixel_out"]),
    ("mpr_reg_port, mpr_regs", ["mpr_reg_port", "mpr_regs"]),
    ("top-level glue", ["chaves_mpr"]),
]


def base(name):
    return re.sub(r"(__[0-9a-f]+|\$\w+)$", "", name)


def parse(path):
    own = defaultdict(int)
    children = defaultdict(lambda: defaultdict(int))
    module = None
    in_submodules = False
    for line in open(path):
        heading = re.match(r"=== (.+) ===", line)
        if heading:
            module = heading.group(1).lstrip("\\")
            if module == "design hierarchy":
                break
            in_submodules = False
            continue
        fields = line.split()
        if module is None or len(fields) < 2:
            continue
        if fields[1:] == ["-", "submodules"]:
            in_submodules = True
            continue
        if in_submodules and len(fields) == 3 and fields[1] == "-":
            children[module][fields[2]] += int(fields[0])
        elif len(fields) == 3 and (fields[2].startswith("sg13g2_") or fields[2].startswith("RM_")):
            own[module] += int(fields[0])
    return own, children


def main():
    own, children = parse(sys.argv[1])
    units = {name for _, names in UNITS for name in names}

    # Cells of a module with the wrappers below it that belong to no unit
    def unit_cells(module):
        cells = own[module]
        for child, copies in children[module].items():
            if base(child) not in units:
                cells += copies * unit_cells(child)
        return cells

    # Copies and cells of each unit, walking down from the top
    copies = defaultdict(int)
    cells = defaultdict(int)

    def walk(module, count):
        name = base(module)
        if name in units:
            copies[name] += count
            cells[name] += count * unit_cells(module)
        for child, number in children[module].items():
            walk(child, count * number)

    walk("chaves_mpr", 1)

    print(f"{'unit':28s} {'copies':>6s} {'cells':>8s}")
    grand = 0
    for label, names in UNITS:
        unit_total = sum(cells[name] for name in names)
        grand += unit_total
        count = "/".join(str(copies[name]) for name in names)
        print(f"{label:28s} {count:>6s} {unit_total:8d}")
    print(f"{'total':28s} {'':>6s} {grand:8d}")


if __name__ == "__main__":
    main()
