[[mode]]
name = "food"
sdc = ["constraints/food.sdc"]

[[mode]]
name = "baggage"
sdc = ["constraints/baggage.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The encoder tick clocks one flop, the tick toggle, and the limits give it no clock. Its period and
# uncertainty are the project's: 40 ns is shorter than the 60 ns of enc_tick's shortest high and low
# phases, and the setup uncertainty is 3% of the period, as for every other clock. In shift the "*"
# entry of the limits binds it.
[[timing.clock]]
name = ["enc_tick"]
modes = ["food", "baggage"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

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
from = ["tick_toggle", "rst_det_n"]
reason = "the belt-encoder tick as the level of a flop that each rising edge of enc_tick toggles, and the detector reset as a flush request, each through a sync_bit into clk_core"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["tick_toggle"]
reason = "rst_n clears the tick toggle, which is clocked by enc_tick, directly and not through a synchronizer, because a synchronizer on enc_tick would release only after two ticks and lose them. The interface holds enc_tick low for 50 ns after rst_n rises, so no edge of the toggle's clock comes near the release"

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
