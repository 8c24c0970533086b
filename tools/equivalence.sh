#!/usr/bin/env bash
# ============================================================================
# equivalence.sh
# eqcheck job for a netlist or layout against the RTL
# ============================================================================

# Arguments: netlist (.v) or layout database (.odb), synthesis stages folder,
# work folder, RTL files. Only exit status 0 is a pass.

set -euo pipefail

candidate=$1
stages=$2
work_dir=$3
shift 3
rtl_files=("$@")

top=chaves_mpr
threads=${EQUIV_THREADS:-4}
wall_seconds=${EQUIV_WALL_SECONDS:-2400}
kit=$(readlink -f "$PDK_ROOT/ihp-sg13g2/libs.ref")
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved folder with every input one level below
mkdir -p "$work_dir"
work=$(readlink -f "$work_dir")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Candidate netlist
# ----------------------------------------------------------------------------

case $candidate in
    *.odb)
        cat > "$work/in/write_netlist.tcl" <<EOF
read_db $(readlink -f "$candidate")
write_verilog $work/in/candidate.v
EOF
        laypnr -threads "$threads" -no_splash -exit "$work/in/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
        ;;
    *.v)
        cp "$candidate" "$work/in/candidate.v"
        ;;
    *)
        echo "equivalence.sh: $candidate is neither .v nor .odb" >&2
        exit 5
        ;;
esac

# Once the chains are stitched, each scan output carries the last flop of
# its chain where the RTL ties it low. The scan outputs therefore come off
# the copy of the netlist and off the reference alike, and the job holds
# scan_en at 0, which closes every scan multiplexer.
python3 - "$work/in/candidate.v" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
kept = ", ".join(p for p in ports if p != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("equivalence.sh: no single scan_out declaration in " + source)
open(target, "w").write(text)
EOF

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --threads "$threads" --findings "$work/in/ref.found" -o "$work/in/ref.v" "${rtl_files[@]}" \
    > "$work/reference.log" 2>&1

cp -r "$stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Spare flops of a metal-only patch
# ----------------------------------------------------------------------------

# A metal-only patch builds a register of the RTL from spare flops and a
# spare clock gate, which keep their spare names, and eqcheck found no
# partner for them by behaviour. EQUIV_SPARE_MAP names each such register by
# its spare group, as GROUP:REGISTER:GATE. The flop of group GROUP whose D is
# the patch's net eco_GROUP_next_B holds bit B, and the gate whose GATE is
# eco_GROUP_enable clocks them. The copy of the netlist then gives each flop,
# its Q net and the gate the names that synthesis gives the RTL's register
# and gate. Only names change: the script stops unless a new name is absent
# from the netlist, every bit of the register is found once, and the copy
# turns back into the netlist when the names are put back.
if [[ -n ${EQUIV_SPARE_MAP:-} ]]; then
    python3 - "$work/in/net.v" "$work/in/stages/ladder.txt" $EQUIV_SPARE_MAP > "$work/spare_names.txt" <<'EOF'
import re
import sys

netlist, ladder, *entries = sys.argv[1:]
text = open(netlist).read()
instances = {}
for line in open(ladder):
    fields = line.rstrip("\n").split("\t")
    if len(fields) >= 5 and fields[1] == "kept":
        instances[fields[0]] = fields[2]
renames = {}
groups = []
for entry in entries:
    group, register, gate_name = entry.split(":")
    if any(group == seen[0] or register == seen[1] for seen in groups):
        sys.exit("equivalence.sh: %s or %s is named twice" % (group, register))
    groups.append((group, register))
    bits = sorted(source for source in instances if source.startswith(register + "["))
    if not bits:
        sys.exit("equivalence.sh: synthesis keeps no bit of " + register)
    found = {}
    pattern = r"\b(spare_%s_flop_\d+)\s*\((.*?)\);" % re.escape(group)
    for match in re.finditer(pattern, text, re.S):
        data = re.search(r"\.D\(\s*eco_%s_next_(\d+)\s*\)" % re.escape(group), match.group(2))
        if not data:
            continue
        source = "%s[%s]" % (register, data.group(1))
        if source in found:
            sys.exit("equivalence.sh: two spare flops of %s hold %s" % (group, source))
        output = re.search(r"\.Q\(\s*([A-Za-z_][\w$]*)\s*\)", match.group(2))
        if not output:
            sys.exit("equivalence.sh: %s has no plain Q net" % match.group(1))
        found[source] = (match.group(1), output.group(1))
    if sorted(found) != bits:
        sys.exit("equivalence.sh: the spare flops of %s hold %s, synthesis keeps %s"
                 % (group, ", ".join(sorted(found)) or "nothing", ", ".join(bits)))
    for source, (flop, net) in found.items():
        renames[flop] = instances[source]
        renames[net] = source
    gates = re.findall(r"\b(spare_%s_gate_\d+)\s*\([^;]*?\.GATE\(\s*eco_%s_enable\s*\)"
                       % (re.escape(group), re.escape(group)), text, re.S)
    if len(gates) != 1:
        sys.exit("equivalence.sh: %d spare gates of %s take eco_%s_enable" % (len(gates), group, group))
    renames[gates[0]] = gate_name
for old, new in renames.items():
    if ("\\" + new + " ") in text or re.search(r"(?<![\w$\\])" + re.escape(new) + r"(?![\w$])", text):
        sys.exit("equivalence.sh: the netlist already has the name " + new)
forward = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, sorted(renames, key=len, reverse=True))) + r")(?![\w$])")
renamed = forward.sub(lambda match: "\\" + renames[match.group(1)] + " ", text)
backward = {"\\" + new + " ": old for old, new in renames.items()}
restored = re.compile("|".join(map(re.escape, sorted(backward, key=len, reverse=True)))).sub(
    lambda match: backward[match.group(0)], renamed)
if restored != text:
    sys.exit("equivalence.sh: the renamed copy does not turn back into the netlist")
open(netlist, "w").write(renamed)
for old in sorted(renames):
    print(old, renames[old])
EOF
    echo "equivalence.sh: $(wc -l < "$work/spare_names.txt") spare names replaced (spare_names.txt)"
fi

# Values that the RTL leaves open (x, undriven, full or parallel case) may
# take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Two asynchronous clocks need control_rule off, so glitches and crossings
# are left to the crossing check of sign-off
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'reg_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 5 eqcheck.out
exit $status
