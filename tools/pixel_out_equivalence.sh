#!/usr/bin/env bash
# ============================================================================
# pixel_out_equivalence.sh
# Sequential equivalence of mpr_pixel_out against a reference unit
# ============================================================================

# Usage: pixel_out_equivalence.sh [--without-bit16] REFERENCE CANDIDATE WORK
#
# eqcheck runs in mode reset with free registers: from a core reset on, with
# scan_en held at 0 as in func, every output of the candidate must equal the
# reference's at every clk edge, for any inputs. The registers need not pair
# up, because release 2.0 and later take a transfer into the line count one
# edge later than release 1.2. --without-bit16 compares both units through
# tests/formal/pixel_out_without_bit16.v, which leaves out lines_out[12].
# Only exit status 0 with the verdict EQUIVALENT is a pass, so a proof that
# ends with no answer fails.

set -euo pipefail

without_bit16=0
if [ "${1:-}" = --without-bit16 ]; then
    without_bit16=1
    shift
fi
[ $# -eq 3 ] || { echo "usage: pixel_out_equivalence.sh [--without-bit16] REFERENCE CANDIDATE WORK" >&2; exit 1; }

reference=$1
candidate=$2
work_dir=$3
here=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
gate=$here/rtl/mpr_clock_gate.v
wrapper=$here/tests/formal/pixel_out_without_bit16.v
lib=$(readlink -f "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-900}

if [ $without_bit16 = 1 ]; then
    outputs=32
    title="$candidate against $reference, lines_out[12] left out"
else
    outputs=33
    title="$candidate against $reference"
fi

# eqcheck starts more solver threads than --threads asks for, about ten at
# its peak. Pin this script and its children to that many processors, so
# that a run takes no more cores than the project allows.
cpus=$(python3 -c "import os; print(','.join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:$threads]))")
taskset -pc "$cpus" $$ > /dev/null

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work_dir"
work=$(readlink -f "$work_dir")
rm -rf "$work/in" "$work"/*.log "$work"/*.json "$work"/*.out
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Synthesis and proof, one plane at a time
# ----------------------------------------------------------------------------

status=0
for plane in 0 1; do
    for side in golden candidate; do
        if [ "$side" = golden ]; then
            source_file=$reference
        else
            source_file=$candidate
        fi
        [ -f "$source_file" ] || { echo "pixel_out_equivalence: FAIL, no file $source_file"; exit 1; }
        module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$source_file" | head -n 1)
        [ -n "$module" ] || { echo "pixel_out_equivalence: FAIL, no module in $source_file"; exit 1; }

        unit=$work/in/${side}_$plane.sv
        sed "s/parameter PLANE = 0/parameter PLANE = $plane/" "$source_file" > "$unit"
        grep -q "parameter PLANE = $plane" "$unit" \
            || { echo "pixel_out_equivalence: FAIL, no PLANE parameter in $source_file"; exit 1; }
        sources=("$unit" "$gate")
        if [ $without_bit16 = 1 ]; then
            sed -i "s/^module $module\b/module pixel_out_unit/" "$unit"
            module=pixel_out_without_bit16
            sources+=("$wrapper")
        fi
        if [ "$side" = golden ]; then
            golden_top=$module
        else
            candidate_top=$module
        fi

        gatesyn --top "$module" --lib "$lib" --threads "$threads" --same-polarity \
            -o "$work/in/${side}_${plane}_syn.v" "${sources[@]}" \
            > "$work/synth_${side}_$plane.log" 2>&1 \
            || { echo "pixel_out_equivalence: FAIL, synthesis of $source_file plane $plane, see $work/synth_${side}_$plane.log"; exit 1; }
    done

    result=0
    (cd "$work" && eqcheck "in/golden_${plane}_syn.v" "in/candidate_${plane}_syn.v" \
        --top "$golden_top" --top2 "$candidate_top" --lib "$lib" \
        --mode reset --reset rst_n=0 --reset-cycles 2 --clock clk --const scan_en=0 \
        --report "report_$plane.json" --log "eqcheck_$plane.log" --threads "$threads" --wall "$wall" \
        > "eqcheck_$plane.out" 2>&1) || result=$?
    verdict=$(grep -m1 -E '^[A-Z-]+ \(mode' "$work/eqcheck_$plane.out" || echo "no verdict")

    # Both designs must show every output that is meant to be compared
    counted=$(grep -cE "^ *(golden|candidate): .* with $outputs outputs," "$work/eqcheck_$plane.out" || true)
    if [ "$result" -eq 0 ] && [[ $verdict == EQUIVALENT* ]] && [ "$counted" -eq 2 ]; then
        echo "pixel_out_equivalence: $title, plane $plane pass, $verdict, $(grep -m1 'candidate:' "$work/eqcheck_$plane.out" | sed 's/^ *//')"
    elif [ "$result" -eq 0 ] && [[ $verdict == EQUIVALENT* ]]; then
        echo "pixel_out_equivalence: $title, plane $plane FAIL, not $outputs outputs on both sides, see $work/eqcheck_$plane.out"
        status=1
    else
        echo "pixel_out_equivalence: $title, plane $plane FAIL, exit $result, $verdict, see $work/eqcheck_$plane.out"
        status=1
    fi
done
exit $status
