include = ["signoff/ranomafana_ders.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# make passes its build folder
[vars]
build = "build"

[files]
synth = "$build/ranomafana_ders/synth.v"
odb = "$build/ranomafana_ders/final.odb"
gds = "$build/ranomafana_ders/final.gds"

[[mode]]
name = "food"
sdc = ["constraints/food.sdc"]

[[mode]]
name = "baggage"
sdc = ["constraints/baggage.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drive, load and shift budgets, which the limits leave to the project
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# asynchronous inputs and resets

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
gated_by = ["u_mux_ref.enable_a", "u_mux_ref.enable_b"]
reason = "the mux select is caught on the falling edge of each reference clock by the mux's own two-flop chain, gated by the other side's enable"

[[crossing]]
scheme = "synchroniser"
from = ["enc_tick", "rst_det_n"]
reason = "belt-encoder tick and the detector reset as a flush request, each through a sync_bit into clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_det_n"]
reason = "asserted asynchronously and released through a reset_sync in each clock domain, and inside the clock muxes it clears only the synchronizer chains"

# detector fifo

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_hi.pointer_sync[*].u_write_pointer_sync.data_in", "u_fifo_lo.pointer_sync[*].u_write_pointer_sync.data_in",
        "u_fifo_hi.pointer_sync[*].u_read_pointer_sync.data_in", "u_fifo_lo.pointer_sync[*].u_read_pointer_sync.data_in"]
reason = "Gray-coded FIFO pointers, one bit changes per step, each bit through its own sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_hi.acknowledge", "u_fifo_lo.acknowledge"]
reason = "flush acknowledge of the four-phase handshake, held until the core side drops its request"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_fifo_hi.u_flush_sync.stage_1*", "u_fifo_lo.u_flush_sync.stage_1*"]
reason = "flush request of the four-phase handshake, held until acknowledged; named by its first stage because synthesis renames the flushing flop"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_hi.storage*", "u_fifo_lo.storage*"]
reason = "FIFO words are written in clk_det and read in clk_core only after the synchronized write pointer has passed them"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added by the flow after synthesis, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock-tree branch to another"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a whole 32-bit word, so the byte offset of an address is not decoded"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# planted faults of the own checks
# The clock-report and mux-phases faults are planted in the clock tree database, which needs no
# parasitics and so takes less time than the final layout. The placement stamps hold the absolute path of
# the constraints, so make would rebuild placed.odb in a copy, and -o keeps the damaged one.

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
build = "ODB=$build/ranomafana_ders/cts.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/trunk_buffer_weak.tcl"
command = "make mux-phases BUILD=$build SDF_STAGE=cts"
says = "CHECK mux-phases FAIL"
needs = ["$build/ranomafana_ders/cts.odb"]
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
patch = "tests/faults/dr17_five_line_window.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/dr18_tick_not_queued.patch"
fails = "bench:run/test=errors"
