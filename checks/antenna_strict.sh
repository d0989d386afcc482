#!/usr/bin/env bash
# Antenna ratios on the final GDS, with a stricter reading of the kit's
# antenna deck: a net counts as protected at a metal layer only where a diode
# joins it through that layer or a lower one. The kit's deck counts a net as
# protected once any diode joins it, at any layer; the sign-off command does
# not run this reading. The deck is a run-time copy in the build folder,
# edited as 'signoff help closing' (section ihp-sg13g2) gives.
set -u
source "$(dirname "$0")/common.sh" antenna-strict
python=${PYTHON_EXE:-python3}
require_tool "$python" klayout sed

gds=${ANTENNA_GDS:-$OUT/final.gds}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
require "$gds" "$deck_dir/antenna.drc"

log=$check_dir/antenna_strict.log
deck=$check_dir/antenna_strict.drc
report=$check_dir/antenna_strict.lyrdb
: > "$log"
rm -f "$report"
echo "gds: $gds" >> "$log"

# Each edit must match exactly once, or the kit's deck has changed under it.
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' 'script_dir = '; do
  count=$(grep -cF "$pattern" "$deck_dir/antenna.drc")
  [ "$count" -eq 1 ] || fail "the kit's antenna deck holds '$pattern' $count times, not once"
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
cmp -s "$deck" "$deck_dir/antenna.drc" && fail "the deck edit changed nothing"

run "$log" klayout -b -r "$deck" -rd input="$gds" -rd topcell=ranomafana_ders -rd report="$report" \
  -rd threads="${THREADS:-1}"
require "$report"
timeout -k 30 "$check_timeout" "$python" checks/antenna_strict.py "$report" "$gds" >> "$log" 2>&1
verdict "$log"
