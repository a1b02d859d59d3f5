#!/bin/bash
# usage, from the project root, with the simulator command in SIMULATE:
#   tests/lanes2/run.sh OUT_DIR
# LANES2_SOURCES names the derivative's patched sources (build/bsu2/src).
set -u
cd "$(dirname "$0")/../.."
bench="lanes2 bench"
source tests/lib/bench.sh

take_out_dir "tests/lanes2/run.sh OUT_DIR" "$@"
sources=${LANES2_SOURCES:-build/bsu2/src}
period=7.5
time_limit=300
bound=320
spacing=1280
short_spacing=768
growth=256
design_line="design: 2 lanes of 512-word memories, frames of 1024 cycles, monopulse samples at least $spacing cycles apart"

# tools and inputs
check_tools "$sources" python3
for file in tb/bsu_mbist_fault.sv tb/bsu_band_load_check.sv tb/data/frame_1024/latency_inertial.hex \
  tb/data/frame_1024/latency_propagation.hex tb/data/frame_1024/mbist.hex tb/data/frame_1024/band_change.hex; do
  [ -s "$sources/$file" ] || fail "$sources/$file is missing"
done

rm -rf "$out"
mkdir -p "$out"

# kit models of the design's macros, the design and the bench
write_file_list "$sources" "$sources/rtl" "$out/files.f"
{ cat "$out/files.f"; echo "$sources/tb/bsu_mbist_fault.sv"; } > "$out/fault.f"
{ cat "$out/files.f"; echo "$sources/tb/bsu_band_load_check.sv"; } > "$out/load.f"

# The band load check prints its verdict after BENCH PASS, so this bench
# looks for BENCH PASS anywhere in the log.
passed() {
  [ "$2" -eq 0 ] && grep -qx "BENCH PASS" "$1" && ! grep -qE "$error_pattern" "$1"
}

# numbers of the log's latency line for the given spacing
latencies() {
  sed -n "s/^samples $2 cycles apart, latency \([0-9 ]*\) cycles.*/\1/p" "$1"
}

report() {
  if [ "$1" = PASS ]; then
    printf 'PASS %s\n' "$2"
  else
    printf 'FAIL %s, see %s\n' "$2" "$3"
    count_failure "$3"
  fi
}

# Samples exactly the minimum spacing apart, each behind an increment at another phase of the engine's
# programs: twelve counted samples, every one within the bound.
simulate latency_inertial "$out/files.f" "$sources" +test=latency_inertial
status=$?
log=$out/latency_inertial.log
read -r -a values <<< "$(latencies "$log" "$spacing")"
if passed "$log" "$status" && grep -qx "$design_line" "$log" && [ "${#values[@]}" -eq 12 ] &&
   printf '%s\n' "${values[@]}" | awk -v bound="$bound" '$1 > bound { bad = 1 } END { exit bad }'; then
  report PASS "samples $spacing cycles apart: latency ${values[*]} cycles, bound $bound"
else
  report FAIL "samples $spacing cycles apart" "$log"
fi

# Samples closer than that wait for the frame that the measurement before them started. The first of four
# keeps the bound, and each later one exceeds it by growing exactly a frame less the spacing.
simulate latency_propagation "$out/files.f" "$sources" +test=latency_propagation
status=$?
log=$out/latency_propagation.log
read -r -a values <<< "$(latencies "$log" "$short_spacing")"
if passed "$log" "$status" && grep -qx "$design_line" "$log" && [ "${#values[@]}" -eq 4 ] &&
   [ "${values[0]}" -le "$bound" ] &&
   printf '%s\n' "${values[@]}" | awk -v growth="$growth" -v bound="$bound" \
     'NR > 1 && ($1 != last + growth || $1 <= bound) { bad = 1 } { last = $1 } END { exit bad }'; then
  report PASS "samples $short_spacing cycles apart: latency ${values[*]} cycles, $growth more with each sample"
else
  report FAIL "samples $short_spacing cycles apart" "$log"
fi

# A read bit stuck at 1 in one macro during the memory test sets its flag alone, in mbist_fail and in
# STATUS bits 15:8, in each of the run's seven tests: pos0 and pos1 bits 0 and 1, trim0 and trim1 bits 4
# and 5. The macros of lanes 2 and 3 are absent, and their flags must read 0.
for fault in pos0:01 pos1:02 trim0:10 trim1:20 pos2:00 trim3:00; do
  macro=${fault%:*}
  flags=${fault#*:}
  simulate "mbist_$macro" "$out/fault.f" "$sources" +test=mbist +seed=1 "+mbist_fault=$macro"
  status=$?
  log=$out/mbist_$macro.log
  tests=$(grep -c "^memory test of [0-9]* cycles: mbist_fail 0x$flags, STATUS 0x0000${flags}08\$" "$log")
  if passed "$log" "$status" && [ "$tests" -eq 7 ] && [ "$(grep -c '^memory test of ' "$log")" -eq 7 ]; then
    report PASS "memory test with $macro held wrong: mbist_fail 0x$flags in 7 tests"
  else
    report FAIL "memory test with $macro held wrong" "$log"
  fi
done

# the same bench without the fault model must miss the flag
simulate mbist_unfaulted "$out/files.f" "$sources" +test=mbist +seed=1 +mbist_fault=trim1
status=$?
log=$out/mbist_unfaulted.log
if [ "$status" -ne 0 ] && grep -q "memory test fail flags 0x00, expected 0x20" "$log"; then
  report PASS "the bench rejects clear flags where it expects trim1's"
else
  report FAIL "the bench took clear flags where it expects trim1's" "$log"
fi

# band settings bank loads at two lanes
simulate band_change "$out/load.f" "$sources" +test=band_change +seed=1
status=$?
log=$out/band_change.log
if passed "$log" "$status" && grep -qx "band load check: PASS" "$log" &&
   grep -q "^band load check: [0-9]* frame starts, [1-9][0-9]* bank loads checked in 2 lanes" "$log"; then
  report PASS "band settings bank loads: $(sed -n 's/^band load check: \([0-9]* frame starts, [0-9]* bank loads\).*/\1/p' "$log")"
else
  report FAIL "band settings bank loads" "$log"
fi

[ "$failed" -eq 0 ] || fail "$failed of 10 checks"
echo "lanes2 bench: PASS"
