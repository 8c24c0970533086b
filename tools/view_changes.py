#!/usr/bin/env python3
# ============================================================================
# view_changes.py
# Port timing of two Liberty views compared
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--limit-ps", type=float, default=5.0, help="smallest change listed")
args = parser.parse_args()

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


# Delay and constraint tables of each pin, keyed by related pin, arc type and table
def read_view(path):
    text = open(path).read()
    arcs = {}
    for pin, body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)^    \}', text, re.S | re.M):
        for timing in re.findall(r"timing\(\)\s*\{(.*?)^        \}", body, re.S | re.M):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            for table, values in re.findall(r"(\w+)\([^)]*\)\s*\{\s*values\((.*?)\);", timing, re.S):
                if table not in TABLES:
                    continue
                numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "", table)
                arcs[key] = numbers
    if not arcs:
        sys.exit(f"view_changes: no timing arc in {path}")
    return arcs


base = read_view(args.base)
changed = read_view(args.changed)

# The largest change over each table, in ps; a table whose size changed is
# compared at its first entry, the smallest slew and load
rows = []
for key in sorted(set(base) | set(changed)):
    if key not in base or key not in changed:
        rows.append((float("inf"), key, "only in " + ("the base" if key in base else "the change")))
        continue
    old, new = base[key], changed[key]
    if len(old) == len(new):
        delta = max(abs(a - b) for a, b in zip(old, new))
        worst = max(range(len(old)), key=lambda i: abs(old[i] - new[i]))
        rows.append((1000 * delta, key, f"{old[worst]:.3f} to {new[worst]:.3f} ns"))
    else:
        rows.append((1000 * abs(old[0] - new[0]), key, f"{old[0]:.3f} to {new[0]:.3f} ns, first entry"))

listed = [row for row in rows if row[0] >= args.limit_ps]
for delta, (pin, related, kind, table), text in sorted(listed, reverse=True):
    print(f"{pin:16} {related:10} {kind:16} {table:16} {delta:8.1f} ps  {text}")
print(f"view_changes: {len(listed)} of {len(rows)} tables changed by {args.limit_ps:g} ps or more")
