# reference clocks
create_clock -name ref_food -period 8.6957 [get_ports ref_food]
create_clock -name ref_bag -period 12.5 [get_ports ref_bag]
set_clock_uncertainty -setup 0.261 [get_clocks ref_food]
set_clock_uncertainty -setup 0.375 [get_clocks ref_bag]

# detector link clock
create_clock -name clk_det -period 16.0 [get_ports clk_det]
set_clock_uncertainty -setup 0.48 [get_clocks clk_det]

# encoder tick
# Each rising edge of enc_tick toggles one flop, tick_toggle, whose level is synchronized into clk_core. Its
# only register path is the toggle's own loop. The interface gives enc_tick at least 30 ns high and low and
# 2 us between ticks; the clock is declared at 40 ns, 20 ns high, which no tick is faster than.
create_clock -name enc_tick -period 40.0 [get_ports enc_tick]
set_clock_uncertainty -setup 1.2 [get_clocks enc_tick]

set_clock_uncertainty -hold 0.05 [get_clocks {ref_food ref_bag clk_det enc_tick}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# asynchronous inputs
set asynchronous_inputs [get_ports {rst_n rst_det_n clk_sel}]
# The zero delay on ref_food only gives these paths a clocked launch, which check_setup needs to count their
# endpoints as constrained. The set_max_delay below replaces the setup check.
set_input_delay 0.0 -clock ref_food $asynchronous_inputs
# Each pin enters a two-flop synchronizer or a reset synchronizer, so the wire to the first stage is bounded
# and hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# tick crossing
# tick_toggle enters the two-flop synchronizer u_tick_sync, and its level holds for at least 2 us, so the
# wire to the first stage is bounded like an asynchronous input's and hold is not checked. clk_core is
# created in each mode's file, after this one, so the bound names the first stage's data pin.
set tick_sync_first [get_pins u_tick_sync.stage_1*/D]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks enc_tick] -to $tick_sync_first
set_false_path -hold -from [get_clocks enc_tick] -to $tick_sync_first
