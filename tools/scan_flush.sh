#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh
# Scan flush simulation of a stitched layout
# ============================================================================

# Arguments: layout database (.odb) or netlist (.v), chain table of the
# stitch (scan_chains.txt), work folder. Only exit status 0 is a pass.

set -euo pipefail

layout=$1
chain_table=$2
work_dir=$3

top=chaves_mpr
sim=${SIM_RUN:?the simulator command comes from the Makefile}
pnr=${PNR_RUN:?the layout command comes from the Makefile}
threads=${SIM_THREADS:-2}
seed=${SIM_SEED:-1}
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_cell=RM_IHPSG13_2P_512x16_c2_bm_bist

mkdir -p "$work_dir"
work=$(readlink -f "$work_dir")
rm -f "$work/netlist.v" "$work/flush.log"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

case $layout in
    *.odb)
        cat > "$work/write_netlist.tcl" <<EOF
read_db $(readlink -f "$layout")
write_verilog $work/netlist.v
EOF
        $pnr "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
        ;;
    *.v)
        cp "$layout" "$work/netlist.v"
        ;;
    *)
        echo "run_flush.sh: $layout is neither .odb nor .v" >&2
        exit 5
        ;;
esac

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# Every scan flop must sit on a chain, so the lengths of the table add up to
# the scan flops of the netlist
plusargs=()
total=0
while read -r chain clock flops _; do
    plusargs+=("+length$chain=$flops")
    total=$((total + flops))
done < <(grep -v '^#' "$chain_table")

scan_flops=$(grep -cE '^\s*sg13g2_sdf' "$work/netlist.v" || true)
if [ "${#plusargs[@]}" -ne 8 ] || [ "$total" -ne "$scan_flops" ]; then
    echo "run_flush.sh: ${#plusargs[@]} chains of $total flops in $chain_table, $scan_flops scan flops in the netlist" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The kit's cell and SRAM models are read where they are installed
status=0
"$sim" sim -nospecify --threads "$threads" --seed "$seed" --top scan_flush_tb \
    "$here/../tests/scan/scan_flush_tb.sv" "$work/netlist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/$sram_cell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "${plusargs[@]}" > "$work/flush.log" 2>&1 || status=$?

grep '^scan_flush:' "$work/flush.log" || tail -n 20 "$work/flush.log"
if [ "$status" -ne 0 ] || ! grep -q '^scan_flush: all 8 chains passed' "$work/flush.log"; then
    echo "run_flush.sh: flush failed (status $status), see $work/flush.log" >&2
    exit 1
fi
