kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["ref_food"]
modes = ["food", "baggage", "shift"]
period_ns = 8.69565
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["ref_bag"]
modes = ["food", "baggage", "shift"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_det"]
modes = ["food", "baggage", "shift"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["clk_core", "out_clk"]
modes = ["food"]
period_ns = 8.69565
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["clk_core", "out_clk"]
modes = ["baggage"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_reg", "axi_clk"]
modes = ["food"]
period_ns = 17.3913
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = ["clk_reg", "axi_clk"]
modes = ["baggage"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["tck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["det_*"]
modes = ["food", "baggage"]
input_ns = [0.0, 7.2]

[[timing.port]]
name = ["out_*"]
modes = ["food"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["out_*"]
modes = ["baggage"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["axi_*"]
modes = ["food", "baggage"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_line_cycles"
max = 1024

# outline at RTL freeze: 1.3:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2650000
