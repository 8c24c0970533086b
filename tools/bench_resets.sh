#!/usr/bin/env bash
# ============================================================================
# bench_resets.sh
# Builds and runs the reset testbench under Poppy
# ============================================================================

# Arguments: RTL folder and output folder. Every run goes ahead after a
# failure. A run passes only with exit status 0, no BENCH FAIL line and
# BENCH PASS as its last BENCH line.

set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: bench_resets.sh RTL_DIR OUT_DIR" >&2
    exit 2
fi

rtl_dir=$1
out_dir=$2
here=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
sim=${SIM_RUN:-poppy}
top=chaves_mpr_resets_tb
tests=(enable_no_commit core_reset_access port_reset_ack)

# A hung simulator is stopped after this many seconds, and its run fails
run_limit=120

mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)
rm -rf "${out_dir:?}"/build.log "${out_dir:?}"/runs.txt "${tests[@]/#/$out_dir/}"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

build_error=""
shopt -s nullglob
rtl_files=("$rtl_dir"/*.v)
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$here/checks/power_cells.v"
    "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

if [ -z "${PDK_ROOT:-}" ]; then
    build_error="PDK_ROOT is not set"
elif [ ${#rtl_files[@]} -eq 0 ]; then
    build_error="no RTL in $rtl_dir"
elif ! command -v "$sim" > /dev/null; then
    build_error="no $sim command"
fi
for model in "${models[@]}"; do
    [ -f "$model" ] || build_error=${build_error:-"missing model $model"}
done

# The kit's SRAM models are read in place, with their functional view
files=$out_dir/files.f
{
    echo "-DFUNCTIONAL"
    printf '%s\n' "${models[@]}"
    printf '%s\n' "${rtl_files[@]}"
    echo "$here/tb/$top.sv"
} > "$files"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if [ -z "$build_error" ]; then
    if ! "$sim" sim -f "$files" --timescale 1ns/1ps --top "$top" --lint-only \
            --build-threads 4 > "$out_dir/build.log" 2>&1; then
        build_error="the bench did not build, see $out_dir/build.log"
    fi
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One row a run: test, run name, simulator options. The power-up part runs
# in four states and from random two-state starts of the block, so that an
# uninitialised working copy shows as a real frame.
runs=(
    "enable_no_commit four_state_power_up   --seed 1 +part=power_up"
    "enable_no_commit four_state_core_reset --seed 1 +part=core_reset"
)
for seed in 1 2 3; do
    two_state="--seed $seed --two-state=random:$seed --two-state-module chaves_mpr"
    runs+=("enable_no_commit two_state_${seed}_power_up   $two_state +part=power_up")
    runs+=("enable_no_commit two_state_${seed}_core_reset $two_state +part=core_reset")
done
for seed in 1 2 3 4; do
    runs+=("core_reset_access seed_$seed --seed $seed")
done
for seed in 1 2 3; do
    runs+=("port_reset_ack seed_$seed --seed $seed")
done

# Verdict of one run: "pass", or the reason it failed
verdict() {
    local log=$1
    local status=$2
    local last
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ -z "$last" ]; then
        echo "no BENCH line, exit $status"
    elif [ "$last" = "BENCH PASS" ]; then
        if grep -q '^BENCH FAIL' "$log"; then
            echo "BENCH FAIL lines before BENCH PASS"
        elif [ "$status" -ne 0 ]; then
            echo "exit $status after BENCH PASS"
        else
            echo pass
        fi
    elif echo "$last" | grep -qE '(errors|watchdog at [0-9]+ ns)$'; then
        echo "${last#BENCH FAIL * }"
    else
        echo "ended without its final line, exit $status"
    fi
}

# ----------------------------------------------------------------------------
# A build that fails fails every test
# ----------------------------------------------------------------------------

if [ -n "$build_error" ]; then
    echo "bench_resets: build FAIL ($build_error)"
    for test in "${tests[@]}"; do
        echo "bench_resets: $test FAIL (not run, no build)"
    done
    echo "bench_resets: 0 passed, ${#tests[@]} failed"
    exit 1
fi

declare -A test_runs
declare -A test_failed
declare -A test_reasons

for row in "${runs[@]}"; do
    read -r test name options <<< "$row"
    test_runs[$test]=$(( ${test_runs[$test]:-0} + 1 ))
    mkdir -p "$out_dir/$test"
    log=$out_dir/$test/$name.log

    # shellcheck disable=SC2086
    timeout "$run_limit" "$sim" sim -f "$files" --timescale 1ns/1ps --top "$top" \
        --threads 1 --build-threads 4 $options +test="$test" > "$log" 2>&1
    status=$?
    result=$(verdict "$log" "$status")

    echo "$test $name: $result" >> "$out_dir/runs.txt"
    if [ "$result" != pass ]; then
        # The first failing run of a test also gives its first failure
        if [ -z "${test_failed[$test]:-}" ]; then
            first=$(grep -m 1 '^BENCH FAIL' "$log" | sed -E 's/^BENCH FAIL [a-z_]+: ([0-9.]+ ns: )?//')
            [ -n "$first" ] && [ "$first" != "$result" ] && result="$result, first: $first"
        fi
        test_failed[$test]=$(( ${test_failed[$test]:-0} + 1 ))
        test_reasons[$test]="${test_reasons[$test]:+${test_reasons[$test]}; }$name: $result"
    fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
for test in "${tests[@]}"; do
    if [ -z "${test_failed[$test]:-}" ]; then
        echo "bench_resets: $test pass"
        passed=$((passed + 1))
    else
        echo "bench_resets: $test FAIL (${test_failed[$test]} of ${test_runs[$test]} runs: ${test_reasons[$test]})"
        failed=$((failed + 1))
    fi
done
echo "bench_resets: $passed passed, $failed failed"

[ $failed -eq 0 ]
