#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=""

run_step() {
    local name="$1"
    shift
    echo "ci: $name"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED after $((SECONDS - started)) s"
    fi
}

# check that a sign-off run ends without FAIL
signoff_verdict() {
    local log="$1"
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

run_step function signoff_verdict build/ci/function.log signoff/autonoe_pre.toml \
    --only lock,design,bench,mutants,coverage --out build/ci/function -j "$threads"
run_step bench_periods make bench_periods BENCH_JOBS="$threads"
run_step formal make formal
run_step placement make place THREADS="$threads"
run_step floorplan_check make check THREADS="$threads"
run_step bad_inputs make bad_inputs_early THREADS="$threads"
run_step equivalence make equiv THREADS="$threads"
run_step early make early THREADS="$threads"

# The compact outline, from the same netlist and settings
run_step compact_placement make VARIANT=compact place THREADS="$threads"
run_step compact_floorplan_check make VARIANT=compact check THREADS="$threads"
run_step compact_bad_inputs make VARIANT=compact bad_inputs_early THREADS="$threads"
run_step compact_equivalence make VARIANT=compact equiv THREADS="$threads"
run_step compact_early make VARIANT=compact early THREADS="$threads"

# The 1.25 GHz speed grade, from its own design description
run_step fast_function signoff_verdict build/ci/fast_function.log signoff/autonoe_pre_fast.toml \
    --only lock,design,bench,mutants,coverage --out build/ci/fast_function -j "$threads"
run_step fast_bench_periods make VARIANT=fast bench_periods BENCH_JOBS="$threads"
run_step fast_placement make VARIANT=fast place THREADS="$threads"
run_step fast_floorplan_check make VARIANT=fast check THREADS="$threads"
run_step fast_bad_inputs make VARIANT=fast bad_inputs_early THREADS="$threads"
run_step fast_equivalence make VARIANT=fast equiv THREADS="$threads"
run_step fast_early make VARIANT=fast early THREADS="$threads"

[ -z "$failures" ] || echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
