#!/usr/bin/env bash
set -u
source "$(dirname "$0")/common.sh" scan-flush
require_tool openroad iverilog vvp python3

database=${SCAN_DB:-$OUT/${SCAN_STAGE:-placed}.odb}
require "$database" $cell_models $udp_models $sram_models

log=$check_dir/scan_flush.log
: > "$log"
echo "database: $database" >> "$log"

# chains and netlist from the database
chains=$check_dir/scan_chains.txt
netlist=$check_dir/scan_netlist.v
rm -f "$chains" "$netlist"
run "$log" env SCAN_DB="$database" CHAIN_FILE="$chains" SCAN_NETLIST="$netlist" \
  openroad -no_init -no_splash -threads 4 -exit checks/scan_chains.tcl
require "$chains" "$netlist"
run "$log" python3 checks/netlist_names.py "$netlist" "$netlist"

broken=$(awk '$1 == "chain" && $NF != "scan_out[" $2 "]"' "$chains")
[ -z "$broken" ] || fail "chain trace: $(echo "$broken" | head -1)"
loose=$(awk '$1 == "loose" { print $2 }' "$chains")
[ "$loose" = 0 ] || fail "$loose scan flops are on no chain (see $log)"
[ "$(grep -c '^chain' "$chains")" -eq 8 ] || fail "trace gave $(grep -c '^chain' "$chains") chains, expected 8"
arguments=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4; if ($8 == 1) printf "+inverted%d ", $2 }' "$chains")

models=$check_dir/models/sg13g2_stdcell.v
run "$log" python3 checks/cell_models.py "$cell_models" "$models"

run "$log" iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o "$check_dir/scan_flush.vvp" \
  checks/scan_flush_tb.sv "$netlist" "$models" "$udp_models" $sram_models
run "$log" vvp -n "$check_dir/scan_flush.vvp" $arguments

verdict "$log"
