# ECO 1: column-map range flags

ECO 1 adds the column-map range flags MAP_RANGE_HI and MAP_RANGE_LO of STATUS (Ranomafana-DERS interface, section Column mapping) to the release 1.1 layout, as a script on that release's database, with its RTL and bench changes kept here as patches.

The patches are now part of the RTL, the testbench and the model, and the block's layout synthesizes the flags with everything else, so the ECO is outside the build and CI. Its scripts and targets run at commit 2663e71, whose RTL is release 1.1's and whose Makefile includes flow/eco1.mk. At that commit the ECO stage had not run to a final database: its insert step and one timing round had run on the release database, and the other rounds, fill, extraction and GDS had not. The patches do not apply to later commits.

| File | Contents |
|---|---|
| rtl.patch | the range check module, its instance in the column mapper, the two STATUS flags in the register file, the ports between them and the RTL file list |
| bench.patch | the testbench, the model, the test cases and design.json |

## Build

make copies every committed file to `$(BUILD)/eco1/src`, applies rtl.patch and then bench.patch with `patch -p1`, and generates `$(BUILD)/eco1/design.json` with flow/eco1_design.py. That file names every source of the copy by its path from the project's root. The own checks run from the copy, because their scripts, the testbench and the constraints find their neighbours by relative paths. Like the block's stages, every ECO stage reruns when the content of its inputs changes, and never for a new date alone.

| Target | Result |
|---|---|
| `eco1-source` | the patched copy and its design.json |
| `eco1-synth` | `$(BUILD)/eco1/synth.v`, the whole patched design through flow/synth.tcl, which is the equivalence reference |
| `eco1-logic` | `$(BUILD)/eco1/logic.v`, the new logic synthesised alone with the cells and ABC settings of the full synthesis |
| `$(BUILD)/eco1/final.odb` | flow/eco1.tcl on the release's final.odb, with final.def and final.spef beside it |
| `eco1-views` | GDS and hand-off views of the ECO database, made by the block's own recipes with OUT in the ECO folder |
| `eco1-checks` | the own checks on the ECO layout, run from the copy (`ECO_CHECKS=scan-flush` runs one) |
| `ci-eco1` | design and bench of the ECO configuration, a step of `make ci` |

The bench runs from the project's root, so the generated design.json adds `+cases=` with the copy's test cases to every run, and the runs keep the names of the block's. The patched testbench must read its case folder from that plusarg, and the generator stops if it does not.

## Sign-off

signoff/ranomafana_ders_eco1.toml shares its modes, port budgets, macro, crossings, scan, allowances and power workload with the block through signoff/ranomafana_ders_common.toml, and includes the locked ECO limits, which equal the block's. Its [frozen] table compares the ECO layout with the release's final.odb and keeps pins, pin order, outline and the place of every start cell. Fill cells are not compared, so the ECO may remove them.
