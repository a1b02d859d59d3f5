#!/bin/bash
# usage, from the project root, with the simulator command in SIMULATE:
#   tests/band_change/run.sh OUT_DIR
# BAND_CHANGE_SOURCES names the patched copy of release 1.1 (build/eco/src), BAND_CHANGE_PATCH the bench
# changes to apply to it in turn (eco/tb_follow.patch, the frame-follow correction of the grade's bench).
set -u
cd "$(dirname "$0")/../.."
source tests/lib/bench.sh

fail() {
  echo "band change lead: FAIL $*"
  exit 1
}

take_out_dir "tests/band_change/run.sh OUT_DIR" "$@"
sources=${BAND_CHANGE_SOURCES:-build/eco/src}
read -r -a changes <<< "${BAND_CHANGE_PATCH:-eco/tb_follow.patch}"
check_tools "$sources" patch
[ "${#changes[@]}" -gt 0 ] || fail "BAND_CHANGE_PATCH names no patch"
for change in "${changes[@]}"; do
  [ -s "$change" ] || fail "$change is missing"
done

# patched copy of the sources
rm -rf "$out"
mkdir -p "$out"
cp -r "$sources" "$out/src" || fail "$sources cannot be copied"
for change in "${changes[@]}"; do
  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$out/src" < "$change" >> "$out/patch.log" 2>&1 ||
    fail "$change does not apply to $sources, see $out/patch.log"
done

# design and bench files from the patched copy
write_file_list "$out/src" "$out/src/rtl" "$out/files.f" RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
[ -d "$out/src/tb/data" ] || fail "$out/src/tb/data is missing"

# band_change on ten seeds at the release period and at the 150 MHz grade's
time_limit=600
runs=0
for period in 6.667 7.5; do
  for seed in 1 2 3 4 5 6 7 8 9 10; do
    name=band_change_seed_${seed}_${period/./_}
    log=$out/$name.log
    simulate "$name" "$out/files.f" "$out/src" +test=band_change +seed="$seed"
    status=$?
    runs=$((runs + 1))
    figures=$(sed -n 's/^follow trial [0-9]*: frame [0-9]* ended \(-\{0,1\}[0-9]*\) cycles before the commit after \(-\{0,1\}[0-9]*\) stalled cycles.*/\1 \2/p' "$log" | tr '\n' ' ')
    read -r -a figures <<< "$figures"
    if run_passed "$log" "$status" 'BENCH FAIL|ERROR|%Error|Assertion failed' && [ "${#figures[@]}" -eq 4 ]; then
      printf 'PASS seed %2d at %-5s ns, A ends %d and %d cycles before the commit after %d and %d stalled cycles  %5s s\n' \
        "$seed" "$period" "${figures[0]}" "${figures[2]}" "${figures[1]}" "${figures[3]}" "$seconds"
    else
      printf 'FAIL seed %2d at %-5s ns, exit %d, %d follow trials reported  %5s s, see %s\n' \
        "$seed" "$period" "$status" $((${#figures[@]} / 2)) "$seconds" "$log"
      count_failure "$log"
    fi
  done
done

[ "$failed" -eq 0 ] || fail "$failed of $runs runs"
echo "band change lead: PASS, $runs runs"
