#!/bin/bash
# usage, from the project root: tests/scan/run.sh NETLIST CHAIN_RECORD [work folder]
# The shift runs in Verilator, and also in the four-state simulator whose
# command is in SIMULATE when that is set.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "scan check: FAIL $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: tests/scan/run.sh NETLIST CHAIN_RECORD [work folder]"
netlist=$1
record=$2
work=${3:-build/dft/scan}
for file in "$netlist" "$record"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cell_verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in ${MACRO_NAMES:-RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}; do
  macros="$macros $sram/$macro.v"
done
for file in $liberty $macros $cell_verilog/sg13g2_udp.v $cell_verilog/sg13g2_stdcell.v; do
  [ -s "$file" ] || fail "$file is missing"
done
simulate=()
if [ -n "${SIMULATE:-}" ]; then
  read -r -a simulate <<< "$SIMULATE"
fi
for tool in python3 yosys verilator ${simulate[0]:-}; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rm -rf "$work/models" "$work/plusargs.txt"
mkdir -p "$work/models"

# cell models
# Liberty gives the clock gate no function, so the project's model of it
# is used.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/models/cells.v" \
  > "$work/models.log" 2>&1 || fail "cell models from Liberty, see $work/models.log"
models="$work/models/cells.v tb/models/sg13g2_slgcp_1.v"

# chain structure
# shellcheck disable=SC2086
python3 tests/scan/chains.py "$netlist" "$record" "$work/plusargs.txt" $models > "$work/structure.log" 2>&1
structure=$?
cat "$work/structure.log"
[ -s "$work/plusargs.txt" ] || fail "no chain lengths from $record"
read -r -a lengths < "$work/plusargs.txt"

failed=0
judge() {
  local label=$1 log=$2 status=$3 seconds=$4
  grep -E "^(chain|SCAN)" "$log"
  if [ "$status" -eq 0 ] && grep -q "^SCAN PASS" "$log" && ! grep -qE "SCAN FAIL|%Error|ERROR" "$log"; then
    echo "$label shift: PASS ($seconds s)"
  else
    echo "$label shift: FAIL, exit $status ($seconds s), see $log"
    failed=1
  fi
}

# two-state shift with the Liberty models
start=$SECONDS
# shellcheck disable=SC2086
timeout 1800 verilator --binary --timing -j "${CHECK_THREADS:-3}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module scan_tb --Mdir "$work/obj" -o scan_tb \
  tests/scan/scan_tb.sv "$netlist" $models $macros > "$work/build.log" 2>&1 \
  || fail "Verilator build, see $work/build.log"
echo "Verilator build: $((SECONDS - start)) s"
start=$SECONDS
timeout 900 "$work/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+7 "${lengths[@]}" > "$work/shift.log" 2>&1
judge Verilator "$work/shift.log" $? $((SECONDS - start))

# four-state shift with the kit's cell models
if [ ${#simulate[@]} -gt 0 ]; then
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 1800 "${simulate[@]}" -DFUNCTIONAL tests/scan/scan_tb.sv "$netlist" "$cell_verilog/sg13g2_udp.v" \
    "$cell_verilog/sg13g2_stdcell.v" $macros --top scan_tb "${lengths[@]}" > "$work/shift_four_state.log" 2>&1
  judge four-state "$work/shift_four_state.log" $? $((SECONDS - start))
fi

if [ $structure -ne 0 ] || [ $failed -ne 0 ]; then
  echo "scan check: FAIL (structure exit $structure, see $work)"
  exit 1
fi
echo "scan check: PASS"
