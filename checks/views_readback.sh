#!/usr/bin/env bash
set -u
source "$(dirname "$0")/common.sh" views-check
require_tool openroad

# A port slack read back from the views may differ from the database's by
# this much, the rounding of the SDC's four decimals.
tolerance=0.001

# A session past 15 minutes has hung; the others take one to two.
check_timeout=900

spef_override=${READBACK_SPEF:-}
sdc_override=${READBACK_SDC:-}
require "$OUT/final.odb" "$OUT/final.spef" "$OUT/final.v" "$OUT/ranomafana_ders.lef"
for corner in slow typ fast; do
  require "$OUT/final_$corner.spef" "$OUT/ranomafana_ders_$corner.lib"
done
for mode in food baggage shift; do
  require "$OUT/ranomafana_ders_$mode.sdc" "$SDC_DIR/$mode.sdc"
done

log=$check_dir/views_readback.log
: > "$log"

# sessions
# Each session reads one corner. Four run at once, on one thread each.
sessions=()
for corner in slow typ fast; do
  sessions+=("top - $corner")
done
for mode in food baggage shift; do
  for corner in slow fast; do
    sessions+=("database $mode $corner" "views $mode $corner")
  done
done

run_session() {
  local source=$1 mode=$2 corner=$3
  local name=${source}_${mode}_$corner
  local spef=${spef_override:-$OUT/final_$corner.spef}
  local sdc=${sdc_override:-$OUT/ranomafana_ders_$mode.sdc}
  rm -f "$check_dir/readback_$name.txt"
  timeout -k 30 "$check_timeout" env READBACK_SOURCE=$source MODE=$mode CORNER=$corner \
    READBACK_SPEF="$spef" READBACK_SDC="$sdc" SDC_DIR="$SDC_DIR" OUT="$OUT" \
    SUMMARY="$check_dir/readback_$name.txt" WRAPPER="$check_dir/views_top_$corner.v" \
    openroad -no_init -no_splash -threads 1 -exit checks/views_readback.tcl > "$check_dir/readback_$name.log" 2>&1
  echo "$name exit $?" > "$check_dir/readback_$name.status"
}

start=$(date +%s)
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  run_session $session &
done
wait
echo "sessions took $(( $(date +%s) - start )) s" >> "$log"

# loads
problems=()
for session in "${sessions[@]}"; do
  set -- $session
  name=${1}_${2}_$3
  cat "$check_dir/readback_$name.status" >> "$log" 2>/dev/null || problems+=("$name did not finish")
  grep -q " exit 0$" "$check_dir/readback_$name.status" 2>/dev/null || problems+=("$name failed (see $check_dir/readback_$name.log)")
  grep -E "^\[ERROR" "$check_dir/readback_$name.log" >> "$log" && problems+=("$name has errors")
  [ -s "$check_dir/readback_$name.txt" ] || problems+=("$name wrote no summary")
  cat "$check_dir/readback_$name.txt" >> "$log" 2>/dev/null
done

# comparison
# Every mode and corner needs both its lines, and each figure must be a number.
comparison=$(cat "$check_dir"/readback_*_*_*.txt 2>/dev/null | awk -v tolerance=$tolerance '
  $1 == "slack" { key = $3 " " $4 " " $5; slack[$2, key, "input"] = $7; slack[$2, key, "output"] = $9; keys[key] = 1 }
  END {
    worst = 0; count = 0
    split("input output", sides, " ")
    for (key in keys) {
      for (i = 1; i <= 2; i++) {
        side = sides[i]
        a = slack["database", key, side]; b = slack["views", key, side]
        if (a !~ /^-?[0-9]+\.[0-9]+$/ || b !~ /^-?[0-9]+\.[0-9]+$/) { printf "bad %s %s\n", key, side; continue }
        difference = a - b; if (difference < 0) difference = -difference
        count++
        if (difference > worst) { worst = difference; where = key " " side }
        if (difference > tolerance) printf "differs %s %s database %s views %s\n", key, side, a, b
      }
    }
    printf "compared %d worst %.4f %s\n", count, worst, where
  }')
echo "$comparison" >> "$log"
echo "$comparison" | grep -q "^compared 12 " || problems+=("expected 12 slack pairs: $(echo "$comparison" | tail -1)")
bad=$(echo "$comparison" | grep -c "^bad \|^differs ")
[ "$bad" -eq 0 ] || problems+=("$bad slack figures missing or past $tolerance ns: $(echo "$comparison" | grep "^bad \|^differs " | head -1)")

summary=$(echo "$comparison" | tail -1 | awk '{print "12 slack pairs, worst difference " $4 " ns (" $5 " " $6 " " $7 " " $8 ")"}')
tops=$(grep -h "^top " "$check_dir"/readback_top_-_*.txt 2>/dev/null | wc -l)
if [ ${#problems[@]} -eq 0 ]; then
  echo "CHECK views-check PASS $summary, block loaded as a top at $tops corners" >> "$log"
else
  echo "CHECK views-check FAIL ${problems[0]} (${#problems[@]} problems, see $log)" >> "$log"
fi
verdict "$log"
