# Sourced by the bench runners from the project root. The runner sets bench
# to the name that starts its messages, and out, period and time_limit
# before it simulates.

error_pattern='BENCH FAIL|ERROR|%Error|Assertion failed|watchdog'
failed=0

fail() {
  echo "$bench: FAIL $*"
  exit 1
}

# take_out_dir USAGE ARGUMENTS...
take_out_dir() {
  local usage=$1
  shift
  [ $# -eq 1 ] || fail "usage: $usage"
  out=${1%/}
}

# check_tools SOURCES [TOOL...]
check_tools() {
  local sources=$1 tool
  shift
  [ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  read -r -a simulate <<< "$SIMULATE"
  command -v "${simulate[0]}" > /dev/null || fail "${simulate[0]} is not installed"
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
  done
  [ -s "$sources/design.json" ] || fail "$sources/design.json is missing"
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
}

# write_file_list SOURCES RTL LIST [MACRO...]
# The kit's macro models come first, then the design with its RTL taken from
# the RTL folder, then the bench. With no macro given, design.json names them.
write_file_list() {
  local sources=$1 rtl=$2 list=$3 file
  shift 3
  python3 - "$sources" "$rtl" "$sram" "$list" "$@" <<'PYTHON' || fail "$sources/design.json cannot be read"
import json, sys
sources, rtl, sram, listing, *macros = sys.argv[1:]
design = json.load(open(f"{sources}/design.json"))
with open(listing, "w") as handle:
    handle.write(f"-DFUNCTIONAL\n{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v\n")
    for macro in macros or design["macros"]:
        handle.write(f"{sram}/{macro}.v\n")
    for path in design["files"]:
        handle.write(f"{rtl}/{path.removeprefix('rtl/')}\n" if path.startswith("rtl/") else f"{sources}/{path}\n")
    for path in design["bench"]["files"]:
        handle.write(f"{sources}/{path}\n")
PYTHON
  while read -r file; do
    case $file in -*) continue ;; esac
    [ -s "$file" ] || fail "$file is missing"
  done < "$list"
}

# simulate NAME FILE_LIST SOURCES PLUSARGS...
# The log is OUT/NAME.log and the status the simulator's. The run's time is
# left in seconds.
simulate() {
  local name=$1 list=$2 sources=$3 start status
  shift 3
  start=$(date +%s.%N)
  timeout "$time_limit" "${simulate[@]}" -f "$list" -I"$sources/tb" --top bsu_tb "$@" +period_ns="$period" \
    "+data=$sources/tb/data" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(awk -v now="$(date +%s.%N)" -v then="$start" 'BEGIN { printf "%.1f", now - then }')
  return "$status"
}

# run_passed LOG STATUS [ERRORS]
# The log must end in BENCH PASS, the simulator's own lines (- ...) aside.
run_passed() {
  [ "$2" -eq 0 ] && [ "$(grep -v '^- ' "$1" | tail -n 1)" = "BENCH PASS" ] && ! grep -qE "${3:-$error_pattern}" "$1"
}

# count_failure LOG [LINES] [ERRORS]
count_failure() {
  grep -m "${2:-3}" -E "${3:-$error_pattern}" "$1" | cut -c 1-300
  failed=$((failed + 1))
}
