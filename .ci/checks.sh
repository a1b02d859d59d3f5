#!/usr/bin/env bash
# each step runs even when an earlier one failed; the summary line counts them
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -30 "$log"
    fi
}

# tools that the checks need
step tools tools/check_tools.sh

# reference model and unit benches
step model make model-test
step unit_engine tests/engine/run.sh
step unit_datapath tests/datapath/run.sh
step unit_control tests/control/run.sh

# sign-off of the sources
step function_signoff signoff run signoff/bsu.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# testbench in both simulators
step bench make bench

# release 1.1: lock, design and bench of the patched copy
step eco_sources make eco-sources eco-design
step eco_signoff signoff run signoff/bsu_band_eco.toml --only lock,design,bench --out build/ci/eco

# release 1.2: lock, design and bench of the 150 MHz grade (release 1.1's bench with the frame-follow
# correction), the bank load check with its bad copy, and the correction's band_change trials with a bad end
step grade make grade-ci
step band_load make band-load-check band-load-check-bad
step band_change make band-change-lead band-change-lead-bad

# release 1.3: lock, design and bench of the regeneration-ceiling ECO, and its bench against release 1.2's RTL
step regen make regen-ci
step regen_bench make regen-bench regen-bench-old

# trial flow to global placement, its checks, equivalence and early sign-off
step flow make flow-ci
step defaults make defaults test-defaults

# scan shift through every chain and known outputs after reset, each with its rejected bad input
step x_check make x-check test-x-check
step scan_check make scan-check test-scan-check

echo
for name in "${failed_steps[@]}"; do
    echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
