# Rumba-MLD

Rumba-MLD is an interference-aware max-log demapper for a two-antenna handset
modem, hardened as one ASAP7 macro (`mld`) at 1105.92 MHz. For each tone it
takes the sample and the 2x2 channels of the serving layer and its strongest
interferer, triangularizes the channel, enumerates up to 12 interferer
hypotheses in four lanes, and emits 8-bit LLRs for QPSK to 256-QAM. The modem
die abuts four instances in a column. The block is **not signed off yet**: the
placed design meets its setup target, and clock tree, routing and the full
sign-off run are the open work listed below.

![Placement of mld](runs/place-1.png)

Placement of run `place-1` (SRAMs dark grey, QR red, lanes blue, cyan, green
and violet, minimum trees orange, LLR unit pink, buffers brown, other logic
light grey).

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 904.225 ps at SS, 5% OCV, 27 ps | placed WNS -2.2 ps, TNS -4.1 ps (ideal clocks) | `place-1`, see runs/ |
| Throughput | at most 4,018 cycles per 1,000 tones | 3,085 | `bench` run, see runs/ |
| Bit-exact LLRs | every beat equals the model | 12 of 12 bench runs pass | `bench` run |
| Coverage | 90% of lines and branches | 100% and 100% | `bench` run |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `bench` run |
| Cells | about 50,000 (estimate), lock 100,000 | 128,627 synthesized, 129,066 placed | `place-1` |
| Outline | 4:3 at 53% | 252.666 x 189.540 um, 53.4% | `place-1` |
| SLVT share | at most 35% of cells | 21.5% placed | `place-1` |
| Clock insertion and skew | 350 ps and 80 ps | not measured yet | open |
| Setup and hold with extracted parasitics | met at SS and FF | not run yet | open |
| IR drop | 2% per rail | not run yet | open |
| DRC, LVS | no marker beyond a stock block's | not run yet | open |

## Using the repository

The test command is `make ci`. It runs the model's own tests, checks that the
committed case files equal the generator's output, runs the testbench with
coverage and mutants under the sign-off command, and takes the design through
global placement with the floorplan, pin-match and constraint checks and the
sign-off command's early run. `make place` builds the placed database in
`build/mld/`; each stage reruns only when the content of its inputs changes.

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `.ci/run` checks that they are present.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | Self-checking testbench |
| `model/` | Integer reference model, its tests and the case generator |
| `tests/cases/` | Generated stimulus and expected LLR beats |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow library (`lib/`) and the block's setup, floorplan and pin order (`mld/`) |
| `scripts/` | Project checks that the sign-off command does not make |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Plan, interface and design review |
| `runs/` | Run table, run records and pictures |
