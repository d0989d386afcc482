#!/usr/bin/env bash
set -u
source "$(dirname "$0")/common.sh" idle-power
require_tool verilator openroad tclsh python3

limit_pct=15
database=${POWER_DB:-$OUT/final.odb}
netlist=${POWER_NETLIST:-$OUT/final.v}
spef=$OUT/final_slow.spef
[ -s "$spef" ] || spef=$OUT/final.spef
require "$database" "$netlist" tb/ranomafana_ders_tb.sv $cell_models $udp_models $sram_models
[ -s "$spef" ] || fail "missing input $OUT/final_slow.spef (or $OUT/final.spef)"

log=$check_dir/idle_power.log
: > "$log"
echo "database: $database netlist: $netlist parasitics: $spef" >> "$log"

models=$check_dir/models/sg13g2_stdcell.v
run "$log" python3 checks/cell_models.py "$cell_models" "$models"

# workload run of the final netlist
work=$check_dir/power_sim
run "$log" verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
  --top-module power_activity_tb -Mdir "$work" -o power_sim \
  checks/power_activity_tb.sv tb/ranomafana_ders_tb.sv "$netlist" "$models" "$udp_models" $sram_models

run_log=$check_dir/power_workload.log
: > "$run_log"
run "$run_log" "$work/power_sim" +test=workload
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$run_log" | tail -1
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
[ -n "$idle_start" ] && [ -n "$idle_end" ] && [ -n "$load_start" ] && [ -n "$load_end" ] ||
  fail "workload run gave no idle and load windows (see $run_log)"
bench=$(grep -o "^BENCH [A-Z]*" "$run_log" | tail -1)
echo "windows: idle $idle_start to $idle_end ns, load $load_start to $load_end ns, ${bench:-no bench verdict}" >> "$log"

# activity and power of each window
for window in idle load; do
  start=${window}_start
  end=${window}_end
  vcd=$check_dir/power_$window.vcd
  rm -f "$vcd"
  run "$log" "$work/power_sim" +test=workload +dump_start_ns=${!start} +dump_end_ns=${!end} +vcd="$vcd"
  require "$vcd"
  scope=$(awk '$1 == "$scope" { path[++depth] = $3; if ($3 == "dut") { for (i = 1; i <= depth; i++) printf "%s%s", (i > 1 ? "/" : ""), path[i]; exit } }
               $1 == "$upscope" { depth-- }' "$vcd")
  [ -n "$scope" ] || fail "no dut scope in $vcd"
  rm -f "$check_dir/power_$window.json"
  run "$log" env POWER_DB="$database" SPEF="$spef" SDC_DIR="$SDC_DIR" VCD="$vcd" SCOPE="$scope" \
    POWER_JSON="$check_dir/power_$window.json" openroad -no_init -no_splash -threads 4 -exit checks/idle_power.tcl
  require "$check_dir/power_$window.json"
done

tclsh checks/power_figure.tcl "$check_dir/power_idle.json" "$check_dir/power_load.json" $limit_pct >> "$log" 2>&1

verdict "$log"
