#!/usr/bin/env python3
# ============================================================================
# bypass_gates.py
# Planted fault: clock gates of one module bypassed
# ============================================================================

import argparse
import re
import sys

GATE = re.compile(r"(?P<cell>sg13g2_s?lgcp_\d+)\s+(?P<name>\\?\S+)\s*\((?P<pins>[^;]*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="u_walker0.",
                        help="instance name prefix of the gates to bypass")
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    args = parser.parse_args()

    text = open(args.netlist).read()
    bypassed = []

    # Each gate becomes a buffer from its clock input, so the registers behind
    # it keep their clock and lose the enable
    def bypass(match):
        name = match.group("name")
        if not name.lstrip("\\").startswith(args.module):
            return match.group(0)
        pins = dict(PIN.findall(match.group("pins")))
        if not pins.get("CLK") or not pins.get("GCLK"):
            sys.exit(f"bypass_gates: {name} has no CLK or GCLK net")
        bypassed.append(name)
        return f"{args.buffer} {name} (\n    .X({pins['GCLK']}),\n    .A({pins['CLK']})\n  );"

    text = GATE.sub(bypass, text)
    if not bypassed:
        sys.exit(f"bypass_gates: no clock gate under {args.module} in {args.netlist}")
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"bypass_gates: {len(bypassed)} clock gates under {args.module} replaced by "
          f"{args.buffer} in {args.netlist}")


if __name__ == "__main__":
    main()
