#!/usr/bin/env bash
# ============================================================================
# pixel_out_faults.sh
# Bad copies of mpr_pixel_out that check-pixel-out must refuse
# ============================================================================

# Usage: pixel_out_faults.sh UNIT WORK
#
# Each tests/formal/pixel_out_*.patch is applied to a copy of UNIT,
# and make check-pixel-out runs on the copy. The patch's own lines
# 'refused: REFERENCE' name the proofs that must end NOT-EQUIVALENT on both
# planes, and 'passed: REFERENCE' those that must still pass. make must exit
# nonzero for every patch. A last run on UNIT itself, with a wall budget of
# 2 s, must fail on a proof that ends with no answer.

set -euo pipefail

unit=$1
work_dir=$2
here=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)

cd "$here"
mkdir -p "$work_dir"
work=$(readlink -f "$work_dir")
patches=(tests/formal/pixel_out_*.patch)
[ -f "${patches[0]}" ] || { echo "pixel_out_faults: FAIL, no tests/formal/pixel_out_*.patch"; exit 1; }

status=0
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    copy=$work/$name/mpr_pixel_out.v
    cp "$unit" "$copy"
    patch -s "$copy" < "$patch_file" \
        || { echo "pixel_out_faults: $name FAIL, the patch does not apply to $unit"; status=1; continue; }

    result=0
    make --no-print-directory check-pixel-out PIXEL_OUT_RTL="$copy" \
        PIXEL_OUT_DIR="$work/$name/proofs" > "$work/$name/make.out" 2>&1 || result=$?
    grep '^pixel_out_equivalence:' "$work/$name/make.out" | sed "s|$work/||g" || true

    fault=ok
    [ "$result" -ne 0 ] || fault="make exits 0"
    while read -r expectation reference; do
        for plane in 0 1; do
            line=$(grep -m1 -E "against $reference(,| ).*plane $plane " "$work/$name/make.out" || true)
            case $expectation in
                refused:) [[ $line == *"FAIL, exit 1, NOT-EQUIVALENT"* ]] || fault="$reference plane $plane not NOT-EQUIVALENT" ;;
                passed:)  [[ $line == *"plane $plane pass, EQUIVALENT"* ]] || fault="$reference plane $plane does not pass" ;;
            esac
        done
    done < <(grep -E '^(refused|passed): ' "$patch_file")
    grep -q '^refused: ' "$patch_file" || fault="no 'refused:' line in $patch_file"

    if [ "$fault" = ok ]; then
        echo "pixel_out_faults: $name refused as expected, make exit $result"
    else
        echo "pixel_out_faults: $name FAIL, $fault, see $work/$name/make.out"
        status=1
    fi
done

# An undecided proof must fail too
name=undecided
rm -rf "$work/$name"
mkdir -p "$work/$name"
result=0
EQUIV_WALL=2 make --no-print-directory check-pixel-out PIXEL_OUT_RTL="$unit" \
    PIXEL_OUT_DIR="$work/$name/proofs" > "$work/$name/make.out" 2>&1 || result=$?
grep '^pixel_out_equivalence:' "$work/$name/make.out" | sed "s|$work/||g" || true
if [ "$result" -ne 0 ] && grep -q 'FAIL, exit 2, INCONCLUSIVE' "$work/$name/make.out" \
    && ! grep -q 'NOT-EQUIVALENT' "$work/$name/make.out"; then
    echo "pixel_out_faults: $name refused as expected, make exit $result"
else
    echo "pixel_out_faults: $name FAIL, no INCONCLUSIVE proof that fails, see $work/$name/make.out"
    status=1
fi

exit $status
