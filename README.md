# Ranomafana-DERS

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. It takes the high- and low-energy rows of one detector head, 1,024 16-bit pixels each, and for every belt-encoder tick produces one output line of 1,024 matched pairs on one square grid, one pair per clock. The block is one flat level, `ranomafana_ders`, in IHP SG13G2 at 115 MHz (slow corner), with nine 512x64 SRAMs, in three modes (food at 115 MHz, baggage at 80 MHz, scan shift at 25 MHz) on one placement and one clock tree.

![routed layout](runs/routed.png)

## Status

The design is not signed off. The figures below come from the first full pass, run r08 (commit @COMMIT@), unless the row names another run.

@TABLE@

@OPEN@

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan target check, and `signoff run --early` on that database (about 8 minutes) |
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
