# Ranomafana-DERS

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. It takes the high- and low-energy rows of one detector head, 1,024 16-bit pixels each, and for every belt-encoder tick produces one output line of 1,024 matched pairs on one square grid, one pair per clock. The block is one flat level, `ranomafana_ders`, in IHP SG13G2 at 115 MHz (slow corner), with nine 512x64 SRAMs, in three modes (food at 115 MHz, baggage at 80 MHz, scan shift at 25 MHz) on one placement and one clock tree.

![routed layout](runs/routed.png)

## Status

The block built from commit f12b45e (run r21, runs/r21_window_tick.rst) is signed off: the sign-off command gave `SIGNOFF PASS` with the lock compared, and every project check passes on its layout. It is release 1.1 with the column-map range flags MAP_RANGE_HI and MAP_RANGE_LO in STATUS, now synthesized with the block, and with three fixes laid out together:

- An output line may use lines W - 5 to W - 1 (doc/interface.rst, section Detector input; doc/plan.rst, section Memories and bank bandwidth). Line W has usually begun when the tick is taken, so lines W + 1 and W + 2 can start inside an output line and overwrite W - 7 and W - 6, while W + 3 starts after it ends. The rows may be up to two detector lines apart.
- enc_tick clocks a toggle flop whose level is synchronized into clk_core, so a tick whose high or low phase lies in a clk_core stop of a clock switch is counted (doc/plan.rst, section Clocks and modes).
- Every stage stamp that lists a mode SDC also hashes constraints/common.tcl.

No release has been cut from it: release 1.1 (commit 1c96093, run r20, doc/release.rst) is the last release. ECO 1, which was to add the range flags to the release 1.1 layout by a script, is no longer part of the build or CI. Its patches and notes are in eco/, and its scripts (flow/eco1.mk, flow/eco1*.tcl, flow/eco1_design.py, signoff/ranomafana_ders_eco1.toml) run at commit 2663e71, where the ECO stage had not yet reached a final database.

```
signoff run ... --record (r21):   SIGNOFF PASS ranomafana_ders: 30 passed; not applicable: frozen, rebuilt, levels, record
make signoff (r21):               SIGNOFF PASS ranomafana_ders: 31 passed; not applicable: frozen, rebuilt, levels
signoff run ... --release (r21):  SIGNOFF PASS ranomafana_ders: 31 passed; not applicable: frozen, rebuilt, levels
```

| target | limit | r21 | where |
|---|---|---|---|
| throughput | 1,024 clk_core cycles per 1,024-pair line | 1,024 | bench `test=workload` |
| setup, food, baggage, shift | no negative slack at the slow, typical and fast corners | worst +0.025 ns (food, slow, out_ready to u_output.storage[13][13]), baggage +2.215, shift +7.152 | signoff slack |
| hold, every mode | no negative slack at the slow, typical and fast corners | worst +0.066 ns (fast, in every mode) | signoff slack |
| clk_core insertion delay | at most 2.7 ns at the slow corner (closure aim about 2.55) | 2.629 ns food, 2.638 ns baggage | `make clock-report` |
| skew within clk_core and to clk_reg | at most 0.6 ns | 0.490 ns | `make clock-report` |
| port register skew | at most 0.5 ns a clock | clk_core 0.235, clk_reg 0.115, clk_det 0.160 ns (slow); tck 0.156 ns in shift | signoff clocks |
| clock pin slew | at most 150 ps at the typical corner (closure aim about 140) | 126.0 ps | signoff clocks |
| fanout | Liberty limit of 8 | met | signoff electrical |
| clk_core phase during switches | at least 4.3 ns at every clk_core sink (closure aim about 4.32) | 4.319 ns (slow), 4.340 ns (fast), 4,641 sinks | `make mux-phases`, runs/r21_clock_switch.rst |
| idle standard-cell power over full load, food | at most 15% (closure aim about 13%) | 8.59% (3.294 mW against 38.327 mW) | `make idle-power`, runs/r21_idle_power.rst |
| static IR drop per rail | at most 3% | 0.164% | signoff ir |
| TopMetal2 | no shape | none | `make tm2-check` |
| die area | at most 2,650,000 um2, frozen outline | 2,643,926 um2 (1850.40 x 1428.84 um) | signoff goals |
| clock-domain crossings | every scheme's structure | 12 of 12 items pass (one, the rst_n clear of the tick toggle, listed with a reason and not verified) | signoff crossings |
| size | 32,000 cells after synthesis (TAPS 2, doc/plan.rst), locked ceiling 62,000 | 32,132 cells, buffers and ties aside; 45,335 placed | signoff size |
| starting utilization | 54% | 57.9% of the core less the macros in the placed database | `make check` |
| scan | 8 balanced chains | 853 x 6 and 852 x 2, 26 lockup latches, every chain shifts | `make scan-flush` |
| reset | no control output unknown after reset | 0 of 678 samples unknown | `make reset-xcheck` |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | signoff mutants |
| planted faults | each caught | 23 of 23 in the --release run, the 4 release faults among them | signoff faults |
| routing, antennas, DRC, LVS | clean | pass | signoff |
| antennas, stricter reading | ratio at most 200, up to 220 taken as standing | 0 gate polygons over 200 | `make antenna-strict` |
| hand-off views | read back with the database's port slacks | 12 slack pairs equal, block loaded as a top at three corners | `make views-check` |

Open, in signoff/pending: nothing.

Listed weaknesses:

- Setup at the slow corner in food has one path at +0.025 ns (out_ready to u_output.storage[13][13]). The stage for late clock branches moved that register's clock earlier (r21a: +0.104 ns on the same path), and the flow repairs setup only below zero.
- A line that waits in the queue behind an active line can lose its lines to the writer at the detector's full rate, with out_ready high; OVERRUN reports it. The window covers a line that starts at once.
- The rst_n clear of the tick toggle is a crossing of scheme other: the sign-off command takes it on its reason (enc_tick is low for 50 ns after rst_n rises) and does not verify it. Any glitch on enc_tick counts as a tick.
- In RTL simulation the baggage-to-food stops are 19 to 28 ns long, shorter than a 30 ns phase, so the bench checks that direction only with a tick that rises inside the stop.
- Most STATUS reads of the bench's cases take their expected value from the model and require only that the bits are known; the reads of the window and tick cases require a value.
- OpenROAD's antenna check does not see the SRAM pins that the stricter reading flags; the flow covers them by rule (a diode at each SRAM input), and only `make antenna-strict` on the final GDS shows that the rule served.
- An ECO session gives up its second round when the incremental global route cannot rebuild a net (RSZ-0074), and then keeps the first round's result.
- The clk_reg sinks see one clk_core high phase through the divider gate, and read 4.298 ns at the slow corner in r21. They are reported by mux-phases and not held to the specification's clk_core limit.
- The hand-off SDC carries one reference register for each port clock. Hold at the slow corner therefore reads up to 24.7 ps off the database's (doc/integration.rst, section Hand-off views).
- One mutant of the draw survives: the missing reset of range_correction_hi in the mapper's range check. Its reset value reaches only column 0, which is never compared, so by that reading it is equivalent to the design; no proof of it was run, and the sign-off command counts it as a survivor.
- excepted_endpoints moves with the number of antenna diodes on excepted nets (runs/r11), so its 2% record bar fails whenever routing changes that count.
- The content stamps of the flow hash the absolute path of the constraints, so a clone at another path reruns every stage from the floorplan on (runs/r20_release.rst).
- The bench case `test=powerup` reaches the state of the DR-13 fault through the ports in RTL simulation. From a random start the test clock switch can keep its reference side inside the reset, so the gate-level runs do not always reach that state; they judge only what follows the reset.

Sign-off itself is the `signoff` command; the project's own checks cover only what it does not measure. The RTL was frozen at commit fb9627c. Changes since then: the idle-power report of run r10 (acf9533), the column-map range flags (9e2b4f2), and the five-line window with the tick toggle (45aaa0c). runs/index.rst lists every run with its record.

## Hand-off views

`make views` builds the hand-off set from the final database into the build folder: final.gds (with the SRAM layouts merged), final.v and final_supply.v, the abstract LEF, Liberty and SPEF at the slow, typical and fast corners, and one SDC for each mode. `make views-check` reads them back in fresh OpenROAD sessions and compares the block's port slacks with the database's. doc/integration.rst gives what the chip must provide around the block. Nothing of the views is committed.

## Tools

| tool | used for |
|---|---|
| `signoff` (1.6) | the project's sign-off: every check of function, logic, layout, decks and timing |
| Yosys with its built-in `read_slang` | synthesis |
| OpenROAD | floorplan to GDS-ready database, extraction, timing views |
| KLayout Python module (`$PYTHON_EXE`) | GDS streaming and the TopMetal2 check |
| KLayout in batch mode (`klayout -b`) | the stricter reading of the kit's antenna deck (a run-time copy, edited in the build folder) |
| Icarus Verilog, Verilator | the scan-flush, reset and clock-switch simulations, and the power activity run |
| Python 3, Tcl, GNU make | the model, the case generator and the build |

The kit is IHP SG13G2 as installed under `$PDK_ROOT` and `$FLOW_HOME/platforms/ihp-sg13g2`. Nothing of the kit is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan target check, and `signoff run --early` on that database (about 6 minutes on 4 threads for commit 05a70ac) |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole `signoff run`, then the project's own checks; it fails if either fails |
| `make synth floorplan scan pdn global place cts route eco insertion final gds views` | one stage and those before it; each stage reruns only when the content of its inputs changes |
| `make checks` | the own checks on the final layout: `reset-xcheck`, `scan-flush`, `clock-report`, `idle-power` (with a table by clock branch and unit), `mux-phases` (every clk_core sink), `tm2-check`, `antenna-strict` (the kit's antenna deck read so that a diode protects a gate only from the layer that joins it), `views-check` |
| `make idle-power-baggage` | the idle and full-load figures in baggage mode from `test=workload_baggage`, for information (no limit, not part of `make checks`) |
| `make records RUN=rNN COMMIT=HASH` | writes runs/rNN_idle_power.rst and runs/rNN_clock_switch.rst from the outputs of `idle-power`, `idle-power-baggage` and `mux-phases` in the build folder |
| `python3 model/make_cases.py` | regenerates the bench's cases in tests/cases from the reference model |
| `tb/random_starts.sh OUT` | every bench run from 16 random register starts, each with its one power-up reset |
| `signoff run signoff/ranomafana_ders.toml -D build=build --only faults -j 4` | plants each fault of the configuration (tests/faults) in a copy of the project and its build, and fails unless the bench run, own check or script that it names catches it; the clock-report, mux-phases, idle-power and antenna-strict faults take minutes each and are planted only in a `--release` run |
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
| eco/ | ECO 1's RTL and bench patches and its notes; the ECO scripts (flow/eco1*) run at commit 2663e71 and are outside the build and CI |
