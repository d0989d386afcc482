include = ["signoff/ranomafana_ders.limits.toml", "signoff/power_sources.toml", "signoff/ranomafana_ders_common.toml"]
design = "design.json"

# make passes its build folder
[vars]
build = "build"

[files]
synth = "$build/ranomafana_ders/synth.v"
odb = "$build/ranomafana_ders/final.odb"
gds = "$build/ranomafana_ders/final.gds"

# planted faults of the own checks
# The clock-report fault is planted in the clock tree database, which needs no parasitics and so takes
# less time than the final layout. The mux-phases fault is planted in the final database, because on the
# clock tree database of run r21 the check fails without it (4.300 ns at six sinks, which the ECO raises).
# The placement stamps hold the absolute path of the constraints, so make would rebuild placed.odb in a
# copy, and -o keeps the damaged one.

[[fault]]
name = "divider_reset_removed"
build = "python3 tests/faults/divider_reset_removed.py $build/ranomafana_ders/final.v"
command = "make reset-xcheck BUILD=$build XCHECK_NETLIST=final"
says = "CHECK reset-xcheck FAIL"
needs = ["$build/ranomafana_ders/final.v"]

[[fault]]
name = "scan_link_broken"
build = "ODB=$build/ranomafana_ders/final.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/scan_link_broken.tcl"
command = "make scan-flush BUILD=$build SCAN_STAGE=final"
says = "CHECK scan-flush FAIL"
needs = ["$build/ranomafana_ders/final.odb"]

[[fault]]
name = "scan_enable_lost"
build = "ODB=$build/ranomafana_ders/final.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/scan_enable_lost.tcl"
command = "make scan-flush BUILD=$build SCAN_STAGE=final"
says = "CHECK scan-flush FAIL"
needs = ["$build/ranomafana_ders/final.odb"]

[[fault]]
name = "topmetal2_shape"
build = "$PYTHON_EXE tests/faults/topmetal2_shape.py $build/ranomafana_ders/final.gds $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
command = "make tm2-check BUILD=$build"
says = "CHECK tm2-check FAIL"
needs = ["$build/ranomafana_ders/final.gds"]

[[fault]]
name = "antenna_diodes_removed"
build = "$PYTHON_EXE tests/faults/antenna_diodes_removed.py $build/ranomafana_ders/final.gds"
command = "make antenna-strict BUILD=$build THREADS=4"
says = "CHECK antenna-strict FAIL"
needs = ["$build/ranomafana_ders/final.gds"]
release = true

[[fault]]
name = "macro_moved"
build = "ODB=$build/ranomafana_ders/placed.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/macro_moved.tcl"
command = "make check BUILD=$build THREADS=4 -o $build/ranomafana_ders/placed.odb"
says = "cells in the keep-out of u_map"
needs = ["$build/ranomafana_ders/placed.odb"]

[[fault]]
name = "clock_buffer_swapped"
build = "ODB=$build/ranomafana_ders/cts.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/clock_buffer_swapped.tcl"
command = "make clock-report BUILD=$build CLOCK_STAGE=cts"
says = "CHECK clock-report FAIL"
needs = ["$build/ranomafana_ders/cts.odb"]
release = true

[[fault]]
name = "trunk_buffer_weak"
build = "ODB=$build/ranomafana_ders/final.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/trunk_buffer_weak.tcl"
command = "make mux-phases BUILD=$build SDF_STAGE=final"
says = "CHECK mux-phases FAIL"
needs = ["$build/ranomafana_ders/final.odb", "$build/ranomafana_ders/final_slow.spef", "$build/ranomafana_ders/final_fast.spef"]
release = true

[[fault]]
name = "read_gate_held"
build = "python3 tests/faults/read_gate_held.py $build/ranomafana_ders/final.v"
command = "make idle-power BUILD=$build POWER_STAGE=final"
says = "CHECK idle-power FAIL idle_over_load_pct"
needs = ["$build/ranomafana_ders/final.v", "$build/ranomafana_ders/final.odb", "$build/ranomafana_ders/final_slow.spef"]
release = true

# design review findings that the bench covers

[[fault]]
patch = "tests/faults/dr1_overrun_not_flagged.patch"
fails = "bench:run/test=back_pressure"

[[fault]]
patch = "tests/faults/dr2_writer_buffer_not_refilled.patch"
fails = "bench:run/test=baggage"

[[fault]]
patch = "tests/faults/dr3_window_follows_last_tap.patch"
fails = "bench:run/test=sweeps"

[[fault]]
patch = "tests/faults/dr4_taps_wrap.patch"
fails = "bench:run/test=sweeps"

[[fault]]
patch = "tests/faults/dr5_fifo_read_on_free_clock.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/dr7_axi_clk_not_clk_reg.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr12_switch_enable_reset.patch"
fails = "bench:run/test=clocks"

[[fault]]
patch = "tests/faults/dr13_tck_enable_not_cleared.patch"
fails = "bench:run/test=powerup"

[[fault]]
patch = "tests/faults/dr14_position_by_line_count.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/dr15_cut_line_takes_slot.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/dr16_detector_reset_in_core.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/dr17_six_line_window.patch"
fails = "bench:run/test=baggage"

[[fault]]
patch = "tests/faults/dr18_tick_not_queued.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/tick_sampled_by_core.patch"
fails = "bench:run/test=clocks"
