#!/bin/bash
# usage, from the project root, with the simulator command in SIMULATE:
#   tests/band_load/run.sh RTL_DIR OUT_DIR
# BAND_LOAD_BENCH names the patched copy that holds the release 1.1 bench (build/eco/src),
# BAND_LOAD_PERIOD the core clock period in ns (7.5).
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "band load check: FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tests/band_load/run.sh RTL_DIR OUT_DIR"
rtl=${1%/}
out=$2
bench=${BAND_LOAD_BENCH:-build/eco/src}
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
read -r -a simulate <<< "$SIMULATE"
command -v "${simulate[0]}" > /dev/null || fail "${simulate[0]} is not installed"
[ -d "$rtl" ] || fail "$rtl is not a folder"
[ -s "$bench/design.json" ] || fail "$bench/design.json is missing"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# design files from the RTL folder, bench files from the patched copy
python3 - "$rtl" "$bench" "$out" <<'EOF' || fail "$bench/design.json cannot be read"
import json, sys
rtl, bench, out = sys.argv[1:]
design = json.load(open(f"{bench}/design.json"))
with open(f"{out}/design.f", "w") as handle:
    for path in design["files"]:
        handle.write(path.replace("rtl/", rtl + "/", 1) + "\n")
    for path in design["bench"]["files"]:
        handle.write(f"{bench}/{path}\n")
with open(f"{out}/runs.txt", "w") as handle:
    handle.write("\n".join(design["bench"]["plusargs"]) + "\n")
EOF
{
  echo "-DFUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  cat "$out/design.f"
  echo tb/bsu_band_load_check.sv
} > "$out/files.f"
while read -r file; do
  case $file in -*) continue ;; esac
  [ -s "$file" ] || fail "$file is missing"
done < "$out/files.f"

# every run that starts frames, the ahb run starting none, and band_change on more seeds
mapfile -t runs < <(grep -v -e '^ *$' -e '^+test=ahb\b' "$out/runs.txt")
printf '%s\n' "${runs[@]}" | grep -q '^+test=band_change\b' || fail "the bench in $bench has no band_change run"
runs+=("+test=band_change +seed=2" "+test=band_change +seed=3" "+test=band_change +seed=4" "+test=band_change +seed=5")

failed=0
loads=0
changed=0
in_start=(0 0)
after_start=(0 0)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$name" | tr -c 'A-Za-z0-9\n' '_').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 900 "${simulate[@]}" -f "$out/files.f" -I"$bench/tb" --top bsu_tb $plusargs +period_ns="${BAND_LOAD_PERIOD:-7.5}" \
    "+data=$bench/tb/data" > "$log" 2>&1
  status=$?
  seconds=$(awk -v now="$(date +%s.%N)" -v then="$start" 'BEGIN { printf "%.1f", now - then }')
  counts=$(sed -n 's/^band load check: \([0-9]*\) frame starts, \([0-9]*\) bank loads checked in [0-9]* lanes, \([0-9]*\) of them.*/\1 \2 \3/p' "$log")
  landed=$(sed -n 's/^band load check: a band write landed in the start cycle of \([0-9]*\) even and \([0-9]*\) odd frames, in the cycle after the start of \([0-9]*\) even and \([0-9]*\) odd frames$/\1 \2 \3 \4/p' "$log")
  read -r run_starts run_loads run_changed <<< "${counts:-0 0 0}"
  read -r even_in_start odd_in_start even_after_start odd_after_start <<< "${landed:-0 0 0 0}"
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && grep -q '^band load check: PASS$' "$log" &&
     [ "$run_loads" -gt 0 ] && ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' "$log"; then
    printf 'PASS %-28s %4d starts %5d loads %4d changed, writes landing in s %d/%d, in s + 1 %d/%d  %5s s\n' \
      "$name" "$run_starts" "$run_loads" "$run_changed" "$even_in_start" "$odd_in_start" \
      "$even_after_start" "$odd_after_start" "$seconds"
  else
    printf 'FAIL %-28s exit %d, %d loads checked  %s s, see %s\n' "$name" "$status" "$run_loads" "$seconds" "$log"
    grep -m 3 -E 'ERROR|%Error|BENCH FAIL|Assertion failed|band load check: FAIL' "$log" | cut -c 1-400
    failed=$((failed + 1))
  fi
  loads=$((loads + run_loads))
  changed=$((changed + run_changed))
  in_start=($((in_start[0] + even_in_start)) $((in_start[1] + odd_in_start)))
  after_start=($((after_start[0] + even_after_start)) $((after_start[1] + odd_after_start)))
done

# A load one cycle early or late is visible only when the bank's value changes, and a write that
# lands in cycle s or s + 1 is needed to tell the two cycles apart, so the runs must contain both.
echo "band load check: $loads bank loads checked in ${#runs[@]} runs, $changed changed a known bank"
echo "band load check: writes landing in s ${in_start[0]} even and ${in_start[1]} odd, in s + 1 ${after_start[0]} even and ${after_start[1]} odd"
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs"
[ "$loads" -gt 0 ] || fail "no bank load was checked"
[ "$changed" -gt 0 ] || fail "no load changed a bank, so a late or early load cannot show"
[ $((in_start[0] + in_start[1])) -gt 0 ] && [ $((after_start[0] + after_start[1])) -gt 0 ] ||
  fail "no band write landed in the start cycle or in the cycle after it"
echo "band load check: PASS"
