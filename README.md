# Ranomafana-DERS

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. It takes the high- and low-energy rows of one detector head, 1,024 16-bit pixels each, and for every belt-encoder tick produces one output line of 1,024 matched pairs on one square grid, one pair per clock. The block is one flat level, `ranomafana_ders`, in IHP SG13G2 at 115 MHz (slow corner), with nine 512x64 SRAMs, in three modes (food at 115 MHz, baggage at 80 MHz, scan shift at 25 MHz) on one placement and one clock tree.

![routed layout](runs/routed.png)

## Status

| target | limit | measured | where |
|---|---|---|---|
| throughput | 1,024 clk_core cycles per 1,024-pair line | 1,024 | bench run test=workload, commit 544d2d8 |
| setup, food, placed (ideal clocks) | WNS no worse than -0.43 ns | +0.534 ns | runs/r03 |
| setup, baggage and shift, placed | no negative slack | +3.029 ns, +7.240 ns | runs/r03 |
| hold after the clock tree, slow and fast corners | no negative slack | food and baggage +0.059 ns slow, +0.021 ns fast; shift -0.222 ns (one scan input path) | runs/r04, placement parasitics |
| placed cells | 31,000 planned | 37,960 at TAPS 2 | runs/r01, runs/r03 |
| starting utilization | 54% | 56.6% after placement and repair | runs/r03 |
| coverage | 90% of lines and branches | 100% and 100% | signoff --only coverage, commit 544d2d8 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff --only mutants, commit 544d2d8 |
| clk_core insertion delay | at most 2.7 ns | 2.614 ns food, 2.589 ns baggage (slow corner, placement parasitics) | make clock-report on the tree of runs/r04 |
| skew within clk_core and to clk_reg | at most 0.6 ns | 0.472 ns | make clock-report on the tree of runs/r04 |
| idle power over full load, food | at most 15% | 17.1% (6.75 mW against 39.4 mW), an estimate with placement parasitics | make idle-power on the tree of runs/r04 |
| clk_core phase during switches | at least 4.3 ns | 4.300 ns at the slow corner with the tree's delays, at the limit (4.348 ns in RTL simulation) | make mux-phases on the tree of runs/r04 |
| static IR drop per rail | at most 3% | not measured | |

Sign-off so far: `signoff run --only lock,design,bench,coverage,mutants` passes, `signoff run --early` passes lock, constrained, exceptions and sdc in every mode on the placed database, and `gatesim` passes every run on the synthesized netlist. The clock tree, routing, GDS and the whole sign-off run are not done yet; signoff/pending lists the project's own checks that have not passed.

The design is not signed off. Open items:

- The block routes with no router violation (runs/r06), after the scan stitch was changed to keep every link out of the macro rows (runs/r05). Fill, the final database, the GDS and the whole sign-off run in every mode are not done yet. One antenna violation is left, and the fanout-split clock buffers share their nets' names, which leaves those nets without parasitics.
- Idle power (17.1%) is over its limit and the switching phase is at its limit on the clock-tree database. The tracker's 517 ungated flops take 2.05 mW of the idle power, and the NAND that drives the clock trunk falls 56 ps slower than it rises.
- The project's own checks have run on the placed and clock-tree databases only, not on a final layout (signoff/pending).
- The locked size limit gives 62,000 planned cells, twice the specification's 31,000. The placed count is held here against 31,000, and no legal tap count reaches it (runs/r01).
- In RTL simulation from random register values (Verilator `+verilator+rand+reset+2`), 3 of 16 seeds fail after a single power-up reset, because a reset net that starts low gets no edge while the clock is stopped: `divider_enable` passes one extra clk_reg edge inside the reset, and the tracker can add a random TICK_RATE for the two cycles before the register file leaves reset. The hardware resets on level, and the gate-level runs from random starts pass (signoff gatesim on the synthesized netlist). The bench as signoff runs it passes.
- Three mutants survive (28 of 30 and 19 of 20 caught, above the bars): an inverted clear qualifier in the STATUS write-1-to-clear (register_file.sv), which only differs when an event falls in the first of the two clk_core cycles of a clk_reg write and can't be aimed from the ports, and missing resets on `u_tracker.start` and `u_mapper.column_probe`, which are reloaded before anything reads them. One more, the reset term of the write gate's enable, is set aside by the tool as a power-saving enable.
