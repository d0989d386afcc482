#!/usr/bin/env bash
set -u
source "$(dirname "$0")/common.sh" reset-xcheck
require_tool iverilog vvp python3

case ${XCHECK_NETLIST:-synth} in
  rtl)
    [ -n "${RTL_FILES:-}" ] || fail "no RTL file list (RTL_FILES is empty)"
    design=$RTL_FILES
    ;;
  synth | final)
    design=$OUT/$XCHECK_NETLIST.v
    ;;
  *)
    design=$XCHECK_NETLIST
    ;;
esac
require $design $cell_models $udp_models $sram_models

log=$check_dir/reset_xcheck.log
: > "$log"
echo "design: $design" >> "$log"

models=$check_dir/models/sg13g2_stdcell.v
run "$log" python3 checks/cell_models.py "$cell_models" "$models"

if [ "${XCHECK_NETLIST:-synth}" != rtl ]; then
  rm -f "$check_dir/xcheck_netlist.v"
  run "$log" python3 checks/netlist_names.py "$design" "$check_dir/xcheck_netlist.v"
  design=$check_dir/xcheck_netlist.v
fi

run "$log" iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$check_dir/reset_xcheck.vvp" \
  checks/reset_xcheck_tb.sv $design "$models" "$udp_models" $sram_models
run "$log" vvp -n "$check_dir/reset_xcheck.vvp"

verdict "$log"
