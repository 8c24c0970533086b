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
