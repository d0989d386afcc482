source constraints/common.tcl

# scan clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]

# core clock
# clk_core is taken combinationally from tck, so its latency follows the NAND path and never the mux's
# enable flops.
create_generated_clock -name clk_core -combinational -master_clock tck -source [get_ports tck] \
    [get_pins u_mux_test.u_nand_out/Y]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]

# register clock
# scan_en holds every root gate open during shift, so clk_reg follows clk_core edge for edge.
create_generated_clock -name clk_reg -combinational -master_clock clk_core -source [get_pins u_mux_test.u_nand_out/Y] \
    [get_pins u_gate_divider.u_icg/GCLK]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]

# forwarded clocks
# Each tree is brought out on a port, so the framer and the host see the clocks that their ports are timed to.
create_generated_clock -name out_clk -divide_by 1 -master_clock clk_core -source [get_pins u_out_clk_buf/A] \
    [get_ports out_clk]
create_generated_clock -name axi_clk -divide_by 1 -master_clock clk_reg -source [get_pins u_axi_clk_buf/A] \
    [get_ports axi_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {out_clk axi_clk}]

set_clock_uncertainty -hold 0.05 [get_clocks {tck clk_core clk_reg out_clk axi_clk}]

# mode pins
# The tester holds both test pins high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# resets
# The tester holds both resets high while the chains shift, because a reset pulse would clear them. test_mode
# bypasses the reset synchronizers, so a live rst_n would also reach the AXI ready outputs combinationally.
set_case_analysis 1 [get_ports {rst_n rst_det_n}]

# clock mux enables
# clk_sel and test_mode are static during shift. The test mux is held on tck, and the reference mux on
# ref_food because its output goes no further than the test mux.
set_case_analysis 1 [get_pins u_mux_ref.u_enable_a/Q]
set_case_analysis 0 [get_pins u_mux_ref.u_enable_b/Q]
set_case_analysis 0 [get_pins u_mux_test.u_enable_a/Q]
set_case_analysis 1 [get_pins u_mux_test.u_enable_b/Q]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# scan ports
set tck_clock [at_mean_arrival tck]
set_input_delay {*}$tck_clock -max 20.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$tck_clock -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$tck_clock -max 20.0 [get_ports scan_out*]
set_output_delay {*}$tck_clock -min 0.0 [get_ports scan_out*]

# detector inputs
# The detector write side runs on tck through the link clock mux, so these inputs are timed to tck.
set_input_delay {*}$tck_clock -max 20.0 [get_ports {det_hi_* det_lo_*}]
set_input_delay {*}$tck_clock -min 0.0 [get_ports {det_hi_* det_lo_*}]

# output stream
set out_clock [at_mean_arrival out_clk]
set_input_delay {*}$out_clock -max 20.0 [get_ports out_ready]
set_input_delay {*}$out_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$out_clock -max 20.0 [get_ports {out_data* out_valid out_sol out_eol}]
set_output_delay {*}$out_clock -min 0.0 [get_ports {out_data* out_valid out_sol out_eol}]

# host interface
set axi_clock [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$axi_clock -max 20.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 20.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs
