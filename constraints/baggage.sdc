source constraints/common.tcl

# core clock
# clk_core is taken combinationally from ref_bag, so its latency follows the NAND path and never the mux's
# enable flops.
create_generated_clock -name clk_core -combinational -master_clock ref_bag -source [get_ports ref_bag] \
    [get_pins u_mux_test.u_nand_out/Y]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]

# register clock
# The divider gate passes every other clk_core rising edge, so clk_reg is high for half a clk_core period.
create_generated_clock -name clk_reg -edges {1 2 5} -master_clock clk_core -source [get_pins u_mux_test.u_nand_out/Y] \
    [get_pins u_gate_divider.u_icg/GCLK]
set_clock_uncertainty -setup 0.75 [get_clocks clk_reg]

# forwarded clocks
# Each tree is brought out on a port, so the framer and the host see the clocks that their ports are timed to.
create_generated_clock -name out_clk -divide_by 1 -master_clock clk_core -source [get_pins u_out_clk_buf/A] \
    [get_ports out_clk]
create_generated_clock -name axi_clk -divide_by 1 -master_clock clk_reg -source [get_pins u_axi_clk_buf/A] \
    [get_ports axi_clk]
set_clock_uncertainty -setup 0.375 [get_clocks out_clk]
set_clock_uncertainty -setup 0.75 [get_clocks axi_clk]

set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg out_clk axi_clk}]

# mode pins
# Both test pins are tied low in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan clock
# tck is static outside shift, so it is held low and the test mux's b-side flops stay still.
set_case_analysis 0 [get_ports tck]

# clock mux enables
# clk_sel moves only in a line gap, so the reference mux is held on ref_bag here and the switch itself is
# checked by netlist simulation.
set_case_analysis 0 [get_pins u_mux_ref.u_enable_a/Q]
set_case_analysis 1 [get_pins u_mux_ref.u_enable_b/Q]
# test_mode is static, so the test mux is held on its functional side.
set_case_analysis 1 [get_pins u_mux_test.u_enable_a/Q]
set_case_analysis 0 [get_pins u_mux_test.u_enable_b/Q]
# The first stage behind it is cleared by rst_n and never clocked while tck is held, so it stays at 0 too.
set_case_analysis 0 [get_pins u_mux_test.u_sync_b/Q]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# detector inputs
set detector_inputs [get_ports {det_hi_* det_lo_*}]
set_input_delay {*}[at_mean_arrival clk_det] -max 7.2 $detector_inputs
set_input_delay {*}[at_mean_arrival clk_det] -min 0.0 $detector_inputs

# output stream
set out_clock [at_mean_arrival out_clk]
set_input_delay {*}$out_clock -max 5.0 [get_ports out_ready]
set_input_delay {*}$out_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$out_clock -max 5.0 [get_ports {out_data* out_valid out_sol out_eol}]
set_output_delay {*}$out_clock -min 0.0 [get_ports {out_data* out_valid out_sol out_eol}]

# host interface
set axi_clock [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$axi_clock -max 12.5 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 12.5 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# detector fifo crossings
# The Gray pointers and the flush handshake enter two-flop synchronizers, and the storage words are read only
# after their pointer has passed one. Bound each path by the shorter period and skip hold.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks clk_core]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_det]
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_det]

# scan ports
# scan_in reaches only the SCD pins of the chains' first flops, which capture only while scan_en is 1, and
# scan_out, fed by the chains' last flops, is read only while the chains shift. scan_en is held at 0 here and
# shift mode times both, so these paths keep a bound of one clk_core period to keep their wires short, without hold.
# the zero input delay only gives the scan_in paths a clocked launch, which check_setup needs
set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports scan_in*]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 12.5 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
