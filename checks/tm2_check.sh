#!/usr/bin/env bash
set -u
source "$(dirname "$0")/common.sh" tm2-check
python=${PYTHON_EXE:-python3}
require_tool "$python"

gds=${TM2_GDS:-$OUT/final.gds}
layer_properties=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
require "$gds" "$layer_properties"

log=$check_dir/tm2_check.log
: > "$log"
echo "gds: $gds" >> "$log"
timeout -k 30 "$check_timeout" "$python" checks/tm2_check.py "$gds" "$layer_properties" >> "$log" 2>&1

verdict "$log"
