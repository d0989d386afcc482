# Ranomafana-DERS

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. It takes the high- and low-energy rows of one detector head, 1,024 16-bit pixels each, and for every belt-encoder tick produces one output line of 1,024 matched pairs on one square grid, one pair per clock. The block is one flat level, `ranomafana_ders`, in IHP SG13G2 at 115 MHz (slow corner), with nine 512x64 SRAMs, in three modes (food at 115 MHz, baggage at 80 MHz, scan shift at 25 MHz) on one placement and one clock tree.

![placed layout](runs/placed.png)

## Status

| target | limit | measured | where |
|---|---|---|---|
| throughput | 1,024 clk_core cycles per 1,024-pair line | 1,024 | bench run test=workload, commit 544d2d8 |
| setup, food, placed (ideal clocks) | WNS no worse than -0.43 ns | +0.534 ns | runs/r03 |
| setup, baggage and shift, placed | no negative slack | +3.029 ns, +7.240 ns | runs/r03 |
| hold, every mode, slow and fast corners | no negative slack | not measured after the clock tree (-0.538 ns before it, SRAM inputs) | runs/r03 |
| placed cells | 31,000 planned | 37,960 at TAPS 2 | runs/r01, runs/r03 |
| starting utilization | 54% | 56.6% after placement and repair | runs/r03 |
| coverage | 90% of lines and branches | 100% and 100% | signoff --only coverage, commit 544d2d8 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff --only mutants, commit 544d2d8 |
| clk_core insertion delay | at most 2.7 ns | not measured, no clock tree yet | |
| skew | at most 0.6 ns | not measured | |
| idle power over full load, food | at most 15% | not measured | |
| clk_core phase during switches | at least 4.3 ns | 4.348 ns in RTL simulation; the netlist run with layout delays is not made yet | bench run test=clocks |
| static IR drop per rail | at most 3% | not measured | |

Sign-off so far: `signoff run --only lock,design,bench,coverage,mutants` passes, `signoff run --early` passes lock, constrained, exceptions and sdc in every mode on the placed database, and `gatesim` passes every run on the synthesized netlist. The clock tree, routing, GDS and the whole sign-off run are not done yet; signoff/pending lists the project's own checks that have not passed.

The design is not signed off. Open items:

- The clock tree, routing, GDS and the whole sign-off run in every mode are not done yet.
- The project's own checks of insertion delay, skew, idle power, switching phases, scan flush and TopMetal2 have not run on a final layout (signoff/pending).
- The locked size limit gives 62,000 planned cells, twice the specification's 31,000. The placed count is held here against 31,000, and no legal tap count reaches it (runs/r01).
- In RTL simulation from random register values (Verilator `+verilator+rand+reset+2`), 3 of 16 seeds fail after a single power-up reset, because a reset net that starts low gets no edge while the clock is stopped: `divider_enable` passes one extra clk_reg edge inside the reset, and the tracker can add a random TICK_RATE for the two cycles before the register file leaves reset. The hardware resets on level, and the gate-level runs from random starts pass (signoff gatesim on the synthesized netlist). The bench as signoff runs it passes.
- Two mutants survive (28 of 30 caught): an inverted clear qualifier in the STATUS write-1-to-clear, which only differs when an event falls in the first of the two clk_core cycles of a clk_reg write and can't be aimed from the ports, and a missing reset on `u_tracker.start`, which is reloaded before anything reads it.

## Documents

| document | content |
|---|---|
| doc/interface.rst | ports, registers, line selection, interpolation, resets: the specification that the RTL and the testbench follow |
| doc/plan.rst | implementation plan: units, memories, pipeline, clocks, floorplan, power grid, budgets |
| doc/design_review.rst | review findings with their fixes and covering tests |
| doc/integration.rst | what the chip must provide: clocks, budgets, supply straps, resets |
| runs/ | table of runs and a record of each run that decided something |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; flow/rtl_files.txt gives the order |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | generated stimulus and expected pairs (committed with their generator) |
| constraints/ | one SDC per mode: food.sdc, baggage.sdc, shift.sdc |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| checks/ | the project's own checks of targets that the sign-off command does not measure |
| signoff/ | sign-off configuration and the locked limits |

## Tools

The flow needs the tools of the chip machine image: Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, GNU make, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`. Sign-off is the installed `signoff` command; only `SIGNOFF PASS` from it counts as signed off.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | lock, design and testbench checks with coverage and mutants, the flow through global placement, `signoff --early` on the placed database in every mode, and the floorplan and scan target check |
| `make place` | synthesis to detailed placement |
| `make signoff` | every stage to GDS, then `signoff run` and the project's own checks |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

`build/` is a link to a folder outside the checkout, made by hand. Every result is rebuilt from the committed files, and a stage reruns when the content of its inputs changes.
