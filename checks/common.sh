check_name=$1
check_dir=$OUT/checks
kit_ref=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models=$kit_ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp_models=$kit_ref/sg13g2_stdcell/verilog/sg13g2_udp.v
sram_models="$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit_ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
check_timeout=${CHECK_TIMEOUT:-7200}
mkdir -p "$check_dir"

fail() {
  echo "CHECK $check_name FAIL $*"
  exit 1
}

require() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input $file"
  done
}

require_tool() {
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
  done
}

# run LOG COMMAND...: append the command's output to LOG, fail on a non-zero exit or a time-out
run() {
  local log=$1
  shift
  echo "+ $*" >> "$log"
  timeout -k 30 "$check_timeout" "$@" >> "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] || [ $status -eq 137 ] && fail "$1 timed out after $check_timeout s or was killed (see $log)"
  [ $status -eq 0 ] || fail "$1 exited with status $status (see $log)"
}

# verdict LOG: print the single result line of this check from LOG and exit with its outcome
verdict() {
  local lines
  lines=$(grep -c "^CHECK $check_name " "$1")
  [ "$lines" -eq 1 ] || fail "expected one result line in $1, found $lines"
  local line
  line=$(grep "^CHECK $check_name " "$1")
  echo "$line"
  case $line in
    "CHECK $check_name PASS "*) exit 0 ;;
    *) exit 1 ;;
  esac
}
