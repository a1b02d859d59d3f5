#!/bin/bash
# usage, from the project root, with the simulator command in SIMULATE:
#   tests/regen/run.sh OUT_DIR         the register and regeneration runs on REGEN_SOURCES
#   tests/regen/run.sh --old OUT_DIR   the same bench on REGEN_RTL, which must fail on the ceiling checks alone
# REGEN_SOURCES names the release 1.3 sources (build/bsu150_regen/src), REGEN_RTL the RTL folder to run the
# bench against (the one in REGEN_SOURCES unless given).
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "regen bench: FAIL $*"
  exit 1
}

old=0
if [ "${1:-}" = "--old" ]; then
  old=1
  shift
fi
[ $# -eq 1 ] || fail "usage: tests/regen/run.sh [--old] OUT_DIR"
out=${1%/}
sources=${REGEN_SOURCES:-build/bsu150_regen/src}
rtl=${REGEN_RTL:-$sources/rtl}
period=6.667
ceiling=2999
old_ceiling=2666

# tools and inputs
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
read -r -a simulate <<< "$SIMULATE"
command -v "${simulate[0]}" > /dev/null || fail "${simulate[0]} is not installed"
[ -s "$sources/design.json" ] || fail "$sources/design.json is missing"
[ -d "$rtl" ] || fail "$rtl is missing"
[ -d "$sources/tb/data" ] || fail "$sources/tb/data is missing"
grep -q "REGEN_LIMIT = $ceiling;" "$sources/tb/bsu_tb_pkg.sv" ||
  fail "the bench in $sources/tb does not model the ceiling of $ceiling"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"

# design files from the chosen RTL folder, bench files from the sources
python3 - "$sources" "$rtl" "$out/design.f" <<'PYTHON' || fail "$sources/design.json cannot be read"
import json, sys
sources, rtl, listing = sys.argv[1:]
design = json.load(open(f"{sources}/design.json"))
with open(listing, "w") as handle:
    for path in design["files"]:
        handle.write(f"{rtl}/{path.removeprefix('rtl/')}\n" if path.startswith("rtl/") else f"{sources}/{path}\n")
    for path in design["bench"]["files"]:
        handle.write(f"{sources}/{path}\n")
PYTHON
{
  echo "-DFUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  cat "$out/design.f"
} > "$out/files.f"
while read -r file; do
  case $file in -*) continue ;; esac
  [ -s "$file" ] || fail "$file is missing"
done < "$out/files.f"

# A passing run ends with BENCH PASS and prints no error. The regeneration run must also print the first
# frame after FRAME_EN and three intervals, each exactly the ceiling.
judge_new() {
  local run=$1 log=$2 status=$3
  [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
    ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed|watchdog' "$log" || return 1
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

failed=0
for run in ahb cases; do
  log=$out/${run}.log
  start=$(date +%s.%N)
  timeout 300 "${simulate[@]}" -f "$out/files.f" -I"$sources/tb" --top bsu_tb +test="$run" +seed=1 \
    +period_ns="$period" "+data=$sources/tb/data" > "$log" 2>&1
  status=$?
  seconds=$(awk -v now="$(date +%s.%N)" -v then="$start" 'BEGIN { printf "%.1f", now - then }')
  if [ "$old" -eq 0 ]; then
    if judge_new "$run" "$log" "$status"; then
      printf 'PASS %-5s at %s ns  %5s s\n' "$run" "$period" "$seconds"
      sed -n 's/^\(REGEN 3000: .*\)/  \1/p' "$log"
    else
      printf 'FAIL %-5s at %s ns, exit %d  %5s s, see %s\n' "$run" "$period" "$status" "$seconds" "$log"
      grep -m 5 -E 'ERROR|%Error|BENCH FAIL|Assertion failed|watchdog' "$log" | cut -c 1-300
      failed=$((failed + 1))
    fi
  else
    if judge_old "$run" "$log" "$status"; then
      printf 'FAILS AS EXPECTED %-5s at %s ns, %d ceiling errors  %5s s\n' "$run" "$period" "$(grep -c '^ERROR: ' "$log")" \
        "$seconds"
      grep '^ERROR: ' "$log" | sed 's/^ERROR: [^ ]* /  /'
    else
      printf 'WRONG %-5s at %s ns, exit %d  %5s s, not a failure of the ceiling checks alone, see %s\n' "$run" \
        "$period" "$status" "$seconds" "$log"
      grep -m 5 -E 'ERROR|%Error|BENCH|Assertion failed|watchdog|error' "$log" | cut -c 1-300
      failed=$((failed + 1))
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
