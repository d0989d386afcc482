# Ranomafana-DERS

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. It takes the high- and low-energy rows of one detector head, 1,024 16-bit pixels each, and for every belt-encoder tick produces one output line of 1,024 matched pairs on one square grid, one pair per clock. The block is one flat level, `ranomafana_ders`, in IHP SG13G2 at 115 MHz (slow corner), with nine 512x64 SRAMs, in three modes (food at 115 MHz, baggage at 80 MHz, scan shift at 25 MHz) on one placement and one clock tree.

![routed layout](runs/routed.png)

## Status

Release 1.1 is signed off. It is commit 1c96093, and its release run r20 (runs/r20_release.rst) gave `SIGNOFF PASS` in make's sign-off command and in `signoff run --release`, each with the lock compared, every release fault caught, and every project check passing on the release layout. Its layout is that of the closure run r19, byte for byte. doc/release.rst gives the release's contents, verdict lines and figures.

```
make signoff:                  SIGNOFF PASS ranomafana_ders: 31 passed; not applicable: frozen, rebuilt, levels
signoff run ... --release:     SIGNOFF PASS ranomafana_ders: 31 passed; not applicable: frozen, rebuilt, levels
```

The release build was made from an empty build folder by a clone of c5a6ac2, the parent of 1c96093, which differs from it only in the bench case `test=powerup`. The first sign-off run of that build failed its gate-level simulation in that case from one random start, because the case judged clk_core inside the power-up reset, where the interface promises nothing. 1c96093 removes that check, and its clone took the same build folder, where make reran no stage.

Every target of the specification is met with the margins that closure asked for. The stricter reading of the kit's antenna deck (`make antenna-strict`), which the sign-off command does not run, finds no gate over the limit: every SRAM input but the clock has an antenna diode of its own at the pin (doc/plan.rst, section Antennas at the SRAMs).

ECO 1, the column-map range flags MAP_RANGE_HI and MAP_RANGE_LO in STATUS (doc/interface.rst, section Column mapping), is in progress and not part of release 1.1. Its RTL and bench changes stand as patches in eco/ (eco/README.md), with the review of the change in doc/design_review.rst (DR-25 to DR-27). The ECO's physical script has not yet run to a database, so no ECO layout exists.

| target | limit | r20, release 1.1 | where |
|---|---|---|---|
| throughput | 1,024 clk_core cycles per 1,024-pair line | 1,024 | bench `test=workload` |
| setup, food, baggage, shift | no negative slack at the slow, typical and fast corners | worst +0.049 ns (food, slow, one path; the next +0.271), baggage +2.461, shift +7.147 | signoff slack |
| hold, every mode | no negative slack at the slow, typical and fast corners | worst +0.065 ns (fast, in every mode) | signoff slack |
| clk_core insertion delay | at most 2.7 ns at the slow corner (closure aim about 2.55) | 2.522 ns food, 2.516 ns baggage | `make clock-report` |
| skew within clk_core and to clk_reg | at most 0.6 ns | 0.466 ns | `make clock-report` |
| port register skew | at most 0.5 ns a clock | clk_core 0.203, clk_reg 0.112, clk_det 0.202 ns (slow); tck 0.242 ns in shift | signoff clocks |
| clock pin slew | at most 150 ps at the typical corner (closure aim about 140) | 104.6 ps | signoff clocks |
| fanout | Liberty limit of 8 | met | signoff electrical |
| clk_core phase during switches | at least 4.3 ns at every clk_core sink (closure aim about 4.32) | 4.322 ns (slow), 4.335 ns (fast), 4,569 sinks | `make mux-phases`, runs/r20_clock_switch.rst |
| idle standard-cell power over full load, food | at most 15% (closure aim about 13%) | 8.92% (3.381 mW against 37.921 mW) | `make idle-power`, runs/r20_idle_power.rst |
| static IR drop per rail | at most 3% | 0.133% | signoff ir |
| TopMetal2 | no shape | none | `make tm2-check` |
| die area | at most 2,650,000 um2, frozen outline | 2,643,926 um2 (1850.40 x 1428.84 um) | signoff goals |
| clock-domain crossings | every scheme's structure | 11 of 11 items pass | signoff crossings |
| size | 32,000 cells after synthesis (TAPS 2, doc/plan.rst), locked ceiling 62,000 | 31,684 cells, buffers and ties aside; 44,567 placed | signoff size |
| starting utilization | 54% | 53.3% at synthesis | `make check` |
| scan | 8 balanced chains | 8 x 844, 24 lockup latches, every chain shifts | `make scan-flush` |
| reset | no control output unknown after reset | 0 of 678 samples unknown | `make reset-xcheck` |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | signoff mutants |
| planted faults | each caught | 22 of 22 in the release run, the 4 release faults among them; DR-13 caught by the bench (`test=powerup`) | signoff faults |
| routing, antennas, DRC, LVS | clean | pass | signoff |
| antennas, stricter reading | ratio at most 200, up to 220 taken as standing | 0 gate polygons over 200 | `make antenna-strict` |
| hand-off views | read back with the database's port slacks | 12 slack pairs equal, block loaded as a top at three corners | `make views-check` |

Open, in signoff/pending: nothing.

Closed since the closure run r19:

- DR-13 in the bench: the case `test=powerup` sets the tck-side enable of the test clock switch inside the power-up reset, stops tck and lets test_mode fall inside rst_n, then checks that clk_core follows ref_food. The planted DR-13 fault fails it, so the fault is judged by the bench and no longer by the random-start runs.
- The lock: the release run's clone sits beside the locked limits, so both sign-off runs of r20 compared the lock (`lock 2 of 2 items passed`).

Closed since run r17:

- antenna-strict (r17: 10 gate polygons over 200, worst 249.0): an antenna diode at every SRAM input but the clock, placed before the first global route and again after the ECO where a repair split a net (02258a2), with the SRAM tie cells clustered one SRAM at a time (e7c0355). r19: 0 gate polygons over 200.

Closed since the release run r15:

- clk_det port skew (0.995 ns in r15): the FIFO and clk_reg write-enable gates are back on the tree's balance list.
- Fanout 9 at one tree buffer (r15): the ECO's twin driver goes only where its driver has room under 8 loads, and otherwise the slow pins move to a sibling buffer with room.
- Output hold in shift at the fast corner (-0.016 ns in r15): the constraints are read again after the parasitics, so that the port budgets name the register that sign-off names; the ECO had timed scan_out[0] against a register 0.13 ns earlier.
- The ECO reads its extraction with sign-off's capacitance scale for each corner (1.12 slow, 0.88 fast). Without it, the first pass of r17 met setup in the ECO by +0.442 ns and missed it at sign-off by -0.095 ns.

Listed weaknesses:

- Setup at the slow corner in food has one path at +0.049 ns (map_write to u_regs.sticky[5]; r17: +0.311 ns); the next is +0.271 ns. The flow repairs setup only below zero, so the margin on that path is what routing leaves.
- OpenROAD's antenna check does not see the SRAM pins that the stricter reading flags; the flow covers them by rule (a diode at each SRAM input), and only `make antenna-strict` on the final GDS shows that the rule served.
- An ECO session gives up its second round when the incremental global route cannot rebuild a net (RSZ-0074), and then keeps the first round's result; in r19 the food session at the fast corner stopped at hold +0.050 ns against the 0.06 ns it aims at (sign-off: +0.065 ns).
- The clk_reg sinks see one clk_core high phase through the divider gate, and read 4.296 ns at the slow corner in r19. They are reported by mux-phases and not held to the specification's clk_core limit.
- The hand-off SDC carries one reference register for each port clock. Hold at the slow corner therefore reads up to 24.7 ps off the database's (doc/integration.rst, section Hand-off views).
- One mutant of the draw survives: the missing reset of `u_tracker.start`. tb/formal shows that after each reset it is reloaded before any flop reads it, so the mutant is equivalent to the design; the sign-off command cannot take the proof and counts it as a survivor.
- excepted_endpoints moves with the number of antenna diodes on excepted nets (runs/r11), so its 2% record bar fails whenever routing changes that count.
- The content stamps of the flow hash the absolute path of the constraints, so a clone at another path reruns every stage from the floorplan on (runs/r20_release.rst). The release build was reused only by a clone at the same path.
- The bench case `test=powerup` reaches the state of the DR-13 fault through the ports in RTL simulation. From a random start the test clock switch can keep its reference side inside the reset, so the gate-level runs do not always reach that state; they judge only what follows the reset.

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
| KLayout in batch mode (`klayout -b`) | the stricter reading of the kit's antenna deck (a run-time copy, edited in the build folder) |
| Icarus Verilog, Verilator | the scan-flush, reset and clock-switch simulations, and the power activity run |
| Python 3, Tcl, GNU make | the model, the case generator and the build |

The kit is IHP SG13G2 as installed under `$PDK_ROOT` and `$FLOW_HOME/platforms/ihp-sg13g2`. Nothing of the kit is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan target check, and `signoff run --early` on that database (about 9 to 11 minutes on 4 threads) |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole `signoff run`, then the project's own checks; it fails if either fails |
| `make synth floorplan scan pdn global place cts route eco final gds views` | one stage and those before it; each stage reruns only when the content of its inputs changes |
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
