#!/bin/bash
# usage, from the project root, with SymbiYosys and Yosys's read_slang on the path:
#   tests/mutant_wait2/invariant.sh OUT_DIR [CLAIM]
# LANES2_SOURCES names the derivative's patched sources (build/bsu2/src). CLAIM is what must hold in
# every lane whenever tag[WAIT2].read is 1, by default the invariant that makes the term redundant.
# INVARIANT_SECONDS bounds the proof (1200 s).
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "wait2 invariant proof: FAIL $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: tests/mutant_wait2/invariant.sh OUT_DIR [CLAIM]"
out=${1%/}
claim=${2:-"tag[WAIT2].valid || tag[WAIT1].valid || tag[WAIT1].read"}
sources=${LANES2_SOURCES:-build/bsu2/src}
seconds=${INVARIANT_SECONDS:-1200}

command -v sby > /dev/null || fail "sby is not installed"
command -v yosys > /dev/null || fail "yosys is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
[ -s "$sources/design.json" ] || fail "$sources/design.json is missing"
[ -s "$sources/tb/models/sg13g2_slgcp_1.v" ] || fail "$sources/tb/models/sg13g2_slgcp_1.v is missing"

rm -rf "$out"
mkdir -p "$out/rtl"

# The claim goes into the lane as an immediate assertion. The design's own assertions are taken out
# so that the engine works on this one alone, and the bench still checks them.
python3 - "$sources" "$out" "$claim" <<'PYTHON' || fail "the claim cannot be placed"
import json, re, sys
sources, out, claim = sys.argv[1:]
design = json.load(open(f"{sources}/design.json"))
names = [path.split("/")[-1] for path in design["files"]]
for name in names:
    text = open(f"{sources}/rtl/{name}").read()
    text = re.sub(r"\bassert \([^;]*\);", ";", text)
    if name == "bsu_lane.sv":
        anchor = "  bsu_clock_gate u_pipe_gate ("
        if text.count(anchor) != 1:
            sys.exit("bsu_lane.sv has no single pipeline clock gate")
        check = ("  always_comb begin\n"
                 "    if (rst_n && tag[WAIT2].read)\n"
                 f"      wait2_claim: assert ({claim});\n"
                 "  end\n\n")
        text = text.replace(anchor, check + anchor)
    open(f"{out}/rtl/{name}", "w").write(text)
with open(f"{out}/files.txt", "w") as handle:
    handle.write("\n".join(names) + "\n")
PYTHON
mapfile -t names < "$out/files.txt"
[ "$(grep -c 'wait2_claim: assert' "$out/rtl/bsu_lane.sv")" -eq 1 ] || fail "the claim is not in bsu_lane.sv"

# macros with free read data
for words in 32 64; do
  last=$((words - 1))
  cat <<EOF
module RM_IHPSG13_1P_512x${words}_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN,
  input [8:0] A_ADDR, input [$last:0] A_DIN, input A_DLY, output [$last:0] A_DOUT, input [$last:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [8:0] A_BIST_ADDR, input [$last:0] A_BIST_DIN, input [$last:0] A_BIST_BM);
endmodule
EOF
done > "$out/rtl/macros.v"
cp "$sources/tb/models/sg13g2_slgcp_1.v" "$out/rtl/"

# Every register starts at zero and every input is free, resets and both clocks included, so the
# states after any reset are covered.
{
  echo "[options]"
  echo "mode prove"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  echo "read_slang --top bsu macros.v sg13g2_slgcp_1.v ${names[*]}"
  echo "prep -top bsu"
  echo "flatten"
  echo "setundef -anyseq"
  echo "setundef -init -zero"
  echo "opt_clean"
  echo
  echo "[files]"
  for name in macros.v sg13g2_slgcp_1.v "${names[@]}"; do
    echo "rtl/$name"
  done
} > "$out/wait2.sby"

(cd "$out" && timeout "$seconds" sby -f wait2.sby > sby.log 2>&1)
status=$?
grep -E 'summary: engine_0|DONE' "$out/sby.log" | sed 's/^SBY [0-9:]* \[wait2\] //'
[ "$status" -ne 124 ] || fail "time-out after $seconds s, see $out/sby.log"
[ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/sby.log" || fail "the claim is not proved, see $out/sby.log"
echo "wait2 invariant proof: PASS, whenever tag[WAIT2].read is 1, $claim"
