#!/usr/bin/env bash
set -u
source "$(dirname "$0")/common.sh" mux-phases
require_tool openroad iverilog vvp python3

stage=${SDF_STAGE:-final}
database=${SDF_DB:-$OUT/$stage.odb}
require "$database" $cell_models $udp_models

log=$check_dir/mux_phases.log
: > "$log"
echo "database: $database" >> "$log"

# kit models at 1 ps, with their specify paths for the annotated delays
models=$check_dir/models/sg13g2_stdcell_1ps.v
run "$log" python3 checks/cell_models.py "$cell_models" "$models" --q-delay 0 --precision 1ps

summaries=()
for corner in slow fast; do
  spef=""
  if [ "$stage" = final ]; then
    spef=$OUT/final_$corner.spef
    [ -s "$spef" ] || spef=$OUT/final.spef
    [ -s "$spef" ] || fail "missing input $OUT/final_$corner.spef (or $OUT/final.spef)"
  fi
  work=$check_dir/mux_$corner
  mkdir -p "$work"
  sdf=${MUX_SDF_OVERRIDE:-$work/delays.sdf}
  rm -f "$work/delays.sdf" "$work/netlist.v" "$work/mux_probes.svh"
  run "$log" env CORNER=$corner SDF_DB="$database" SPEF="$spef" SDC_DIR="$SDC_DIR" SDF="$work/delays.sdf" \
    SDF_NETLIST="$work/netlist.v" PROBES="$work/mux_probes.svh" \
    openroad -no_init -no_splash -threads 4 -exit checks/mux_sdf.tcl
  require "$sdf" "$work/netlist.v" "$work/mux_probes.svh"

  sim_log=$work/simulation.log
  : > "$sim_log"
  run "$sim_log" iverilog -g2012 -gspecify -ginterconnect -DFUNCTIONAL -I"$work" -s mux_phases_tb \
    -o "$work/mux_phases.vvp" checks/mux_phases_tb.sv "$work/netlist.v" "$models" "$udp_models"
  run "$sim_log" vvp -n "$work/mux_phases.vvp" +sdf="$sdf" +corner=$corner +seed=${MUX_SEED:-7}

  # every delay must reach the simulation
  annotation_errors=$(grep -a -c "SDF ERROR\|VPI error" "$sim_log")
  [ "$annotation_errors" -eq 0 ] || fail "$annotation_errors SDF annotation errors at the $corner corner (see $sim_log)"
  grep -a "^PHASES $corner " "$sim_log" >> "$log" || fail "no phase figures at the $corner corner (see $sim_log)"
done

result=$(awk '$1 == "PHASES" {
    corners++
    if ($3 != "PASS") failed = 1
    for (i = 5; i <= 11; i += 2) if (shortest == "" || $i < shortest) shortest = $i
    text = text sprintf(" %s nand %s/%s flop %s/%s", $2, $5, $7, $9, $11)
  }
  END {
    if (corners != 2) { print "FAIL phase figures from " corners " corners"; exit }
    printf "%s shortest_phase_ns %s (limit 4.3, high/low per probe)%s\n", failed ? "FAIL" : "PASS", shortest, text
  }' "$log")
echo "CHECK mux-phases $result" >> "$log"

verdict "$log"
