#!/bin/bash
# usage, from the project root, with the synthesis and equivalence commands in SYNTHESIS and
# EQUIVALENCE:
#   tools/mutant_equivalence.sh OUT_DIR [TERM]
# LANES2_SOURCES names the derivative's patched sources (build/bsu2/src). TERM is the term of lane 0's
# pipeline enable that the mutant drops, tag[WAIT2].read unless given. PROOF_THREADS and
# PROOF_SECONDS bound the proof (4 threads, 1800 s).
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "wait2 mutant proof: FAIL $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: tools/mutant_equivalence.sh OUT_DIR [TERM]"
out=${1%/}
term=${2:-"tag[WAIT2].read"}
sources=${LANES2_SOURCES:-build/bsu2/src}
threads=${PROOF_THREADS:-4}
seconds=${PROOF_SECONDS:-1800}

# tools and inputs
[ -n "${SYNTHESIS:-}" ] || fail "SYNTHESIS is not set"
[ -n "${EQUIVALENCE:-}" ] || fail "EQUIVALENCE is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
read -r -a synthesis <<< "$SYNTHESIS"
read -r -a equivalence <<< "$EQUIVALENCE"
command -v "${synthesis[0]}" > /dev/null || fail "${synthesis[0]} is not installed"
command -v "${equivalence[0]}" > /dev/null || fail "${equivalence[0]} is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
[ -s "$sources/design.json" ] || fail "$sources/design.json is missing"

# slow corner views, the platform's copy first as in the flow
view() {
  local file
  for file in "$FLOW_HOME/platforms/ihp-sg13g2/$1/$2" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/$1/$2"; do
    [ -s "$file" ] && { echo "$file"; return 0; }
  done
  return 1
}
libs=()
for name in sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib; do
  lib=$(view lib "$name") || fail "$name is missing"
  libs+=("$lib")
done
tech_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
[ -s "$tech_lef" ] || fail "$tech_lef is missing"

# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# output folder with its inputs one level down.
rm -rf "$out"
mkdir -p "$out/golden" "$out/mutant" "$out/in"
out=$(realpath "$out")

# the design as released and the mutant, which drops the term in lane 0 alone as sign-off's does
python3 - "$sources" "$out" "$term" <<'PYTHON' || fail "the mutant cannot be made"
import json, shutil, sys
sources, out, term = sys.argv[1:]
design = json.load(open(f"{sources}/design.json"))
names = [path.split("/")[-1] for path in design["files"]]
for folder in ("golden", "mutant"):
    for name in names:
        shutil.copy(f"{sources}/rtl/{name}", f"{out}/{folder}/{name}")
with open(f"{out}/files.txt", "w") as handle:
    handle.write("\n".join(names) + "\n")

enable = "pipe_busy = token_valid || token_read || tag[WAIT1].read || tag[WAIT2].read;"
lane = open(f"{out}/mutant/bsu_lane.sv").read()
if lane.count(enable) != 1 or lane.count("module bsu_lane (") != 1 or f" {term}" not in enable:
    sys.exit(f"bsu_lane.sv has no single pipeline enable with the term {term}")
lane = lane.replace(enable, enable.replace(f" {term}", f" ({term} && !MUTATE)"))
lane = lane.replace("module bsu_lane (", "module bsu_lane #(parameter bit MUTATE = 1'b0) (")
open(f"{out}/mutant/bsu_lane.sv", "w").write(lane)

top = open(f"{out}/mutant/bsu.sv").read()
if top.count("    bsu_lane u_lane (") != 1:
    sys.exit("bsu.sv has no single lane instance")
top = top.replace("    bsu_lane u_lane (", "    bsu_lane #(.MUTATE(k == 0)) u_lane (")
open(f"{out}/mutant/bsu.sv", "w").write(top)
PYTHON
diff "$out/golden/bsu_lane.sv" "$out/mutant/bsu_lane.sv" > "$out/mutation.diff"
diff "$out/golden/bsu.sv" "$out/mutant/bsu.sv" >> "$out/mutation.diff"
[ "$(grep -c '^>' "$out/mutation.diff")" -eq 3 ] || fail "the mutation changed other lines, see $out/mutation.diff"
mapfile -t names < "$out/files.txt"

# reference of the design, netlist of the mutant
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
"${synthesis[@]}" ref --top bsu "${lib_flags[@]}" --threads "$threads" --findings "$out/in/ref.findings" \
  -o "$out/in/ref.v" "${names[@]/#/$out/golden/}" > "$out/ref.log" 2>&1 || fail "no reference, see $out/ref.log"
"${synthesis[@]}" --top bsu "${lib_flags[@]}" --lef "$tech_lef" --threads "$threads" --same-polarity \
  --stages "$out/in/stages" -o "$out/in/net.v" "${names[@]/#/$out/mutant/}" > "$out/synth.log" 2>&1 \
  || fail "no netlist of the mutant, see $out/synth.log"

# one-way proof from the reset, the mutant standing in for the design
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
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $seconds"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
  echo "trace_vcd: difference.vcd"
} > "$out/job.yaml"

(cd "$out" && timeout $((seconds + 300)) "${equivalence[@]}" --config job.yaml > run.log 2>&1)
status=$?
grep -E 'Verdict|Found difference' "$out/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | cut -c 1-300
case $status in
  0) grep -q 'Verdict: EQUIVALENT (exit 0)' "$out/run.log" || fail "exit 0 without a verdict, see $out/run.log" ;;
  1) fail "the mutant differs from the design, see $out/run.log and $out/difference.vcd" ;;
  2) fail "no answer within $seconds s, see $out/run.log" ;;
  124) fail "time-out after $((seconds + 300)) s, see $out/run.log" ;;
  *) fail "the checker ended with exit $status, see $out/run.log" ;;
esac
echo "wait2 mutant proof: PASS, dropping $term from lane 0's pipeline enable changes no output from reset"
