#!/bin/bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "lp equivalence: FAIL $*" | tee -a "${verdict:-/dev/null}"
  exit 1
}

[ $# -eq 1 ] || fail "usage: tools/lp_equivalence.sh OUT_DIR"
out=${1%/}
lp_sources=${LP_SOURCES:-build/lp/src}
release_sources=${RELEASE_SOURCES:-build/bsu150/src}
threads=${PROOF_THREADS:-4}
seconds=${PROOF_SECONDS:-1800}

# tools and inputs
[ -n "${SYNTHESIS:-}" ] || fail "could not run, SYNTHESIS is not set"
[ -n "${EQUIVALENCE:-}" ] || fail "could not run, EQUIVALENCE is not set"
[ -n "${PDK_ROOT:-}" ] || fail "could not run, PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "could not run, FLOW_HOME is not set"
read -r -a synthesis <<< "$SYNTHESIS"
read -r -a equivalence <<< "$EQUIVALENCE"
command -v "${synthesis[0]}" > /dev/null || fail "could not run, ${synthesis[0]} is not installed"
command -v "${equivalence[0]}" > /dev/null || fail "could not run, ${equivalence[0]} is not installed"
command -v python3 > /dev/null || fail "could not run, python3 is not installed"
for sources in "$release_sources" "$lp_sources"; do
  [ -s "$sources/design.json" ] || fail "could not run, $sources/design.json is missing"
done

# slow corner views, the platform's copy first as in the flow
view() {
  local file
  for file in "$FLOW_HOME/platforms/ihp-sg13g2/$1/$2" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/$1/$2"; do
    [ -s "$file" ] && { echo "$file"; return 0; }
  done
  return 1
}
libs=()
for name in sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib; do
  lib=$(view lib "$name") || fail "could not run, $name is missing"
  libs+=("$lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
tech_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
[ -s "$tech_lef" ] || fail "could not run, $tech_lef is missing"

# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# output folder with its inputs one level down.
rm -rf "$out"
mkdir -p "$out/release" "$out/lp" "$out/in"
out=$(realpath "$out")
verdict=$out/verdict.txt
start=$SECONDS

# Both RTL sets are copied first, so that a patch that changes during the run cannot mix them.
copy_sources() {
  python3 - "$1" "$out/$2" > "$out/$2.files" <<'PYTHON' || fail "could not run, the $2 sources cannot be copied"
import json, os, shutil, sys
sources, folder = sys.argv[1:]
for path in json.load(open(f"{sources}/design.json"))["files"]:
    name = os.path.basename(path)
    shutil.copy(f"{sources}/{path}", f"{folder}/{name}")
    print(f"{folder}/{name}")
PYTHON
}
copy_sources "$release_sources" release
copy_sources "$lp_sources" lp

# idle macro pins
# A macro ignores its address, data and write pins while its enable is low, and bsu-lp leaves the
# table copies that drive an idle macro at their last value where release 1.1 reloads them (first
# run: A_ADDR[3] of a lane's position macro). The same mask goes into both copies, so the proof
# compares the macros' pins only while each port is enabled.
python3 - "$out/release" "$out/lp" <<'PYTHON' || fail "could not run, the macro pins cannot be masked"
import re, sys
masks = {"A_WEN": "men", "A_REN": "men", "A_ADDR": "men", "A_DIN": "men", "A_BM": "men",
         "A_BIST_WEN": "bist_men", "A_BIST_REN": "bist_men", "A_BIST_ADDR": "bist_men",
         "A_BIST_DIN": "bist_men"}
for folder in sys.argv[1:]:
    for words in (32, 64):
        path = f"{folder}/bsu_sram_256x{words}.sv"
        text = open(path).read()
        for pin, enable in masks.items():
            pattern = rf"(\.{pin}\s+)\(([^()]*)\)"
            if len(re.findall(pattern, text)) != 1:
                sys.exit(f"{path} has no single {pin} connection")
            text = re.sub(pattern, rf"\1({enable} ? \2 : '0)", text)
        open(path, "w").write(text)
PYTHON
diff -ru "$out/release" "$out/lp" > "$out/rtl.diff"
[ $? -le 1 ] || fail "could not run, the two RTL sets cannot be compared"
mapfile -t release_files < "$out/release.files"
mapfile -t lp_files < "$out/lp.files"

# reference of release 1.1, netlist of bsu-lp
"${synthesis[@]}" ref --top bsu "${lib_flags[@]}" --threads "$threads" --findings "$out/in/ref.findings" \
  -o "$out/in/ref.v" "${release_files[@]}" > "$out/ref.log" 2>&1 \
  || fail "could not run, no reference of release 1.1, see $out/ref.log"
"${synthesis[@]}" --top bsu "${lib_flags[@]}" --lef "$tech_lef" --threads "$threads" --same-polarity \
  --stages "$out/in/stages" -o "$out/in/net.v" "${lp_files[@]}" > "$out/synth.log" 2>&1 \
  || fail "could not run, no netlist of bsu-lp, see $out/synth.log"

# one-way proof from reset, with test mode and scan held off
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: bsu"
  echo "verilog_design2_top: bsu"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]:0:2}"
  printf "'%s']\n" "${libs[2]}"
  echo "mode: replace"
  echo "reset: {rst_n: 0, hresetn: 0}"
  echo "reset_cycles: 3"
  echo "unset_registers: chosen_after_reset"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk, hclk]"
  echo "control_rule: off"
  echo "constants: {test_mode: 0, scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $seconds"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
  echo "trace_vcd: difference.vcd"
} > "$out/job.yaml"

(cd "$out" && timeout $((seconds + 300)) "${equivalence[@]}" --config job.yaml > run.log 2>&1)
status=$?
elapsed=$((SECONDS - start))
grep -E 'Verdict|Found difference' "$out/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | cut -c 1-300
case $status in
  0) grep -q 'Verdict: EQUIVALENT (exit 0)' "$out/run.log" \
       || fail "could not run, the checker ended with exit 0 but no verdict, see $out/run.log" ;;
  1) point=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' "$out/run.log" | head -1)
     fail "the checker found a difference (exit 1) at ${point:-a point it does not name} after $elapsed s," \
       "see $out/run.log and $out/difference.vcd" ;;
  2) fail "no answer, the checker gave up (exit 2) after $elapsed s of a $seconds s budget, see $out/run.log" ;;
  124) fail "no answer, the budget ran out and the checker was stopped after $elapsed s, see $out/run.log" ;;
  *) fail "could not run, the checker ended with exit $status after $elapsed s, see $out/run.log" ;;
esac
echo "lp equivalence: PASS (exit 0) after $elapsed s, bsu-lp's RTL acts as release 1.1's from reset with test mode off" \
  | tee -a "$verdict"
