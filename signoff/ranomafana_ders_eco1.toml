include = ["signoff/ranomafana_ders_eco1.limits.toml", "signoff/power_sources.toml", "signoff/ranomafana_ders_common.toml"]
design = "$build/eco1/design.json"

# make passes its build folder
[vars]
build = "build"

[files]
synth = "$build/eco1/synth.v"
odb = "$build/eco1/final.odb"
gds = "$build/eco1/final.gds"

# The ECO adds its cells to the released layout and moves none. Fill cells,
# which the comparison leaves out, give way to the new cells.
[frozen]
start = "$build/ranomafana_ders/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

# The range check synthesises alone to 565 cells (67 flops), and the STATUS
# flags with their clear and read path to 36 (3 flops). Two OR gates join
# them to the read data flops, and flops are placed as their scan twins, so
# scan adds no mux cell. Repair is allowed 200 cells: a hold buffer on each
# of the 70 new scan links and 64 correction captures, and room for slew
# buffers and antenna diodes. The estimate is 803 cells.
[[goal]]
figure = "cells_added"
max = 1606

# every start cell keeps its place
[[goal]]
figure = "cells_moved"
max = 0

# planted faults of the own checks
# The ECO has no clock tree stage, so the clock-report and mux-phases faults
# are planted in its final database and timed with its extraction.

[[fault]]
name = "divider_reset_removed"
build = "python3 tests/faults/divider_reset_removed.py $build/eco1/final.v"
command = "make eco1-checks BUILD=$build ECO_CHECKS=reset-xcheck XCHECK_NETLIST=final"
says = "CHECK reset-xcheck FAIL"
needs = ["$build/eco1/final.v"]

[[fault]]
name = "scan_link_broken"
build = "ODB=$build/eco1/final.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/scan_link_broken.tcl"
command = "make eco1-checks BUILD=$build ECO_CHECKS=scan-flush SCAN_STAGE=final"
says = "CHECK scan-flush FAIL"
needs = ["$build/eco1/final.odb"]

[[fault]]
name = "scan_enable_lost"
build = "ODB=$build/eco1/final.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/scan_enable_lost.tcl"
command = "make eco1-checks BUILD=$build ECO_CHECKS=scan-flush SCAN_STAGE=final"
says = "CHECK scan-flush FAIL"
needs = ["$build/eco1/final.odb"]

[[fault]]
name = "topmetal2_shape"
build = "$PYTHON_EXE tests/faults/topmetal2_shape.py $build/eco1/final.gds $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
command = "make eco1-checks BUILD=$build ECO_CHECKS=tm2-check"
says = "CHECK tm2-check FAIL"
needs = ["$build/eco1/final.gds"]

[[fault]]
name = "antenna_diodes_removed"
build = "$PYTHON_EXE tests/faults/antenna_diodes_removed.py $build/eco1/final.gds"
command = "make eco1-checks BUILD=$build ECO_CHECKS=antenna-strict THREADS=4"
says = "CHECK antenna-strict FAIL"
needs = ["$build/eco1/final.gds"]
release = true

[[fault]]
name = "clock_buffer_swapped"
build = "ODB=$build/eco1/final.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/clock_buffer_swapped.tcl"
command = "make eco1-checks BUILD=$build ECO_CHECKS=clock-report CLOCK_STAGE=final"
says = "CHECK clock-report FAIL"
needs = ["$build/eco1/final.odb", "$build/eco1/final_slow.spef", "$build/eco1/final_fast.spef"]
release = true

[[fault]]
name = "trunk_buffer_weak"
build = "ODB=$build/eco1/final.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/trunk_buffer_weak.tcl"
command = "make eco1-checks BUILD=$build ECO_CHECKS=mux-phases SDF_STAGE=final"
says = "CHECK mux-phases FAIL"
needs = ["$build/eco1/final.odb", "$build/eco1/final_slow.spef", "$build/eco1/final_fast.spef"]
release = true

[[fault]]
name = "read_gate_held"
build = "python3 tests/faults/read_gate_held.py $build/eco1/final.v"
command = "make eco1-checks BUILD=$build ECO_CHECKS=idle-power POWER_STAGE=final"
says = "CHECK idle-power FAIL idle_over_load_pct"
needs = ["$build/eco1/final.v", "$build/eco1/final.odb", "$build/eco1/final_slow.spef"]
release = true

# design review findings that the bench covers
# Each patch lands on the project's RTL or bench, so the patched copy is
# made again before the bench runs on it.

[[fault]]
patch = "tests/faults/dr1_overrun_not_flagged.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=back_pressure"

[[fault]]
patch = "tests/faults/dr2_writer_buffer_not_refilled.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=baggage"

[[fault]]
patch = "tests/faults/dr3_window_follows_last_tap.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=sweeps"

[[fault]]
patch = "tests/faults/dr4_taps_wrap.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=sweeps"

[[fault]]
patch = "tests/faults/dr5_fifo_read_on_free_clock.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/dr7_axi_clk_not_clk_reg.patch"
build = "make eco1-source BUILD=$build"
fails = "bench"

[[fault]]
patch = "tests/faults/dr12_switch_enable_reset.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=clocks"

[[fault]]
patch = "tests/faults/dr13_tck_enable_not_cleared.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=powerup"

[[fault]]
patch = "tests/faults/dr14_position_by_line_count.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/dr15_cut_line_takes_slot.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/dr16_detector_reset_in_core.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/dr17_five_line_window.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/dr18_tick_not_queued.patch"
build = "make eco1-source BUILD=$build"
fails = "bench:run/test=errors"
