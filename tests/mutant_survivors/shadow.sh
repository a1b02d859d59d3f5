#!/bin/bash
# usage, from the project root, with SymbiYosys and Yosys's read_slang on the path:
#   tests/mutant_survivors/shadow.sh OUT_DIR SURVIVOR [CLAIM]
# SURVIVOR is stall (bsu.sv:401), accumulate (bsu_mac.sv:262) or solution (bsu_mac.sv:105). The
# registers that the mutant changes are tracked beside the design, and mutant_agrees is 1 while the
# mutant's copies hold the design's values. CLAIM must hold at every step, by default that they agree
# whenever the design reads those registers. LANES2_SOURCES names the derivative's patched sources
# (build/bsu2/src). SHADOW_SECONDS bounds the proof (1200 s).
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "survivor proof: FAIL $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: tests/mutant_survivors/shadow.sh OUT_DIR SURVIVOR [CLAIM]"
out=${1%/}
survivor=$2
case "$survivor" in
  stall) claim=${3:-"mutant_agrees"} ;;
  accumulate) claim=${3:-"!(write_enable || solution_enable) || mutant_agrees"} ;;
  solution) claim=${3:-"!solution_commit || mutant_agrees"} ;;
  *) fail "unknown survivor $survivor" ;;
esac
sources=${LANES2_SOURCES:-build/bsu2/src}
seconds=${SHADOW_SECONDS:-1200}

command -v sby > /dev/null || fail "sby is not installed"
command -v yosys > /dev/null || fail "yosys is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
command -v timeout > /dev/null || fail "timeout is not installed"
[ -s "$sources/design.json" ] || fail "$sources/design.json is missing"
[ -s "$sources/tb/models/sg13g2_slgcp_1.v" ] || fail "$sources/tb/models/sg13g2_slgcp_1.v is missing"

rm -rf "$out"
mkdir -p "$out/rtl"

# The design's own assertions are taken out so that the engine works on the claim alone. Every
# anchor must match exactly once, otherwise the mutant copy would not be the one sign-off made.
python3 - "$sources" "$out" "$survivor" "$claim" <<'PYTHON' || fail "the mutant copy cannot be placed"
import json, re, sys
sources, out, survivor, claim = sys.argv[1:]

def splice(text, anchor, before="", after="", name=""):
    if text.count(anchor) != 1:
        sys.exit(f"{name}: no single '{anchor.strip()}'")
    return text.replace(anchor, before + anchor + after)

def check(indent):
    return (f"{indent}always_comb begin\n"
            f"{indent}  survivor_claim: assert ({claim});\n"
            f"{indent}end\n\n")

accumulate = """  // mutant, accumulate without the op test
  // The copy keeps only whether the mutant's accumulator and dither register may differ from the
  // design's, so the datapath drops out of the proof. A clearing word makes them equal again.
  logic mutant_accumulate;
  logic mutant_lfsr_differs;
  logic mutant_differs;
  logic mutant_agrees;

  assign mutant_accumulate = valid3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_lfsr_differs <= 1'b0;
    end else if (mutant_accumulate && !accumulate && control3.clear && control3.dither) begin
      mutant_lfsr_differs <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate && control3.clear) begin
      mutant_differs <= control3.dither && mutant_lfsr_differs;
    end else if (mutant_accumulate && !accumulate) begin
      mutant_differs <= 1'b1;
    end
  end

  assign mutant_agrees = !mutant_differs;

"""

solution = """  // mutant, solution_enable without valid4, write and the op test
  // Only whether each pending component of the mutant may differ is kept. The mutant loads a
  // component whenever the design does, with the same data.
  logic [3:0] mutant_differs;
  logic       mutant_agrees;

  for (genvar field = 0; field < 4; field++) begin : gen_mutant_pending
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mutant_differs[field] <= 1'b0;
      end else if (solution_enable && (solution_index == 2'(field))) begin
        mutant_differs[field] <= 1'b0;
      end else if (mutant_solution_enable && (solution_index == 2'(field))) begin
        mutant_differs[field] <= 1'b1;
      end
    end
  end

  assign mutant_agrees = mutant_differs == 4'd0;

"""

# The lane ignores its stall and token inputs while its own reset holds the tags clear and both
# copies show an empty slot, so the claim in reset is only that no token is offered.
stall = """    // mutant copy, stall of lane 1 without its reset
    if (k == 1) begin : gen_mutant
      logic        mutant_stall;
      logic        mutant_valid;
      logic        mutant_read;
      logic [12:0] mutant_token;
      logic        mutant_agrees;

      always_ff @(posedge clk) begin
        mutant_stall <= packer_stall;
      end

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          mutant_valid <= 1'b0;
          mutant_read <= 1'b0;
        end else if (!mutant_stall) begin
          mutant_valid <= token_valid;
          mutant_read <= token_read;
        end
      end

      always_ff @(posedge clk) begin
        if (!mutant_stall) begin
          mutant_token <= {token_beam, token_bank, token_first, token_last, token_parity, token_element};
        end
      end

      always_comb begin
        if (core_rst_n) begin
          mutant_agrees = (mutant_stall == stall) && (mutant_valid == region_valid)
                          && (mutant_read == region_read)
                          && (mutant_token == {region_beam, region_bank, region_first, region_last,
                                               region_parity, region_element});
        end else begin
          mutant_agrees = !mutant_valid && !mutant_read && !region_valid && !region_read;
        end
      end

""" + check("      ") + """    end

"""

design = json.load(open(f"{sources}/design.json"))
names = [path.split("/")[-1] for path in design["files"]]
for name in names:
    text = open(f"{sources}/rtl/{name}").read()
    text = re.sub(r"\bassert \([^;]*\);", ";", text)
    if name == "bsu.sv":
        # Sign-off's argument holds in functional mode only, since test_mode opens every clock gate.
        text = splice(text, "  // output packer\n", before=(
            "  always_comb begin\n"
            "    functional_mode: assume (!test_mode);\n"
            "  end\n\n"), name=name)
    if survivor == "stall" and name == "bsu.sv":
        text = splice(text, "    bsu_lane u_lane (", before=stall, name=name)
    if survivor == "accumulate" and name == "bsu_mac.sv":
        text = splice(text, "  assign busy = ", before=accumulate + check("  "),
                      name=name)
    if survivor == "solution" and name == "bsu_mac.sv":
        text = splice(text, "  output logic         busy\n);",
                      before="  output logic         mutant_solution_enable,\n", name=name)
        text = splice(text, "  assign busy = ",
                      before="  assign mutant_solution_enable = control4.solution;\n\n", name=name)
    if survivor == "solution" and name == "bsu_attitude.sv":
        text = splice(text, "    .busy            (mac_busy)\n",
                      before="    .mutant_solution_enable (mutant_solution_enable),\n", name=name)
        text = splice(text, "  bsu_mac u_mac (", before="  logic         mutant_solution_enable;\n\n",
                      name=name)
        text = splice(text, "  logic solution_clk;\n", after="\n" + solution + check("  "),
                      name=name)
    open(f"{out}/rtl/{name}", "w").write(text)
with open(f"{out}/files.txt", "w") as handle:
    handle.write("\n".join(names) + "\n")
PYTHON
mapfile -t names < "$out/files.txt"
[ "$(cat "$out"/rtl/*.sv | grep -c 'survivor_claim: assert')" -eq 1 ] || fail "the claim is not in the copy"
[ "$(grep -c 'functional_mode: assume' "$out/rtl/bsu.sv")" -eq 1 ] || fail "test_mode is not held low"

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

# Every register starts at zero and every other input is free, resets and both clocks included.
{
  echo "[options]"
  echo "mode prove"
  echo "multiclock on"
  echo "vcd off"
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
} > "$out/$survivor.sby"

start=$SECONDS
(cd "$out" && timeout "$seconds" sby -f "$survivor.sby" > sby.log 2>&1)
status=$?
grep -E 'summary: engine_0|DONE' "$out/sby.log" | sed "s/^SBY [0-9:]* \[$survivor\] //"
echo "survivor proof: $((SECONDS - start)) s"

# No trace is written, because replaying one through the solver takes longer than the proof. The
# engine's own log gives the depth.
grep -ho 'Property proved\|asserted in frame [0-9]*' "$out/$survivor"/engine_0/logfile.txt 2> /dev/null
[ "$status" -ne 124 ] || fail "time-out after $seconds s, see $out/sby.log"
[ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/sby.log" || fail "the claim is not proved, see $out/sby.log"
echo "survivor proof: PASS, with the $survivor mutant beside the design, $claim"
