#!/usr/bin/env python3
# ============================================================================
# equivalence_fault.py
# Bad copy of the finished 2.1 netlist for the equivalence proof's fault
# ============================================================================

"""Write a copy of a 2.1 netlist in which plane 0's count bit 0 takes the
complement of bit 1 instead of its own: the inverter that drives the
patch's net eco_pix0_next_0 reads the Q of the flop whose D is
eco_pix0_next_1. The nets on the flops' D pins keep their names, so the
proof's renaming of the spare flops still applies. Exits 1 unless exactly
one such inverter, reading bit 0's Q, and exactly one bit 1 flop are found.

Usage: equivalence_fault.py NETLIST.v BAD.v
"""

import re
import sys


def flop_output(text, data_net):
    """Q net of the one flop whose D pin is on data_net."""
    found = []
    for match in re.finditer(r"\b(\w+)\s+(\w+)\s*\(([^;]*?)\);", text, re.S):
        pins = match.group(3)
        if re.search(r"\.D\(\s*%s\s*\)" % re.escape(data_net), pins):
            output = re.search(r"\.Q\(\s*([\w$]+)\s*\)", pins)
            found.append(output.group(1) if output else None)
    if len(found) != 1 or found[0] is None:
        sys.exit("equivalence_fault: %d flops with a plain Q take D from %s" % (len(found), data_net))
    return found[0]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()
    bit0 = flop_output(text, "eco_pix0_next_0")
    bit1 = flop_output(text, "eco_pix0_next_1")
    pattern = re.compile(r"(sg13g2_inv_\d+\s+\w+\s*\(\s*\.Y\(\s*eco_pix0_next_0\s*\),\s*\.A\()\s*([\w$]+)\s*(\))")
    drivers = pattern.findall(text)
    if len(drivers) != 1 or drivers[0][1] != bit0:
        sys.exit("equivalence_fault: no single inverter from %s drives eco_pix0_next_0" % bit0)
    bad = pattern.sub(lambda match: match.group(1) + bit1 + match.group(3), text)
    open(target, "w").write(bad)
    print("equivalence_fault: eco_pix0_next_0 now inverts %s instead of %s" % (bit1, bit0))


if __name__ == "__main__":
    main()
