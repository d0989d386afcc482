# ECO 1: column-map range flags

ECO 1 adds the column-map range flags MAP_RANGE_HI and MAP_RANGE_LO of STATUS (Ranomafana-DERS interface, section Column mapping) to the released layout. The released RTL, scripts and database stay as they are, so that make still rebuilds the release database. The ECO is a script on that database, and its RTL and bench changes are kept here as patches.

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

`make signoff` and `make views` build the block alone, since the ECO stage has not yet run to a database; the targets above build the ECO's part.

The bench runs from the project's root, so the generated design.json adds `+cases=` with the copy's test cases to every run, and the runs keep the names of the block's. The patched testbench must read its case folder from that plusarg, and the generator stops if it does not.

## Sign-off

signoff/ranomafana_ders_eco1.toml shares its modes, port budgets, macro, crossings, scan, allowances and power workload with the block through signoff/ranomafana_ders_common.toml, and includes the locked ECO limits, which equal the block's. Its [frozen] table compares the ECO layout with the release's final.odb and keeps pins, pin order, outline and the place of every start cell. Fill cells are not compared, so the ECO may remove them.
