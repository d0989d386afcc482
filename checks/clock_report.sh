#!/usr/bin/env bash
set -u
source "$(dirname "$0")/common.sh" clock-report
require_tool openroad

insertion_limit=2.7
skew_limit=0.6

stage=${CLOCK_STAGE:-final}
database=${CLOCK_DB:-$OUT/$stage.odb}
require "$database"

log=$check_dir/clock_report.log
: > "$log"
echo "database: $database" >> "$log"

summaries=()
for corner in slow fast; do
  spef=""
  if [ "$stage" = final ]; then
    spef=$OUT/final_$corner.spef
    [ -s "$spef" ] || spef=$OUT/final.spef
    [ -s "$spef" ] || fail "missing input $OUT/final_$corner.spef (or $OUT/final.spef)"
  fi
  for mode in food baggage shift; do
    summary=$check_dir/clock_${mode}_$corner.txt
    rm -f "$summary"
    run "$log" env MODE=$mode CORNER=$corner CLOCK_DB="$database" SPEF="$spef" SUMMARY="$summary" \
      SINK_REPORT="$check_dir/clock_sinks_${mode}_$corner.txt" SDC_DIR="$SDC_DIR" \
      openroad -no_init -no_splash -threads 4 -exit checks/clock_report.tcl
    require "$summary"
    summaries+=("$summary")
  done
done
cat "${summaries[@]}" >> "$log"

result=$(cat "${summaries[@]}" | awk -v insertion_limit=$insertion_limit -v skew_limit=$skew_limit '
  $1 == "insertion" && $3 == "slow" {
    insertion[$2] = $11; skew[$2] = $19; core_skew[$2] = $21
    if ($20 != "core_skew" || $11 > insertion_limit || $19 > skew_limit || $21 > skew_limit) failed = 1
  }
  $1 == "insertion" { insertions++ }
  $1 == "slew" { slews++; limits += $5; over += $9; if ($9 > 0) failed = 1 }
  END {
    if (insertions != 4 || slews != 6 || insertion["food"] == "" || insertion["baggage"] == "") {
      print "FAIL incomplete reports"
      exit
    }
    slew_text = limits == 0 ? "none set in any mode" : sprintf("%d pins over", over)
    printf "%s insertion_food_ns %s insertion_baggage_ns %s (limit %s) core_skew_food_ns %s core_skew_baggage_ns %s all_sink_skew_food_ns %s all_sink_skew_baggage_ns %s (limit %s) clock_path_slew %s\n",
      failed ? "FAIL" : "PASS", insertion["food"], insertion["baggage"], insertion_limit,
      core_skew["food"], core_skew["baggage"], skew["food"], skew["baggage"], skew_limit, slew_text
  }')
echo "CHECK clock-report $result" >> "$log"

verdict "$log"
