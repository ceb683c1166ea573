#!/bin/bash
# The CI sequence: every step runs, each is reported, and the last line counts
# them. A step that cannot run counts as failed.
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# Model and unit benches
step model python3 -m pytest -q model/test_model.py
for runner in tests/unit/run_*.sh; do
    unit=$(basename "$runner" .sh)
    step "${unit#run_}" bash "$runner"
done
step fourstate bash tests/fourstate/run.sh --selftest
step power-activity make power-activity
step eco-unit bash tests/eco/run.sh
step eco-stage7 bash tests/eco/stage7/run.sh --selftest

# Rounding change, top-level bench
step eco-rtl make eco-rtl
step eco-signoff signoff run signoff/txdfe_eco.toml --only lock,design,bench \
    -j "$threads" --out "$out/signoff-eco"
step eco-frozen-bench python3 tests/eco/frozen_bench.py --selftest
step eco-fourstate env DESIGN=eco/design.json bash tests/fourstate/run.sh --selftest

# Sign-off's function checks on the RTL
step signoff-function signoff run signoff/txdfe.toml --only lock,design,bench,coverage,mutants \
    -j "$threads" --out "$out/signoff-function"

# Flow through placement, sign-off's early checks and the project's own checks
step flow make place THREADS="$threads"
step signoff-early make early THREADS="$threads"
step check-floorplan make check-floorplan THREADS="$threads"
step test-check-floorplan make test-check-floorplan
step targets-synth make targets-synth THREADS="$threads"
step targets-floorplan make targets-floorplan THREADS="$threads"
step test-check-targets make test-check-targets
step eco-equiv make eco-synth eco-equiv eco-test-equiv THREADS="$threads"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps:$failures"
    exit 1
fi
