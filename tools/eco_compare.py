#!/usr/bin/env python3
# ============================================================================
# eco_compare.py
# Registers whose next state an RTL change alters
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="netlist of the changed RTL")
parser.add_argument("--base", required=True, help="netlist of the frozen RTL")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default="4")
args = parser.parse_args()

kit = os.path.realpath(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref"))
libraries = [
    f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib",
]

# ----------------------------------------------------------------------------
# Register-by-register comparison
# ----------------------------------------------------------------------------

# eqcheck refuses inputs in its own folder and paths through links
work = os.path.realpath(args.work)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(os.path.join(work, "in"))
shutil.copy(args.new, os.path.join(work, "in", "new.v"))
shutil.copy(args.base, os.path.join(work, "in", "base.v"))

# One sweep over every compare point, so that each difference is named and
# none is left undecided behind the first one
job = os.path.join(work, "job.yaml")
with open(job, "w") as out:
    out.write("input_paths: [in/new.v, in/base.v]\n")
    out.write("verilog_design1_top: chaves_mpr\n")
    out.write("verilog_design2_top: chaves_mpr\n")
    out.write("liberty_files: [" + ", ".join(libraries) + "]\n")
    out.write("registers: paired\n")
    out.write("clock: [clk, reg_clk]\n")
    out.write("search: points\n")
    out.write("max_reported_differences: 64\n")
    out.write("report_json: report.json\n")
    out.write("log_file: eqcheck.log\n")
    out.write(f"threads: {args.threads}\n")
with open(os.path.join(work, "eqcheck.out"), "w") as log:
    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)

# Exit 1 names every difference. Exit 2 is taken only when registers without
# a partner are its one reason: the points that rest on them are then found
# from the netlist below. Anything undecided stops the comparison.
if status not in (0, 1, 2):
    sys.exit(f"eco_compare: eqcheck ended with exit {status}, see {work}/eqcheck.out")
report = json.load(open(os.path.join(work, "report.json")))
diagnosis = report.get("diagnosis") or {}
reasons = [reason.get("code") for reason in report.get("reasons") or []]
if status == 2 and reasons != ["unmatched-registers"]:
    sys.exit(f"eco_compare: no answer ({', '.join(map(str, reasons))}), see {work}/eqcheck.out")
def count(key):
    value = diagnosis.get(key) or 0
    return len(value) if isinstance(value, list) else value


if count("undecided") != 0 or count("open") != 0:
    sys.exit("eco_compare: some registers are undecided")
if status != 0 and not diagnosis.get("failing") and not diagnosis.get("unmatched"):
    sys.exit("eco_compare: the netlists differ, yet no register is named")

# ----------------------------------------------------------------------------
# Registers that read an added register
# ----------------------------------------------------------------------------

# A forward walk through the new netlist from each added register's output,
# through logic cells, to the data and enable pins that it reaches
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")


def read_netlist(path):
    cells = {}
    name = None
    for line in open(path):
        match = CELL.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            name = match.group(2).lstrip("\\").strip()
            cells[name] = (match.group(1), {})
            continue
        match = PIN.match(line)
        if match and name is not None:
            cells[name][1][match.group(1)] = match.group(2).strip()
        if line.strip() == ");":
            name = None
    return cells


def sequential(master):
    return any(kind in master for kind in ("dfrbp", "sdfrbp", "dllrq", "dlhq", "slgcp", "lgcp", "RM_IHPSG13"))


added = [entry["register"] for entry in diagnosis.get("unmatched", [])
         if entry["design"] == "golden" and entry.get("cause") != "gate: a clock gate"]
reached = set()
if added:
    cells = read_netlist(os.path.join(work, "in", "new.v"))
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith(("A_DOUT", "B_DOUT")):
                loads.setdefault(net, []).append(name)
    nets = [cells[name][1].get("Q") for name in added if name in cells]
    if None in nets or len(nets) != len(added):
        sys.exit("eco_compare: an added register is not in the new netlist")
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name in loads.get(net, []):
            master, pins = cells[name]
            if sequential(master):
                reached.add(name)
                continue
            for pin, out in pins.items():
                if pin in OUTPUT_PINS and out not in seen:
                    seen.add(out)
                    nets.append(out)

# ----------------------------------------------------------------------------
# Register list
# ----------------------------------------------------------------------------

rows = []
for point in diagnosis.get("failing", []):
    golden = point["golden"]
    if not golden.endswith(":data"):
        sys.exit(f"eco_compare: difference at {golden}, which is not a register's data")
    rows.append(("changed", golden[:-len(":data")]))
for entry in diagnosis.get("unmatched", []):
    if entry.get("cause") == "gate: a clock gate":
        kind = "added_gate" if entry["design"] == "golden" else "removed_gate"
    else:
        kind = "added" if entry["design"] == "golden" else "removed"
    rows.append((kind, entry["register"]))
named = {register for kind, register in rows}
for register in sorted(reached - named):
    rows.append(("changed", register))

with open(args.out, "w") as out:
    out.write("# generated by tools/eco_compare.py: kind register\n")
    for kind, register in sorted(rows):
        out.write(f"{kind} {register}\n")
counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in ("changed", "added", "removed", "added_gate", "removed_gate")}
print("eco_compare: " + ", ".join(f"{counts[kind]} {kind}" for kind in counts))
