#!/bin/bash
# usage, from the project root, with the simulator command in SIMULATE:
#   tests/regen/run.sh OUT_DIR         the register and regeneration runs on REGEN_SOURCES
#   tests/regen/run.sh --old OUT_DIR   the same bench on REGEN_RTL, which must fail on the ceiling checks alone
# REGEN_SOURCES names the release 1.3 sources (build/bsu150_regen/src), REGEN_RTL the RTL folder to run the
# bench against (the one in REGEN_SOURCES unless given).
set -u
cd "$(dirname "$0")/../.."
bench="regen bench"
source tests/lib/bench.sh

old=0
if [ "${1:-}" = "--old" ]; then
  old=1
  shift
fi
take_out_dir "tests/regen/run.sh [--old] OUT_DIR" "$@"
sources=${REGEN_SOURCES:-build/bsu150_regen/src}
rtl=${REGEN_RTL:-$sources/rtl}
period=6.667
time_limit=300
ceiling=2999
old_ceiling=2666

# tools and inputs
check_tools "$sources"
[ -d "$rtl" ] || fail "$rtl is missing"
[ -d "$sources/tb/data" ] || fail "$sources/tb/data is missing"
grep -q "REGEN_LIMIT = $ceiling;" "$sources/tb/bsu_tb_pkg.sv" ||
  fail "the bench in $sources/tb does not model the ceiling of $ceiling"

rm -rf "$out"
mkdir -p "$out"

# design files from the chosen RTL folder, bench files from the sources
write_file_list "$sources" "$rtl" "$out/files.f" RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# A passing run ends with BENCH PASS and prints no error. The regeneration run must also print the first
# frame after FRAME_EN and three intervals, each exactly the ceiling.
judge_new() {
  local run=$1 log=$2 status=$3
  run_passed "$log" "$status" || return 1
  [ "$run" = cases ] || return 0
  [ "$(grep -c '^REGEN 3000: first frame' "$log")" -eq 1 ] || return 1
  [ "$(grep -c "^REGEN 3000: regeneration frames $ceiling cycles apart\$" "$log")" -eq 3 ] || return 1
  [ "$(grep -c '^REGEN 3000: regeneration frames' "$log")" -eq 3 ]
}

# On release 1.2's RTL every error must be a ceiling check: register reads that give the old ceiling
# where the new one stores more, or regeneration frames the old ceiling apart.
judge_old() {
  local run=$1 log=$2 status=$3 errors reported
  [ "$status" -eq 1 ] || return 1
  reported=$(grep -v '^- ' "$log" | tail -n 1 | sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$/\1/p')
  [ -n "$reported" ] || return 1
  ! grep -qE '%Error|Assertion failed|watchdog' "$log" || return 1
  errors=$(grep -c '^ERROR: ' "$log")
  [ "$errors" -eq "$reported" ] || return 1
  if [ "$run" = ahb ]; then
    local pattern expected
    pattern="cycle [0-9]*: read of 0x0108 gave 0x$(printf '%08x' "$old_ceiling"), expected 0x\([0-9a-f]*\) (mask 0xffffffff)\$"
    expected=$(grep '^ERROR: ' "$log" | sed -n "s/.*$pattern/\1/p" | while read -r hex; do echo $((16#$hex)); done)
    [ "$(echo "$expected" | grep -c .)" -eq "$errors" ] || return 1
    echo "$expected" | awk -v low="$old_ceiling" -v high="$ceiling" '$1 <= low || $1 > high { bad = 1 } END { exit bad }' ||
      return 1
    for value in 2667 2800 $ceiling; do
      echo "$expected" | grep -qx "$value" || return 1
    done
    [ "$errors" -ge 5 ]
  else
    [ "$(grep -c "^ERROR: .*: cycle [0-9]*: regeneration frames $old_ceiling cycles apart, REGEN 3000 stored as $ceiling\$" \
      "$log")" -eq 3 ] && [ "$errors" -eq 3 ]
  fi
}

for run in ahb cases; do
  log=$out/${run}.log
  simulate "$run" "$out/files.f" "$sources" +test="$run" +seed=1
  status=$?
  if [ "$old" -eq 0 ]; then
    if judge_new "$run" "$log" "$status"; then
      printf 'PASS %-5s at %s ns  %5s s\n' "$run" "$period" "$seconds"
      sed -n 's/^\(REGEN 3000: .*\)/  \1/p' "$log"
    else
      printf 'FAIL %-5s at %s ns, exit %d  %5s s, see %s\n' "$run" "$period" "$status" "$seconds" "$log"
      count_failure "$log" 5
    fi
  else
    if judge_old "$run" "$log" "$status"; then
      printf 'FAILS AS EXPECTED %-5s at %s ns, %d ceiling errors  %5s s\n' "$run" "$period" "$(grep -c '^ERROR: ' "$log")" \
        "$seconds"
      grep '^ERROR: ' "$log" | sed 's/^ERROR: [^ ]* /  /'
    else
      printf 'WRONG %-5s at %s ns, exit %d  %5s s, not a failure of the ceiling checks alone, see %s\n' "$run" \
        "$period" "$status" "$seconds" "$log"
      count_failure "$log" 5 'ERROR|%Error|BENCH|Assertion failed|watchdog|error'
    fi
  fi
done

if [ "$old" -eq 0 ]; then
  [ "$failed" -eq 0 ] || fail "$failed of 2 runs"
  echo "regen bench: PASS, 2 runs at the ceiling of $ceiling cycles"
else
  [ "$failed" -eq 0 ] || fail "$failed of 2 runs on $rtl did not fail on the ceiling checks alone"
  echo "regen bench: PASS, both runs on $rtl fail on the ceiling of $ceiling cycles and on nothing else"
fi
