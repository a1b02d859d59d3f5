#!/bin/bash
# usage, from the project root, with the simulator command in SIMULATE:
#   tests/band_change/run.sh OUT_DIR
# BAND_CHANGE_SOURCES names the patched copy of release 1.1 (build/eco/src), BAND_CHANGE_PATCH the bench
# changes to apply to it in turn (eco/tb_follow.patch, the frame-follow correction of the grade's bench).
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "band change lead: FAIL $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: tests/band_change/run.sh OUT_DIR"
out=${1%/}
sources=${BAND_CHANGE_SOURCES:-build/eco/src}
read -r -a changes <<< "${BAND_CHANGE_PATCH:-eco/tb_follow.patch}"
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
read -r -a simulate <<< "$SIMULATE"
command -v "${simulate[0]}" > /dev/null || fail "${simulate[0]} is not installed"
command -v patch > /dev/null || fail "patch is not installed"
[ -s "$sources/design.json" ] || fail "$sources/design.json is missing"
[ "${#changes[@]}" -gt 0 ] || fail "BAND_CHANGE_PATCH names no patch"
for change in "${changes[@]}"; do
  [ -s "$change" ] || fail "$change is missing"
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# patched copy of the sources
rm -rf "$out"
mkdir -p "$out"
cp -r "$sources" "$out/src" || fail "$sources cannot be copied"
for change in "${changes[@]}"; do
  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$out/src" < "$change" >> "$out/patch.log" 2>&1 ||
    fail "$change does not apply to $sources, see $out/patch.log"
done

# design and bench files from the patched copy
python3 - "$out/src" "$out" <<'PYTHON' || fail "$out/src/design.json cannot be read"
import json, sys
src, out = sys.argv[1:]
design = json.load(open(f"{src}/design.json"))
with open(f"{out}/design.f", "w") as handle:
    for path in design["files"] + design["bench"]["files"]:
        handle.write(f"{src}/{path}\n")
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
[ -d "$out/src/tb/data" ] || fail "$out/src/tb/data is missing"

# band_change on ten seeds at the release period and at the 150 MHz grade's
failed=0
runs=0
for period in 6.667 7.5; do
  for seed in 1 2 3 4 5 6 7 8 9 10; do
    log=$out/band_change_seed_${seed}_${period/./_}.log
    start=$(date +%s.%N)
    timeout 600 "${simulate[@]}" -f "$out/files.f" -I"$out/src/tb" --top bsu_tb +test=band_change +seed="$seed" \
      +period_ns="$period" "+data=$out/src/tb/data" > "$log" 2>&1
    status=$?
    seconds=$(awk -v now="$(date +%s.%N)" -v then="$start" 'BEGIN { printf "%.1f", now - then }')
    runs=$((runs + 1))
    figures=$(sed -n 's/^follow trial [0-9]*: frame [0-9]* ended \(-\{0,1\}[0-9]*\) cycles before the commit after \(-\{0,1\}[0-9]*\) stalled cycles.*/\1 \2/p' "$log" | tr '\n' ' ')
    read -r -a figures <<< "$figures"
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
       ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' "$log" && [ "${#figures[@]}" -eq 4 ]; then
      printf 'PASS seed %2d at %-5s ns, A ends %d and %d cycles before the commit after %d and %d stalled cycles  %5s s\n' \
        "$seed" "$period" "${figures[0]}" "${figures[2]}" "${figures[1]}" "${figures[3]}" "$seconds"
    else
      printf 'FAIL seed %2d at %-5s ns, exit %d, %d follow trials reported  %5s s, see %s\n' \
        "$seed" "$period" "$status" $((${#figures[@]} / 2)) "$seconds" "$log"
      grep -m 3 -E 'ERROR|%Error|BENCH FAIL|Assertion failed|watchdog' "$log" | cut -c 1-300
      failed=$((failed + 1))
    fi
  done
done

[ "$failed" -eq 0 ] || fail "$failed of $runs runs"
echo "band change lead: PASS, $runs runs"
