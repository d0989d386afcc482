# Ranomafana-DERS

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. It takes the high- and low-energy rows of one detector head, 1,024 16-bit pixels each, and for every belt-encoder tick produces one output line of 1,024 matched pairs on one square grid, one pair per clock. The block is one flat level, `ranomafana_ders`, in IHP SG13G2 at 115 MHz (slow corner), with nine 512x64 SRAMs, in three modes (food at 115 MHz, baggage at 80 MHz, scan shift at 25 MHz) on one placement and one clock tree.

![routed layout](runs/routed.png)

## Status

This is release 1.0 (doc/release.rst). The design is not signed off. The release run, run r15, is a `make signoff` of a clean checkout of commit c9f7cdb with an empty build folder, followed by `signoff run --release` on the same build (runs/r15_release.rst). It ended `SIGNOFF FAIL ranomafana_ders (not signed off): 26 passed; failed: slack, clocks, electrical, record`. Every clock target of the specification that the project's own checks measure is now met with margin, and the own checks pass on the release layout (views-check with the view writer committed after the release, since the release commit's shift SDC did not finish a timing session). The layout breaks three of the command's checks, each at one place:

- clk_det port skew, 0.995 ns against 0.5 ns at the slow corner (15 of 68 port registers). The change that put a buffer beside the clk_core write-enable gates also took the FIFO's write-enable gates off the balance list, so their trees and the ungated FIFO port registers were left 1 ns apart.
- Fanout 9 against 8 on one clock tree buffer, clkbuf_2_2_0_clock_band_net13679, to which the ECO's twin driver added a load.
- Output hold in shift at the fast corner, -0.016 ns from u_regs.read_address[10] to scan_out[0], where the ECO's own session read +0.047 ns and repaired nothing.

The fixes for all three are committed after the release run (commits c17c572 and 25df180). The balance fix was checked at the tree stage and the fanout fix in one ECO session on the release run's routed database; the hold fix was not run. They are not built through routing, so the release's layout is the one described here. Each stands in signoff/pending until a full run passes. The record bar also failed, because this layout moved setup slack and excepted endpoints from r13's figures; a `signoff run --record` of the same build renewed runs/signoff.csv.

| target | limit | r15 | where |
|---|---|---|---|
| throughput | 1,024 clk_core cycles per 1,024-pair line | 1,024 | bench `test=workload` |
| setup, food, baggage, shift | no negative slack at the slow, typical and fast corners | worst +0.227 ns (food, slow), baggage +2.580, shift +7.171 | signoff slack |
| hold, every mode | no negative slack at the slow, typical and fast corners | -0.016 ns (shift, fast, scan_out[0]), missed; food and baggage +0.050 ns | signoff slack (open) |
| clk_core insertion delay | at most 2.7 ns, slow corner | 2.552 ns food, 2.547 ns baggage | `make clock-report` |
| skew within clk_core and to clk_reg | at most 0.6 ns | 0.503 ns | `make clock-report` |
| port register skew | at most 0.5 ns a clock | clk_core 0.207, clk_reg 0.120, clk_det 0.995 ns, missed | signoff clocks (open) |
| clock pin slew | at most 150 ps at the typical corner | 103.2 ps | signoff clocks |
| fanout | Liberty limit of 8 | one pin at 9, missed | signoff electrical (open) |
| clk_core phase during switches | at least 4.3 ns at every clk_core sink | 4.328 ns (slow, high and low), 4.335 ns (fast), 4,569 sinks | `make mux-phases`, runs/r15_clock_switch.rst |
| idle standard-cell power over full load, food | at most 15% | 8.74% (3.304 mW against 37.821 mW) | `make idle-power`, runs/r15_idle_power.rst |
| static IR drop per rail | at most 3% | 0.122% | signoff ir |
| TopMetal2 | no shape | none | `make tm2-check` |
| die area | at most 2,650,000 um2, frozen outline | 2,643,926 um2 (1850.40 x 1428.84 um) | signoff goals |
| clock-domain crossings | every scheme's structure | 11 of 11 items pass | signoff crossings |
| size | 32,000 cells after synthesis (TAPS 2, doc/plan.rst), locked ceiling 62,000 | 31,684 cells, buffers and ties aside; 41,373 placed | signoff size |
| starting utilization | 54% | 53.3% at synthesis | `make check` |
| scan | 8 balanced chains | 8 x 844, 24 lockup latches, every chain shifts | `make scan-flush` |
| reset | no control output unknown after reset | 0 of 678 samples unknown | `make reset-xcheck` |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | signoff mutants |
| planted faults | each caught | 21 of 21, the three release faults among them | signoff faults |
| routing, antennas, DRC, LVS | clean | pass | signoff |
| hand-off views | read back with the database's port slacks | views of commit c9f7cdb failed (shift SDC); views written by commit d2ba23d on the same layout pass, 12 slack pairs equal | `make views-check` |

Open, in signoff/pending: the three checks above, as `slack`, `clocks` and `electrical` rows, with their causes and fixes.

Closed since run r13: insertion delay and skew (2.742 ns and 0.6205 ns in r13, one sink behind the ECO's slow-pin split), and the switching phase (4.285 ns at 73 sinks in r13). The phase now has margin at both edges: the NANDs inside the clock switches are sized up, a buf_16 drives the tree of each clk_core write-enable gate that the tree builder grows, and each balance buffer is chosen by the phases of its tree (runs/r14_tree_trials.rst).

Listed weaknesses:

- The clk_reg sinks see one clk_core high phase through the divider gate, and read 4.299 ns at the slow corner. They are reported by mux-phases and not held to the specification's clk_core limit.
- The hand-off SDC carries one reference register for each port clock. Hold at the slow corner therefore reads up to 24.7 ps off the database's (doc/integration.rst, section Hand-off views).
- One mutant of the draw survives: the missing reset of `u_tracker.start`. tb/formal shows that after each reset it is reloaded before any flop reads it, so the mutant is equivalent to the design; the sign-off command cannot take the proof and counts it as a survivor.
- The testbench does not catch the DR-13 fault (the tck-side enable not cleared by rst_n). The random-start runs of tb/random_starts.sh do, in 72 of 144 runs, and its planted fault is judged by them.
- excepted_endpoints moves with the number of antenna diodes on excepted nets (runs/r11), so its 2% record bar fails whenever routing changes that count.
- The release runs of the sign-off command ran from clones without the locked limits beside them, so they read the lock as not applicable. The lock was last compared, and passed, by r13's record run from the project folder; the locked file has not changed since.

Sign-off itself is the `signoff` command; the project's own checks cover only what it does not measure. The RTL is frozen at commit fb9627c, and one change has been made since, for the idle-power report of run r10 (commit acf9533).

## Hand-off views

`make views` builds the hand-off set from the final database into the build folder: final.gds (with the SRAM layouts merged), final.v and final_supply.v, the abstract LEF, Liberty and SPEF at the slow, typical and fast corners, and one SDC for each mode. `make views-check` reads them back in fresh OpenROAD sessions and compares the block's port slacks with the database's. doc/integration.rst gives what the chip must provide around the block. Nothing of the views is committed.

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan target check, and `signoff run --early` on that database (about 9 to 11 minutes on 4 threads) |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole `signoff run`, then the project's own checks; it fails if either fails |
| `make synth floorplan scan pdn global place cts route eco final gds views` | one stage and those before it; each stage reruns only when the content of its inputs changes |
| `make checks` | the own checks on the final layout: `reset-xcheck`, `scan-flush`, `clock-report`, `idle-power` (with a table by clock branch and unit), `mux-phases` (every clk_core sink), `tm2-check`, `views-check` |
| `make idle-power-baggage` | the idle and full-load figures in baggage mode from `test=workload_baggage`, for information (no limit, not part of `make checks`) |
| `make records RUN=rNN COMMIT=HASH` | writes runs/rNN_idle_power.rst and runs/rNN_clock_switch.rst from the outputs of `idle-power`, `idle-power-baggage` and `mux-phases` in the build folder |
| `python3 model/make_cases.py` | regenerates the bench's cases in tests/cases from the reference model |
| `tb/random_starts.sh OUT` | every bench run from 16 random register starts, each with its one power-up reset |
| `signoff run signoff/ranomafana_ders.toml -D build=build --only faults -j 4` | plants each fault of the configuration (tests/faults) in a copy of the project and its build, and fails unless the bench run, own check or script that it names catches it; the clock-report, mux-phases and idle-power faults take minutes each and are planted only in a `--release` run |
| `python3 tb/formal/readers.py`, `sby -f tb/formal/reload.sby` | the proof that u_tracker.start and u_mapper.column_probe are reloaded before any read (tb/formal/README.txt) |

`THREADS` (default 8) pins the thread count of every tool, and `BUILD` (default build) names the build folder. `make views` writes the hand-off set into the build folder from the final database: final.gds, final.v and final_supply.v, the abstract LEF, Liberty and SPEF for the slow, typical and fast corners, and one SDC a mode. `make views-check` reads the set back and compares its port slacks with the database's.

## Contents

| folder | holds |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/, tests/ | the self-checking testbench, the reference model, its generated cases and the planted faults |
| constraints/ | the SDC of each mode and their common part |
| flow/ | the stage scripts and settings |
| checks/ | the project's own checks for what the sign-off command does not measure |
| signoff/ | the sign-off configuration, the locked limits and the open items (pending) |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs, a record of each run that decided something, and report excerpts |
