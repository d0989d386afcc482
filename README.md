# Ranomafana-DERS

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. It takes the high- and low-energy rows of one detector head, 1,024 16-bit pixels each, and for every belt-encoder tick produces one output line of 1,024 matched pairs on one square grid, one pair per clock. The block is one flat level, `ranomafana_ders`, in IHP SG13G2 at 115 MHz (slow corner), with nine 512x64 SRAMs, in three modes (food at 115 MHz, baggage at 80 MHz, scan shift at 25 MHz) on one placement and one clock tree.

![routed layout](runs/routed.png)

## Status

The design is not signed off. The closure pass, run r13, a `make signoff` of a clean checkout of commit e047f8c (runs/r13_closure.rst), passes every check of the sign-off command but record, which compares with run r10's figures that this pass set out to move, and a `signoff run --record` of the same build wrote the new runs/signoff.csv. Idle power is now 8.37% of full load against 15%. Two clock targets are missed, and both stand in signoff/pending. The clk_core insertion delay misses its limit at one sink, 2.742 ns against 2.7 ns, and with it the skew (0.6205 ns against 0.6), because the ECO's clock-slew repair gave that sink a buffer stage of its own. The switching phase, now measured at every clk_core sink rather than at one probe flop, is 4.285 ns against 4.3 ns at 73 sinks behind the tracker position table's write-enable gates. The figures below come from r13 unless the row names another run.

| target | limit | measured | where |
|---|---|---|---|
| throughput | 1,024 clk_core cycles per 1,024-pair line | 1,024 | bench `test=workload` in the sign-off run |
| setup, food, baggage, shift | no negative slack at the slow, typical and fast corners | worst +0.050 ns (food, slow), baggage +2.631, shift +7.186 | signoff slack, extracted parasitics |
| hold, every mode | no negative slack at the slow, typical and fast corners | worst +0.058 ns (fast) | signoff slack |
| clk_core insertion delay | at most 2.7 ns, slow corner | 2.742 ns food, 2.747 ns baggage at one sink, missed; 2.592 ns at the next | `make clock-report` (open) |
| skew within clk_core and to clk_reg | at most 0.6 ns | 0.6205 ns, missed (0.47 ns without the one sink) | `make clock-report` (open) |
| clock pin slew | at most 150 ps at the typical corner | 105.5 ps | signoff clocks |
| clk_core phase during switches | at least 4.3 ns at every clk_core sink | 4.285 ns (slow), 73 of 4,569 sinks under the limit, missed; 4.323 ns (fast) | `make mux-phases` (open) |
| idle standard-cell power over full load, food | at most 15% | 8.37% (3.155 mW against 37.688 mW) | `make idle-power` |
| static IR drop per rail | at most 3% | 0.101% | signoff ir, sources at the TopMetal2 crossings |
| TopMetal2 | no shape | none | `make tm2-check` |
| die area | at most 2,650,000 um2, frozen outline | 2,643,926 um2 (1850.40 x 1428.84 um) | signoff goals |
| slew, load, port buffers | Liberty limits, a buffer at every port that switches | no pin over a limit, every switching port buffered | signoff electrical |
| clock-domain crossings | every scheme's structure | 11 of 11 items pass | signoff crossings |
| size | 32,000 cells after synthesis (TAPS 2, doc/plan.rst), locked ceiling 62,000 | 31,684 cells, buffers and ties aside; 41,565 placed | signoff size |
| starting utilization | 54% | 53.3% at synthesis, 57.3% after placement and repair | `make check` |
| scan | 8 balanced chains | 8 x 844, 24 lockup latches, every chain shifts | `make scan-flush` |
| reset | no control output unknown after reset | 0 of 678 samples unknown (final netlist, Icarus) | `make reset-xcheck` |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | signoff mutants |
| routing, antennas, DRC, LVS | clean | routing, antenna and LVS pass; DRC pass (density not checked by the command) | signoff |

Sign-off inside the make run ended `SIGNOFF FAIL ranomafana_ders (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults`, with the record failing on excepted_endpoints (1,602 against 1,606), power (54.454 against 56.397 mW) and setup slack (0.050 against 0.328 ns). The run with `--record` from the project folder, which compares the lock, ended `SIGNOFF PASS ranomafana_ders: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` and wrote runs/signoff.csv. That verdict covers the command's checks; the project's clock-report and mux-phases checks fail, so the design does not meet every target of the specification.

Open, in signoff/pending:

- Insertion delay and skew, at one sink (runs/r13_closure.rst). The ECO's slew repair at the typical corner, aimed at 130 ps this pass to leave margin under 150 ps, split a leaf's slow pins onto a new buf_8 below u_gate_read_lo's latest tree, which adds 0.21 ns at u_interp_lo.coefficient[8]. The repair has to move such pins to a neighbouring leaf or rebuild the wire instead.

- Switching phase at 73 clk_core sinks (runs/r13_closure.rst, runs/r11_idle_power_and_tree.rst). Each sits on a tree that the tree builder grew below a write-enable gate of the tracker's position table; the gate drives the tree's long first wire itself and rises slower than it falls. A buffer beside each such gate, or balance buffers chosen by their tree's phases (tried at the tree stage in r11), is the next step. Three changes were made or tried in this pass (buf_8 balance with a buf_2 after root gates, buf_2 balance with a leaf buffer below small gates, balance chosen by phase); the second is the built one and reads 4.302 ns at its tree stage and 4.285 ns once extracted.

Margins asked for and not reached in this pass:

- Insertion delay: about 2.55 ns was the aim; the tree stage gave 2.594 ns, and sign-off reads 2.592 ns at the latest sink other than the one above. Most of it is distance: a gated branch leaves the root gates at the die centre at 1.06 ns and needs two repeaters and a band buffer to reach its channel (runs/r11_idle_power_and_tree.rst).

Listed weaknesses:

- The setup slack in food mode at the slow corner is +0.050 ns (r10: +0.328 ns).
- The clk_reg sinks, which see one clk_core high phase through the divider gate and a write-enable gate, have a shortest high phase of 4.256 ns at the slow corner; they are reported by mux-phases and not held to the specification's clk_core limit.
- One mutant of r13's draw survives: the missing reset of `u_tracker.start`. The draw no longer holds the missing reset of `u_mapper.column_probe`, which survived in r10. tb/formal shows that after each reset both registers are reloaded before any flop reads them (readers.py on the flattened RTL, reload.sby proved by abc pdr), so both mutants are equivalent to the design. The sign-off command has no way to take the proof, so such a mutant stays a survivor in its count. The STATUS write-1-to-clear qualifier, which survived in r10, is caught by `test=errors`.
- RTL simulation from random register values passes 144 of 144 runs (tb/random_starts.sh) since each run now holds test_mode high over its first rst_n pulse, so the reset nets fall with rst_n as the hardware's level reset does; before, 29 of 144 failed because a reset synchronizer could start at 0 and give the RTL's asynchronous resets no edge.
- excepted_endpoints moves with the number of antenna diodes on excepted nets (runs/r11); its 2% record bar will fail whenever routing changes that count.
- The bench passes with the planted DR-13 fault (rst_n no longer clears the tck-side enable of the test switch), which shows only when that enable powers up high. tb/random_starts.sh catches it in 72 of 144 runs (clk_core did not start after rst_n), so that script is the fault's check in the sign-off configuration.

The project's own checks (`make checks`) pass on the final layout of r13 except clock-report and mux-phases. Sign-off itself is the `signoff` command; the project's checks cover only what it does not measure.

RTL freeze: the RTL is frozen at commit fb9627c. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. One such change was made, for the idle-power report of run r10: the FIFO takes a beat only while det_valid is high (commit acf9533).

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
