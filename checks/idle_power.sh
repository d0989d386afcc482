#!/usr/bin/env bash
set -u
# food is judged; baggage is run for information with its own workload and outputs
mode=${POWER_MODE:-food}
case $mode in
  food) name=idle-power suffix="" workload=workload ;;
  baggage) name=idle-power-baggage suffix=_baggage workload=workload_baggage ;;
  *) echo "CHECK idle-power FAIL unknown POWER_MODE $mode"; exit 1 ;;
esac
source "$(dirname "$0")/common.sh" $name
require_tool verilator yosys openroad tclsh python3

limit_pct=15
# final for sign-off; placed or cts gives an estimate that never passes
stage=${POWER_STAGE:-final}
database=${POWER_DB:-$OUT/$stage.odb}
cell_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
require "$database" tb/ranomafana_ders_tb.sv checks/clock_gates.v "$cell_liberty" $sram_models \
  "$SDC_DIR/$mode.sdc" tests/cases/$workload/script.hex

log=$check_dir/idle_power$suffix.log
: > "$log"

spef=""
design_netlist=${POWER_NETLIST:-$OUT/final.v}
if [ "$stage" = final ]; then
  spef=$OUT/final_slow.spef
  [ -s "$spef" ] || spef=$OUT/final.spef
  [ -s "$spef" ] || fail "missing input $OUT/final_slow.spef (or $OUT/final.spef)"
else
  echo "note: estimate on the $stage database with estimated parasitics, not a sign-off figure" | tee -a "$log"
  design_netlist=$check_dir/database_netlist$suffix.v
  rm -f "$design_netlist"
  run "$log" env NETLIST_DB="$database" NETLIST="$design_netlist" \
    openroad -no_init -no_splash -threads 4 -exit checks/database_netlist.tcl
fi
require "$design_netlist"
netlist=$check_dir/power_netlist$suffix.v
rm -f "$netlist"
run "$log" python3 checks/netlist_names.py "$design_netlist" "$netlist"
echo "database: $database netlist: $netlist parasitics: ${spef:-estimated from placement} mode: $mode workload: test=$workload" >> "$log"

# The kit's flop models rest on UDPs, which Verilator does not simulate.
models=$check_dir/models/liberty_cells$suffix.v
mkdir -p "$(dirname "$models")"
rm -f "$models"
run "$log" yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $cell_liberty; write_verilog -noattr $models"
require "$models"

# workload run
work=$check_dir/power_sim$suffix
run "$log" verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4 \
  --top-module power_activity_tb -Mdir "$work" -o power_sim \
  checks/power_activity_tb.sv tb/ranomafana_ders_tb.sv "$netlist" "$models" checks/clock_gates.v $sram_models

run_log=$check_dir/power_workload$suffix.log
: > "$run_log"
run "$run_log" "$work/power_sim" +test=$workload
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$run_log" | tail -1
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
[ -n "$idle_start" ] && [ -n "$idle_end" ] && [ -n "$load_start" ] && [ -n "$load_end" ] ||
  fail "workload run gave no idle and load windows (see $run_log)"
grep -q "^BENCH PASS" "$run_log" || fail "workload run did not pass (see $run_log)"
echo "windows: idle $idle_start to $idle_end ns, load $load_start to $load_end ns, bench passed" >> "$log"

# activity and power of each window
for window in idle load; do
  start=${window}_start
  end=${window}_end
  vcd=$check_dir/power_$window$suffix.vcd
  rm -f "$vcd"
  run "$log" "$work/power_sim" +test=$workload +dump_start_ns=${!start} +dump_end_ns=${!end} +vcd="$vcd"
  require "$vcd"
  # The bench's real-valued variables (time stamps, phase limits) are dropped:
  # the power reader parses every value as an integer and stops on them.
  grep -v -e '^ *\$var real ' -e '^r' "$vcd" > "$vcd.tmp" || fail "could not filter $vcd"
  mv "$vcd.tmp" "$vcd"
  scope=$(awk '$1 == "$scope" { path[++depth] = $3; if ($3 == "dut") { for (i = 1; i <= depth; i++) printf "%s%s", (i > 1 ? "/" : ""), path[i]; exit } }
               $1 == "$upscope" { depth-- }' "$vcd")
  [ -n "$scope" ] || fail "no dut scope in $vcd"
  json=$check_dir/power_$window$suffix.json
  table=$check_dir/power_${window}${suffix}_table.txt
  rm -f "$json" "$table"
  run "$log" env POWER_DB="$database" SPEF="$spef" SDC="$SDC_DIR/$mode.sdc" VCD="$vcd" SCOPE="$scope" \
    POWER_JSON="$json" POWER_TABLE="$table" \
    openroad -no_init -no_splash -threads 4 -exit checks/idle_power.tcl
  require "$json" "$table"
done

tclsh checks/power_figure.tcl "$check_dir/power_idle$suffix.json" "$check_dir/power_load$suffix.json" $limit_pct $stage $mode \
  >> "$log" 2>&1

# baggage has no limit, so one complete figure line is its result
if [ "$mode" != food ]; then
  [ "$(grep -c "^CHECK $check_name " "$log")" -eq 1 ] || fail "expected one result line in $log"
  line=$(grep "^CHECK $check_name " "$log")
  echo "$line"
  case $line in
    "CHECK $check_name INFO "*) exit 0 ;;
    *) exit 1 ;;
  esac
fi
verdict "$log"
