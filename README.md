# Ranomafana-DERS

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. It takes the high- and low-energy rows of one detector head, 1,024 16-bit pixels each, and for every belt-encoder tick produces one output line of 1,024 matched pairs on one square grid, one pair per clock. The block is one flat level, `ranomafana_ders`, in IHP SG13G2 at 115 MHz (slow corner), with nine 512x64 SRAMs, in three modes (food at 115 MHz, baggage at 80 MHz, scan shift at 25 MHz) on one placement and one clock tree.

![routed layout](runs/routed.png)

## Status

The design is not signed off. The figures below come from the first full pass, run r08 (the flow of commit c81d800; runs/r09_first_full_pass.rst), unless the row names another run.

| target | limit | measured | where |
|---|---|---|---|
| throughput | 1,024 clk_core cycles per 1,024-pair line | 1,024 | bench `test=workload` in the sign-off run |
| setup, food, baggage, shift | no negative slack at the slow, typical and fast corners | worst +0.285 ns (food, slow), baggage +2.563, shift +7.222 | signoff slack, extracted parasitics |
| hold, every mode | no negative slack at the slow, typical and fast corners | worst +0.017 ns (fast) | signoff slack |
| clk_core insertion delay | at most 2.7 ns, slow corner | 2.613 ns food, 2.614 ns baggage | `make clock-report` |
| skew within clk_core and to clk_reg | at most 0.6 ns | 0.432 ns | `make clock-report` |
| clock pin slew | at most 150 ps at the typical corner | 209.5 ps, 14 of 6,785 pins over | signoff clocks (open) |
| clk_core phase during switches | at least 4.3 ns | 4.308 ns (slow), 4.330 ns (fast) | `make mux-phases` |
| idle standard-cell power over full load, food | at most 15% | 14.96% (5.871 mW against 39.243 mW) | `make idle-power` |
| static IR drop per rail | at most 3% | 0.11% VDD, 0.11% VSS | signoff ir, sources at the TopMetal2 crossings |
| TopMetal2 | no shape | none | `make tm2-check` |
| slew, load, port buffers | Liberty limits, a buffer at every port | 3 + 4 pins over slew, 1 over load, 10 inputs unbuffered | signoff electrical (open) |
| clock-domain crossings | every scheme's structure | 9 of 11; two synchronizer first stages feed a scan lockup latch | signoff crossings (open) |
| placed cells | 31,000 planned | 38,331 after placement, 41,864 in the final database (TAPS 2) | runs/r01, runs/r09 |
| starting utilization | 54% | 57.5% after placement and repair | `make check` |
| scan | 8 balanced chains | 8 x 844, 27 lockup latches, every chain shifts | `make scan-flush` |
| reset | no control output unknown after reset | 0 of 678 samples unknown (final netlist, Icarus) | `make reset-xcheck` |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | signoff mutants |
| routing, antennas, DRC, LVS | clean | routing, antenna and LVS pass; DRC pass (density not checked by the command) | signoff |

Open items, each in signoff/pending with its figure and cause:

- The scan stitch puts a lockup latch after two synchronizer first stages (the encoder tick's and the detector reset's), so signoff crossings fails them. The stitch recognises first stages by name, and must find them by structure.
- Ten inputs reach logic without an input buffer (signoff electrical, port_buffers). The flow buffers no ports yet.
- One detoured net keeps 2.9 ns of slew at the slow corner, four SRAM bit-mask pins on tie nets are 23 ps over their 0.38 ns limit at the fast corner, and one flop output drives 303.8 fF against 300 fF.
- 14 clock pins are over 150 ps at the typical corner. The ECO upsizes the tree buffers that drive them, and four were already the largest buffer, so their loads need to be split.
- The locked limits give cells = 62,000, twice the specification's 31,000. The size bar is judged against 62,000, and the placed count is held here against 31,000, which no legal tap count reaches (runs/r01).
- Idle power (14.96%) and the switching phase (4.308 ns) pass with little to spare, and the phase is probed at one flop, the latest clk_core sink.
- The first pass ran from synthesis in a fresh build folder with 8 threads, and its ECO was resumed by hand after a script fix (runs/r09). A `make signoff` of a clean checkout in one piece has not been run.
- In RTL simulation from random register values (Verilator `+verilator+rand+reset+2`), 3 of 16 seeds fail after a single power-up reset, because a reset net that starts low gets no edge while the clock is stopped. The hardware resets on level, and gate-level simulation of the synthesized and final netlists from random starts passes (signoff gatesim).
- Three mutants survive: an inverted clear qualifier in the STATUS write-1-to-clear (register_file.sv), which differs only when an event falls in the first of the two clk_core cycles of a clk_reg write and can't be aimed from the ports, and missing resets on `u_tracker.start` and `u_mapper.column_probe`, which are reloaded before anything reads them.

The project's own checks (`make checks`) all pass on the final layout of r09. Sign-off itself is the `signoff` command; the project's checks cover only what it does not measure.

RTL freeze: the RTL is frozen at commit fb9627c. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Tools

| tool | used for |
|---|---|
| `signoff` (1.6) | the project's sign-off: every check of function, logic, layout, decks and timing |
| Yosys with its built-in `read_slang` | synthesis |
| OpenROAD | floorplan to GDS-ready database, extraction, timing views |
| KLayout Python module (`$PYTHON_EXE`) | GDS streaming and the TopMetal2 check |
| Icarus Verilog, Verilator | the scan-flush, reset and clock-switch simulations, and the power activity run |
| Python 3, Tcl, GNU make | the model, the case generator and the build |

The kit is IHP SG13G2 as installed under `$PDK_ROOT` and `$FLOW_HOME/platforms/ihp-sg13g2`. Nothing of the kit is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan target check, and `signoff run --early` on that database (about 10 minutes on 8 threads) |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole `signoff run`, then the project's own checks; it fails if either fails |
| `make synth floorplan scan pdn global place cts route eco final gds views` | one stage and those before it; each stage reruns only when the content of its inputs changes |
| `make checks` | the own checks on the final layout: `reset-xcheck`, `scan-flush`, `clock-report`, `idle-power`, `mux-phases`, `tm2-check` |
| `python3 model/make_cases.py` | regenerates the bench's cases in tests/cases from the reference model |

`THREADS` (default 8) pins the thread count of every tool, and `BUILD` (default build) names the build folder. `make views` writes the hand-off set into the build folder: final.gds, the abstract LEF, Liberty for the slow and fast corners, final.v, final.spef and one SDC a mode.

## Contents

| folder | holds |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/, tests/ | the self-checking testbench, the reference model and its generated cases |
| constraints/ | the SDC of each mode and their common part |
| flow/ | the stage scripts and settings |
| checks/ | the project's own checks for what the sign-off command does not measure |
| signoff/ | the sign-off configuration, the locked limits and the open items (pending) |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs, a record of each run that decided something, and report excerpts |
