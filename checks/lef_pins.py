#!/usr/bin/env python3
# ============================================================================
# lef_pins.py
# Pins and size of two block abstracts compared
# ============================================================================

import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.S | re.M))
    if size is None or not pins:
        sys.exit(f"lef_pins: FAIL, no SIZE or no PIN in {path}")
    return size.groups(), pins


if len(sys.argv) != 3:
    sys.exit("usage: lef_pins.py BASE.lef CHANGED.lef")
base_size, base_pins = read_abstract(sys.argv[1])
changed_size, changed_pins = read_abstract(sys.argv[2])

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
    sys.exit(1)
print(f"lef_pins: {len(base_pins)} pins and the size {' x '.join(base_size)} um equal in "
      f"{sys.argv[2]} and {sys.argv[1]}: pass")
