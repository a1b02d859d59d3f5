#!/bin/bash
# usage, from the project root, with the simulator command in SIMULATE:
#   tests/xcheck/run.sh rtl [RTL folder] [work folder]
#   tests/xcheck/run.sh netlist NETLIST [work folder]
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "x check: FAIL $*"
  exit 1
}

kind=${1:-}
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
read -r -a simulate <<< "$SIMULATE"
command -v "${simulate[0]}" > /dev/null || fail "${simulate[0]} is not installed"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# design files
case $kind in
  rtl)
    source_dir=${2:-rtl}
    work=${3:-build/dft/xcheck/rtl}
    mkdir -p "$work"
    python3 - "$source_dir" "${DESIGN_FILE:-design.json}" > "$work/design.f" <<'EOF' || fail "${DESIGN_FILE:-design.json} cannot be read"
import json, sys
for path in json.load(open(sys.argv[2]))["files"]:
    print(path.replace("rtl/", sys.argv[1].rstrip("/") + "/", 1))
EOF
    echo tb/models/sg13g2_slgcp_1.v >> "$work/design.f"
    ;;
  netlist)
    [ $# -ge 2 ] || fail "no netlist given"
    work=${3:-build/dft/xcheck/netlist}
    mkdir -p "$work"
    printf '%s\n' "$2" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$work/design.f"
    ;;
  *)
    fail "usage: tests/xcheck/run.sh rtl [RTL folder] [work folder] | netlist NETLIST [work folder]"
    ;;
esac
{
  echo "-DFUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in ${MACRO_NAMES:-RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}; do
    echo "$sram/$macro.v"
  done
  cat "$work/design.f"
  echo tests/xcheck/xcheck_tb.sv
} > "$work/files.f"
while read -r file; do
  case $file in -*) continue ;; esac
  [ -s "$file" ] || fail "$file is missing"
done < "$work/files.f"

# one run for each reset order
failed=0
for order in core_first fabric_first; do
  log=$work/$order.log
  start=$SECONDS
  timeout 1200 "${simulate[@]}" -f "$work/files.f" --top xcheck_tb "+order=$order" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$log" && ! grep -qE "XCHECK FAIL|ERROR|%Error" "$log"; then
    echo "pass $kind $order ($((SECONDS - start)) s)"
  else
    echo "FAIL $kind $order, exit $status ($((SECONDS - start)) s), see $log"
    grep -E " during |unknown|samples" "$log" | head -20
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "x check: FAIL"
  exit 1
fi
echo "x check: PASS"
