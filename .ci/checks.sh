#!/usr/bin/env bash
# each step runs even when an earlier one failed; the summary line counts them
# Steps in one lane run in order, and the lanes run side by side. Each lane's
# steps share sources or build folders, and no two lanes write the same ones.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log" 2>&1; then
        echo "PASS $name $((SECONDS - start))" > "build/ci/$name.result"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name $((SECONDS - start))" > "build/ci/$name.result"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -30 "$log" | sed "s/^/$name: /"
    fi
}

# tools that the checks need, and the patched sources that several lanes read
step tools tools/check_tools.sh
step sources make eco-sources eco-design grade-sources bsu2-sources bsu2-design lp-sources lp-design

# reference model, unit benches and the testbench in both simulators
lane_function() {
    step model make model-test
    step unit_engine tests/engine/run.sh
    step unit_datapath tests/datapath/run.sh
    step unit_control tests/control/run.sh
    step bench make bench
}

# sign-off of the sources of release 1.0 and of the two-lane derivative, the invariant that makes
# the derivative's surviving pipeline-enable mutant redundant and the proof on release 1.0's stall
# survivor, each with refuted claims
lane_signoff() {
    step function_signoff signoff run signoff/bsu.toml --only lock,design,bench,coverage,mutants --out build/ci/function
    step bsu2 make bsu2-ci
    step bsu2_wait2 make bsu2-wait2-invariant bsu2-wait2-invariant-bad
    step bsu2_survivors make bsu2-survivor-stall bsu2-survivor-proofs-bad
}

# releases 1.1 to 1.3 and the power recovery level: lock, design and bench of each patched copy, the bank load check with its bad copy,
# the correction's band_change trials with a bad end, and the regeneration-ceiling bench against release 1.2's RTL
lane_releases() {
    step eco_signoff signoff run signoff/bsu_band_eco.toml --only lock,design,bench --out build/ci/eco
    step grade make grade-ci
    step band_load make band-load-check band-load-check-bad
    step band_change make band-change-lead band-change-lead-bad
    step regen make regen-ci
    step regen_bench make regen-bench regen-bench-old
    step lp make lp-ci
}

# trial flows to global placement with their checks, equivalence and early sign-off: release 1.0, whose
# floorplan gives the derivative and the power recovery level their pins, and those two; scan shift
# through every chain and known outputs after reset, each with its rejected bad input, and the readers
# of the strict antenna report and of the power report
lane_flow() {
    step flow make flow-ci
    step bsu2_flow make bsu2-flow-ci
    step defaults make defaults test-defaults
    step x_check make x-check test-x-check
    step scan_check make scan-check test-scan-check
    step antenna_report make test-antenna-report
    step lp_flow make lp-flow-ci
    step power_groups make test-power-groups
}

lane_function &
lane_signoff &
lane_releases &
lane_flow &
wait

echo
passed=$(cat build/ci/*.result | grep -c '^PASS')
failed=$(cat build/ci/*.result | grep -c '^FAIL')
grep -h '^FAIL' build/ci/*.result | while read -r _ name _; do echo "failed step: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 26 ]
