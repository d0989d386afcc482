# Ranomafana-DERS

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. It takes the high- and low-energy rows of one detector head, 1,024 16-bit pixels each, and for every belt-encoder tick produces one output line of 1,024 matched pairs on one square grid, one pair per clock. The block is one flat level, `ranomafana_ders`, in IHP SG13G2 at 115 MHz (slow corner), with nine 512x64 SRAMs, in three modes (food at 115 MHz, baggage at 80 MHz, scan shift at 25 MHz) on one placement and one clock tree.

![routed layout](runs/routed.png)

## Status

The sign-off command passes on the r10 layout (SIGNOFF PASS), but the design does not yet meet every target of the specification: the project's idle power check misses its limit by 0.03 points, and the planned cell count stands against the locked limit. The figures below come from run r10, a `make signoff` of a clean checkout of commit 40b9c18 in one piece (runs/r10_clean_pass.rst), unless the row names another run.

| target | limit | measured | where |
|---|---|---|---|
| throughput | 1,024 clk_core cycles per 1,024-pair line | 1,024 | bench `test=workload` in the sign-off run |
| setup, food, baggage, shift | no negative slack at the slow, typical and fast corners | worst +0.328 ns (food, slow), baggage +2.656, shift +7.262 | signoff slack, extracted parasitics |
| hold, every mode | no negative slack at the slow, typical and fast corners | worst +0.033 ns (fast) | signoff slack |
| clk_core insertion delay | at most 2.7 ns, slow corner | 2.674 ns food, 2.670 ns baggage | `make clock-report` |
| skew within clk_core and to clk_reg | at most 0.6 ns | 0.496 ns | `make clock-report` |
| clock pin slew | at most 150 ps at the typical corner | 147.7 ps | signoff clocks |
| clk_core phase during switches | at least 4.3 ns | 4.303 ns (slow), 4.329 ns (fast) | `make mux-phases` |
| idle standard-cell power over full load, food | at most 15% | 15.03% (5.898 mW against 39.240 mW), missed | `make idle-power` (open) |
| static IR drop per rail | at most 3% | 0.118% | signoff ir, sources at the TopMetal2 crossings |
| TopMetal2 | no shape | none | `make tm2-check` |
| slew, load, port buffers | Liberty limits, a buffer at every port that switches | no pin over a limit, every switching port buffered | signoff electrical |
| clock-domain crossings | every scheme's structure | 11 of 11 items pass | signoff crossings |
| placed cells | 31,000 planned | 42,150 in the final database (TAPS 2) | runs/r01, runs/r10 |
| starting utilization | 54% | 57.7% after placement and repair | `make check` |
| scan | 8 balanced chains | 8 x 844, 27 lockup latches, every chain shifts | `make scan-flush` |
| reset | no control output unknown after reset | 0 of 678 samples unknown (final netlist, Icarus) | `make reset-xcheck` |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | signoff mutants |
| routing, antennas, DRC, LVS | clean | routing, antenna and LVS pass; DRC pass (density not checked by the command) | signoff |

The sign-off command passes on the r10 layout. Its run with `--record` from the project folder (lock compared, pending list of commit 2ab1c6f) ended `SIGNOFF PASS ranomafana_ders: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` and wrote runs/signoff.csv; the run inside the `make signoff` of r10 had failed crossings, clocks and electrical only on the pending rows of r09's misses, which nothing failed any more, and record on one figure that moved by 2.2% (runs/r10_clean_pass.rst). A plain run after it, which compares runs/signoff.csv, ended `SIGNOFF PASS ranomafana_ders: 30 passed; not applicable: frozen, rebuilt, levels, faults`. The project's own idle power check fails, so the design does not yet meet every target of the specification.

Open items, each in signoff/pending with its figure and cause:

- Idle power is 15.03% of full load against 15%. The 144 input buffers that sign-off's port check called for take 36.1 uW in the idle window, most of it on the detector data ports, which switch there; r09, without them, read 14.96%. The figure has to come down elsewhere, in the design or the tree, in a new pass.
- The locked limits give cells = 62,000, twice the specification's 31,000. The size bar is judged against 62,000, and the placed count is held here against 31,000, which no legal tap count reaches (runs/r01).

Listed weaknesses:

- Three passing checks have little to spare: the clk_core insertion delay (2.674 ns against 2.7), the switching phase (4.303 ns against 4.3, probed at one flop, the latest clk_core sink) and the worst clock pin slew (147.7 ps against 150).
- After detailed routing, one net detoured by the router read 3.41 ns of slew and the routed setup slack -0.499 ns with both corners loaded, although global routing had shown the timing met; the ECO's first session buffered it (runs/r10_clean_pass.rst).
- In RTL simulation from random register values (Verilator `+verilator+rand+reset+2`), 3 of 16 seeds fail after a single power-up reset, because a reset net that starts low gets no edge while the clock is stopped. The hardware resets on level, and gate-level simulation of the synthesized and final netlists from random starts passes (signoff gatesim).
- Three mutants survive: an inverted clear qualifier in the STATUS write-1-to-clear (register_file.sv), which differs only when an event falls in the first of the two clk_core cycles of a clk_reg write and can't be aimed from the ports, and missing resets on `u_tracker.start` and `u_mapper.column_probe`, which are reloaded before anything reads them.

The project's own checks (`make checks`) pass on the final layout of r10 except idle-power. Sign-off itself is the `signoff` command; the project's checks cover only what it does not measure.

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
