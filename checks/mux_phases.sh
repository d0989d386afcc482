#!/usr/bin/env bash
set -u
source "$(dirname "$0")/common.sh" mux-phases
require_tool openroad iverilog vvp python3

stage=${SDF_STAGE:-final}
database=${SDF_DB:-$OUT/$stage.odb}
require "$database" $cell_models $udp_models $sram_models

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
  probe_names=$work/probe_names.txt
  table=$work/phases.txt
  rm -f "$work/delays.sdf" "$work/netlist.v" "$work/mux_probes.svh" "$probe_names" "$table"
  run "$log" env CORNER=$corner SDF_DB="$database" SPEF="$spef" SDC_DIR="$SDC_DIR" SDF="$work/delays.sdf" \
    SDF_NETLIST="$work/netlist.v" PROBES="$work/mux_probes.svh" PROBE_NAMES="$probe_names" \
    openroad -no_init -no_splash -threads 4 -exit checks/mux_sdf.tcl
  require "$sdf" "$work/netlist.v" "$work/mux_probes.svh" "$probe_names"

  sim_log=$work/simulation.log
  : > "$sim_log"
  run "$sim_log" iverilog -g2012 -gspecify -ginterconnect -DFUNCTIONAL -I"$work" -s mux_phases_tb \
    -o "$work/mux_phases.vvp" checks/mux_phases_tb.sv "$work/netlist.v" "$models" "$udp_models" $sram_models
  run "$sim_log" vvp -n "$work/mux_phases.vvp" +sdf="$sdf" +corner=$corner +seed=${MUX_SEED:-7}

  # every delay must reach the simulation
  annotation_errors=$(grep -a -c "SDF ERROR\|VPI error" "$sim_log")
  [ "$annotation_errors" -eq 0 ] || fail "$annotation_errors SDF annotation errors at the $corner corner (see $sim_log)"
  grep -a "^PHASES $corner " "$sim_log" >> "$log" || fail "no phase figures at the $corner corner (see $sim_log)"

  # per-probe table, shortest phase first
  probe_count=$(wc -l < "$probe_names")
  measured=$(grep -a -c "^PROBE $corner " "$sim_log")
  [ "$measured" -eq "$probe_count" ] || fail "$measured of $probe_count probes measured at the $corner corner (see $sim_log)"
  {
    echo "probe leaf_driver clock high_ns low_ns shortest_ns phases short unknown"
    awk -v corner=$corner 'FNR == NR { name[$1] = $2 " " $3 " " $4; next }
      $1 == "PROBE" && $2 == corner {
        printf "%s %s %s %s %d %d %d\n", name[$3], $4, $5, ($4 < $5 ? $4 : $5), $6, $7, $8
      }' "$probe_names" "$sim_log" | sort -g -k6,6
  } > "$table"
  [ "$(wc -l < "$table")" -eq $((probe_count + 1)) ] || fail "incomplete probe table $table"

  # clk_reg sinks are reported, and only clk_core sinks are held to the limit
  awk -v corner=$corner 'NR == 1 { next }
    $1 == "u_mux_test.u_nand_out/Y" { nand = $4 "/" $5; next }
    $3 == "clk_reg" { registers++; if (divided == "" || $6 + 0 < divided + 0) divided = $6; next }
    $3 != "clk_core" { next }
    { core++ }
    high == "" || $4 + 0 < high + 0 { high = $4; high_sink = $1; high_driver = $2 }
    low == "" || $5 + 0 < low + 0 { low = $5; low_sink = $1; low_driver = $2 }
    END { print "PROBES", corner, core, nand, high, high_sink, high_driver, low, low_sink, low_driver, registers + 0, divided }' "$table" >> "$log"

  # phases by switch direction, reset and steady clock, reported beside the verdict
  grep -a "^EVENTS $corner " "$sim_log" >> "$log" || fail "no event counts at the $corner corner (see $sim_log)"
  cause_table=$work/phases_by_cause.txt
  rm -f "$cause_table"
  measured=$(grep -a -c "^CAUSES $corner " "$sim_log")
  [ "$measured" -eq "$probe_count" ] || fail "$measured of $probe_count probes have phases by cause at the $corner corner (see $sim_log)"
  {
    echo "probe leaf_driver clock food_to_baggage_high_ns food_to_baggage_low_ns baggage_to_food_high_ns baggage_to_food_low_ns reset_high_ns reset_low_ns steady_food_high_ns steady_food_low_ns steady_baggage_high_ns steady_baggage_low_ns"
    awk -v corner=$corner 'FNR == NR { name[$1] = $2 " " $3 " " $4; next }
      $1 == "CAUSES" && $2 == corner {
        line = name[$3]
        for (i = 4; i <= 13; i++) line = line " " ($i + 0 >= 1e8 ? "-" : $i)
        print line
      }' "$probe_names" "$sim_log"
  } > "$cause_table"
  [ "$(wc -l < "$cause_table")" -eq $((probe_count + 1)) ] || fail "incomplete table $cause_table"
  awk -v corner=$corner 'BEGIN { split("food_to_baggage baggage_to_food reset steady_food steady_baggage", cause, " ") }
    NR == 1 { next }
    $1 == "u_mux_test.u_nand_out/Y" { for (c = 1; c <= 5; c++) nand[c] = $(2 + 2 * c) "/" $(3 + 2 * c); next }
    $3 != "clk_core" { next }
    {
      for (c = 1; c <= 5; c++) {
        high = $(2 + 2 * c)
        low = $(3 + 2 * c)
        if (high != "-" || low != "-") sinks[c]++
        if (high != "-" && (shortest_high[c] == "" || high + 0 < shortest_high[c] + 0)) {
          shortest_high[c] = high; high_sink[c] = $1; high_driver[c] = $2
        }
        if (low != "-" && (shortest_low[c] == "" || low + 0 < shortest_low[c] + 0)) {
          shortest_low[c] = low; low_sink[c] = $1; low_driver[c] = $2
        }
      }
    }
    END {
      for (c = 1; c <= 5; c++) {
        if (shortest_high[c] == "") { shortest_high[c] = "-"; high_sink[c] = "-"; high_driver[c] = "-" }
        if (shortest_low[c] == "") { shortest_low[c] = "-"; low_sink[c] = "-"; low_driver[c] = "-" }
        print "BYCAUSE", corner, cause[c], sinks[c] + 0, nand[c], shortest_high[c], high_sink[c], high_driver[c],
              shortest_low[c], low_sink[c], low_driver[c]
      }
    }' "$cause_table" >> "$log"
done

result=$(awk '$1 == "PHASES" {
    corners++
    if ($3 != "PASS") failed = 1
    failing[$2] = $7
  }
  $1 == "PROBES" {
    split($4, nand, "/")
    for (i = 1; i <= 2; i++) if (shortest == "" || nand[i] + 0 < shortest + 0) shortest = nand[i]
    if ($5 + 0 < shortest + 0) shortest = $5
    if ($8 + 0 < shortest + 0) shortest = $8
    text = text sprintf("; %s %d clk_core probes (%d failing), nand %s, high %s at %s under %s, low %s at %s under %s, %d clk_reg sinks not held to the limit, shortest %s",
                        $2, $3, failing[$2], $4, $5, $6, $7, $8, $9, $10, $11, $12)
  }
  END {
    if (corners != 2) { print "FAIL phase figures from " corners " corners"; exit }
    printf "%s shortest_phase_ns %s (limit 4.3, high/low)%s\n", failed ? "FAIL" : "PASS", shortest, text
  }' "$log")
echo "CHECK mux-phases $result" >> "$log"

verdict "$log"
