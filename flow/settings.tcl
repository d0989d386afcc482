# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_name RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_name.lef
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/${sram_name}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${sram_name}_fast_1p32V_m55C.lib]
set site_name CoreSite
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# synthesis
set top_name ranomafana_ders
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}
# Delay cells are kept out of ABC so that they appear only where hold repair puts them.
set synth_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
# food clk_core period, the tightest functional clock
set abc_period_ps 8696
# Delay-oriented mapping: the kit's default script left logic about 1.25 ns slower at this size.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set write_gate_cell sg13g2_slgcp_1
set write_gate_ports GATE:CLK:GCLK
# Enabled registers of these units and these FIFO registers get write-enable
# clock gates. Units are picked by source file, because flattening names a
# unit's output registers after the top-level net.
set write_gate_sources {register_file.sv coefficient_table.sv line_tracker.sv}
set write_gate_registers {u_fifo_hi.storage* u_fifo_lo.storage* u_fifo_hi.beat_* u_fifo_lo.beat_* u_fifo_hi.half_* u_fifo_lo.half_*}
# The host write-data word keeps its mux. It drives the map SRAM's data pins
# along 784 um of the macro's edge, and behind a gate its tree reached 3.0 ns
# of insertion, 0.3 ns past the rest of clk_reg.
set write_gate_excluded {map_sram_write_data*}
# Groups below 8 flops keep their enable mux, which is smaller than a gate and its tree branch.
set write_gate_min_flops 8

# floorplan
# The outline and band heights were frozen with the RTL: a 1.3:1 core sized for
# 54% standard-cell utilization of its free area, bands in proportion to their
# units' cell area, from the synthesis of run r10. A later netlist moves the
# utilization, not the die.
set core_utilization 0.54
set frozen_core_width 1835.04
set frozen_core_height 1413.72
set frozen_band_heights {low_channel 207.8 central_band 229.1 high_channel 211.5}
# two rows of margin leave room for pin access between the die edge and the first cell row
set core_margin 7.56
# The TopMetal1 track offset matches the supply straps, so the router keeps its tracks clear of them.
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# Signal routing starts on Metal2 because Metal1 carries the cell pins and rails, and stops at TopMetal1 because TopMetal2 belongs to the chip.
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# 2 tracks between pins, so every pin has a free neighbour track for its escape
set pin_min_distance 2
# one row keeps cell rails and pin-side Metal2 clear of the macro edge
set macro_halo_x 1.92
set macro_halo_y 3.78
# units of each floorplan region, as name prefixes of the flat netlist
set spine_units {u_mux_ref u_mux_test u_reset_core u_reset_reg u_reset_det u_gate_write_hi u_gate_write_lo u_gate_read_hi u_gate_read_lo u_gate_map u_gate_divider}
set high_channel_units {u_fifo_hi u_writer_hi u_reader_hi u_interp_hi u_coef_hi u_bank_hi_0 u_bank_hi_1 u_bank_hi_2 u_bank_hi_3}
set low_channel_units {u_fifo_lo u_writer_lo u_reader_lo u_interp_lo u_coef_lo u_bank_lo_0 u_bank_lo_1 u_bank_lo_2 u_bank_lo_3}
set central_band_units {u_map u_mapper u_tracker u_regs u_output}
# utilization range accepted by the floorplan check, the planned 54% plus what repair adds before placement ends
set utilization_range {50.0 64.0}

# scan
set scan_chain_count 8
set scan_flop_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_unscanned {u_mux_ref.* u_mux_test.* tick_toggle*}
set lockup_latch sg13g2_dllrq_1
set chain_balance_pct 1.0

# power grid
# 40 mW at 1.08 V is 37 mA, so 18 TopMetal1 straps a net carry 2 mA each, against 15 mA/um of EM limit.
# A 3 um TopMetal1 strap (7 mohm/um) fed from one end then drops 2 mA x 7 mohm/um x 1400 um / 2 = 10 mV (0.8%).
set strap_top_width 3.0
set strap_top_pitch 100.0
set strap_top_offset 25.0
# A 37.8 um pitch (ten rows) crosses every SRAM supply pin five times a net, and each strap carries under 1 mA.
# A 2 um Metal5 strap (52 mohm/um) over the 50 um to the next TopMetal1 strap drops under 3 mV at that current.
# the half-row offset centres each strap between two rails, clear of the other net's via stacks
set strap_m5_width 2.0
set strap_m5_pitch 37.8
set strap_m5_offset 1.89
set rail_width 0.44

# placement
# 0.60 spreads the 54% logic evenly and leaves room for the hold buffers at the SRAM inputs
set place_density 0.60
# inputs left without a port buffer: the clocks enter the tree at the clock
# muxes, and test_mode holds one value in every mode
set unbuffered_inputs {ref_food ref_bag clk_det tck test_mode}
set port_buffer sg13g2_buf_2
set setup_margin 0.0
set slew_margin 20
set cap_margin 20
# clock tree
# Pieces of a band get their own tree, and a register tree is raised only
# while its latest sink stays under the aim, both at the slow corner.
set clock_region_width 300.0
set clock_latest_aim 2.45
set clock_buffer_distance 200

# Global-route layer adjustments also steer the placer's congestion estimate.
set route_adjust {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
