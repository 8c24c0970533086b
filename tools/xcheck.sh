#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset check of the RTL control outputs
# ============================================================================

# Arguments: RTL folder (default rtl) and work folder (default
# build/checks/xcheck). SIM_RUN names the four-state simulator.

set -euo pipefail

rtl_dir=${1:-rtl}
work_dir=${2:-build/checks/xcheck}
sim=${SIM_RUN:?SIM_RUN must name the four-state simulator}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "xcheck: FAIL, $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

shopt -s nullglob
rtl_files=("$rtl_dir"/*.v)
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL in $rtl_dir"

# Kit models are read in place as libraries, so only the cells in use load
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
library_args=()
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "missing kit model $model"
    library_args+=(-v "$model")
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

mkdir -p "$work_dir"
log=$work_dir/xcheck.log
status=0
$sim sim checks/xcheck_tb.sv "${rtl_files[@]}" "${library_args[@]}" -DFUNCTIONAL -nospecify \
    --top xcheck_tb --threads 1 --build-threads 2 --cache "$work_dir/cache" \
    > "$log" 2>&1 || status=$?

grep -E '^xcheck: .* is .* at [0-9.]+ ns$' "$log" | head -n 8 || true
figure=$(grep -E '^xcheck: [0-9]+ unknown samples' "$log" || true)
[ -n "$figure" ] || { tail -n 20 "$log"; fail "no result line in $log (exit $status)"; }
echo "$figure"
[ $status -eq 0 ] || fail "simulator exit $status, see $log"
grep -qx 'xcheck: pass' "$log" || fail "see $log"
echo "xcheck: pass"
