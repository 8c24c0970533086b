#!/usr/bin/env python3
# ============================================================================
# scale_current.py
# Planted fault: supply currents of one net scaled up
# ============================================================================

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current_csv", help="NET.current.csv of a sign-off ir folder")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    with open(args.current_csv, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        sys.exit(f"scale_current: no currents in {args.current_csv}")
    header = [field.strip() for field in rows[0]]
    if "Current" not in header:
        sys.exit(f"scale_current: no Current column in {args.current_csv}")
    column = header.index("Current")

    for row in rows[1:]:
        row[column] = repr(float(row[column]) * args.factor)

    with open(args.current_csv, "w", newline="") as handle:
        csv.writer(handle).writerows(rows)
    print(f"scale_current: {len(rows) - 1} currents in {args.current_csv} scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
