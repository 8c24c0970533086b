#!/usr/bin/env bash
# ============================================================================
# pixel_out_equivalence.sh
# Sequential equivalence of mpr_pixel_out against release 1.2's
# ============================================================================

# Arguments: candidate RTL file (rtl/mpr_pixel_out.v), work folder. Each
# design is synthesized alone with gatesyn, registers kept in polarity, and
# eqcheck compares them in mode reset: from a core reset on, with scan_en
# held at 0 as in func, every output of the candidate must equal release
# 1.2's at every clk edge, for any inputs. The registers need not pair up,
# since the candidate takes a transfer into its line count one edge later.
# Both planes are compared (PLANE 0 and 1). Only exit status 0 is a pass.

set -euo pipefail

candidate=$1
work_dir=$2
here=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
golden=$here/tests/formal/mpr_pixel_out_r12.v
gate=$here/rtl/mpr_clock_gate.v
lib=$(readlink -f "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
threads=${EQUIV_THREADS:-4}

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work_dir"
work=$(readlink -f "$work_dir")
rm -rf "$work/in" "$work"/*.log "$work"/*.json
mkdir -p "$work/in"

status=0
for plane in 0 1; do
    for side in golden candidate; do
        if [ "$side" = golden ]; then
            source_file=$golden
            module=mpr_pixel_out_r12
        else
            source_file=$candidate
            module=mpr_pixel_out
        fi
        sed "s/parameter PLANE = 0/parameter PLANE = $plane/" "$source_file" > "$work/in/${side}_$plane.sv"
        grep -q "parameter PLANE = $plane" "$work/in/${side}_$plane.sv" \
            || { echo "pixel_out_equivalence: no PLANE parameter in $source_file" >&2; exit 1; }
        gatesyn --top "$module" --lib "$lib" --threads "$threads" --same-polarity \
            -o "$work/in/${side}_${plane}_syn.v" "$work/in/${side}_$plane.sv" "$gate" \
            > "$work/synth_${side}_$plane.log" 2>&1 \
            || { echo "pixel_out_equivalence: FAIL, synthesis of $side plane $plane, see $work/synth_${side}_$plane.log"; exit 1; }
    done
    result=0
    (cd "$work" && eqcheck "in/golden_${plane}_syn.v" "in/candidate_${plane}_syn.v" \
        --top mpr_pixel_out_r12 --top2 mpr_pixel_out --lib "$lib" \
        --mode reset --reset rst_n=0 --reset-cycles 2 --clock clk --const scan_en=0 \
        --report "report_$plane.json" --log "eqcheck_$plane.log" --threads "$threads" --wall 900 \
        > "eqcheck_$plane.out" 2>&1) || result=$?
    verdict=$(grep -m1 -E '^[A-Z-]+ \(mode' "$work/eqcheck_$plane.out" || echo "no verdict")
    if [ "$result" -eq 0 ] && [[ $verdict == EQUIVALENT* ]]; then
        echo "pixel_out_equivalence: plane $plane pass, $verdict, $(grep -m1 'candidate:' "$work/eqcheck_$plane.out" | sed 's/^ *//')"
    else
        echo "pixel_out_equivalence: plane $plane FAIL, exit $result, $verdict, see $work/eqcheck_$plane.out"
        status=1
    fi
done
exit $status
