#!/usr/bin/env bash
# Every landing: models' tests, the grade, function sign-off, the flow through global placement, early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# signoff exits 0 on PARTIAL and OPEN and 1 on FAIL; its last line is the verdict
signoff_step() {
    signoff run signoff/dfa_engine.toml -j "$jobs" "$@"
    local status=$?
    return $status
}

step reference-model make test-model
step cases make check-cases check-bench-cases check-bench-runs
step grade make check-grade
step own-checks make check-own-selftest
step function signoff_step --only lock,design,bench,coverage,mutants --out "$out/function"
step flow make place_global
step early signoff_step --early build/dfa_engine/3_1_place_global.odb --out "$out/early"
step floorplan make check-floorplan
step flow-stops make check-flow-stops

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
