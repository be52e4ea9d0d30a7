# Rumba-MLD

Rumba-MLD is an interference-aware max-log demapper for a two-antenna handset
modem, hardened as one ASAP7 macro (`mld`) at 1105.92 MHz. For each tone it
takes the sample and the 2x2 channels of the serving layer and its strongest
interferer, triangularizes the channel, enumerates up to 12 interferer
hypotheses in four lanes, and emits 8-bit LLRs for QPSK to 256-QAM. The modem
die abuts four instances in a column.

This is release 1.0 of the macro. Its layout was built by commit 97c6bf6 and
judged in run `signoff-5`, and the flow at this release rebuilds the same
layout. The block is **not signed off**: the sign-off command gives SIGNOFF
OPEN, with 27 checks passed and the clock slew open, and the project's clock
check misses the 350 ps insertion limit at SS. Both misses are listed below
and in `signoff/pending`.

![Layout of mld](runs/route-4.png)

Routed layout of the release, placed and routed in run `route-4` and
finished in `signoff-5`. SRAMs are dark grey, the QR red, the lanes blue,
cyan, green and violet, the minimum trees orange, the LLR unit pink, the tone
and factor buffer registers brown, configuration black and other logic light
grey.

## Targets and measured results

Times are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a
row says otherwise. SRAM timing and power rest on the kit's typical-only
views, so figures that involve them are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, `clocks` open on 11 pins at up to 62.4 ps of slew at TT (missed) | `signoff-5`, 97c6bf6 |
| Core clock setup | 904.225 ps | +4.4 ps at SS | `signoff-5`, 97c6bf6 |
| Hold at SS, TT and FF | no miss | +4.9 ps at FF, the worst corner | `signoff-5`, 97c6bf6 |
| Clock insertion | at most 350 ps | `clk` 305.5 to 356.1 ps, `cfg_clk` 328.0 to 396.3 ps at SS (missed); FF 206.5 to 249.6 ps | `signoff-5` layout, `scripts/clock_check.tcl` |
| Clock skew | at most 80 ps | 50.7 ps (`clk`), 68.3 ps (`cfg_clk`) at SS | `signoff-5` layout, `scripts/clock_check.tcl` |
| Clock slew | at most 60 ps at TT | 62.4 ps at 11 of 17,487 pins (missed) | `signoff-5`, 97c6bf6 |
| Throughput | at most 4,018 cycles per 1,000 tones | 3,085 | `signoff-5`, `test=workload` |
| Bit-exact LLRs | every beat equals the model | 12 of 12 bench runs pass on the RTL, and on the netlists with the bench of 97c6bf6 | CI on 8341636, `signoff-5` |
| Coverage | 90% of lines and branches | 100% and 100% | CI on 8341636 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the 3 survivors are proved harmless in `formal/` | CI on 8341636, `mutants-2` |
| Cells | about 50,000 (estimate), lock 100,000 | 128,612 synthesized, 137,942 routed | `synth-2`, `signoff-5` |
| Die area | at most 47,911 um2, 4:3 at 53% | 252.774 x 189.540 um, 47,911 um2 | `signoff-5`, 97c6bf6 |
| SLVT share | at most 35% of cells | 20.7% | `signoff-5` layout, `scripts/check_floorplan.tcl` |
| Inside part of `n_` and `s_` paths | at most 630 ps | 288.6 ps at `s_wdata[31]` | `signoff-5` layout, `scripts/port_inside.tcl` |
| North and south pin match | every `s_` pin below its `n_` twin | 121 of 121 pairs on the layout, the LEF and the pin order | `views-1`, `scripts/check_pin_match.tcl` |
| Liberty against the macro | within 3% or 10 ps | 1,752 of 1,752 arcs at each of SS, TT and FF | `views-1`, `scripts/liberty_check.tcl` |
| Committed views equal the rebuilt ones | `rebuilt` passes | 7 of 7 | `views-1`, sign-off `--only rebuilt` |
| Column of four | no miss on the links | setup +1,338.1 ps, hold +165.4 ps at SS, hold +84.6 ps at FF | `column-1`, `scripts/column_check.tcl` |
| Scan | 16 chains, one clock each, within 10% | 15 x 1,142 on `clk`, 1 x 351 on `cfg_clk`; shift passes on every chain of the final netlist | `signoff-5` layout, `scripts/scan_shift.tcl` |
| Control outputs after reset | none unknown | none on RTL and synthesized netlist | `scripts/reset_xcheck.tcl` |
| IR drop, per rail | at most 2% | VDD 1.59%, VSS 1.28% | `signoff-5`, 97c6bf6 |
| Power | none set | 101.3 mW at TT on the workload | `signoff-5`, 97c6bf6 |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on 99 of 494 windows; LVS as a metal trace, since the kit has no LVS deck) | `signoff-5`, 97c6bf6 |

## Release 1.0

The release holds the RTL, the testbench, the flow that rebuilds the layout
from a clean checkout, the sign-off configuration, and the hand-off views in
`views/` (abstract LEF, Liberty at SS, TT and FF, the functional and scan
shift SDC, and the pin-order file). `make views` also writes the GDS, the
netlist and the SPEF of each corner into `build/mld/views/`. The integration
notes (`doc/integration.rst`) tell you how to place and clock the macro, and
the release note (`doc/release.rst`) lists what was run for this release and
what is open.

## Using the repository

The test command is `make ci`. It runs the model's own tests, checks that the
committed case files equal the generator's output, runs the testbench with
coverage and mutants under the sign-off command, and takes the design through
global placement and scan stitching with the floorplan, pin-match, bump and
constraint checks and the sign-off command's early run. On a clean checkout it
took 12 minutes on this machine's 15 cores.

`make signoff` rebuilds the level from a clean checkout to the GDS in
`build/mld/final/`, builds the hand-off views, runs `signoff run
signoff/mld.toml` on it, and then the project's own checks (scan shift on the
final netlist, four-state reset, clock insertion and skew, the inside part of
the port paths, pin match on the layout and the views, floorplan, SLVT share
and routing layers, the Liberty models against the macro's own timing, and a
column of four instances). It takes about four hours with 8 threads. Each
stage reruns only when the content of its inputs or the thread count changes,
so keep `THREADS` the same for every `make` call on one build folder.

`make formal` runs the proofs behind the three surviving mutants (about
2.5 minutes, outside CI).

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with its built-in `read_slang`, SymbiYosys with Z3, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` checks that the
ones CI uses are present.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | Self-checking testbench |
| `model/` | Integer reference model, its tests and the case generator |
| `tests/cases/` | Generated stimulus and expected LLR beats |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow library (`lib/`) and the block's setup, floorplan and pin order (`mld/`) |
| `scripts/` | Project checks that the sign-off command does not make |
| `formal/` | Proofs behind the surviving mutants |
| `signoff/` | Sign-off configuration and the locked limits |
| `views/` | Text hand-off views, written by `make views` |
| `doc/` | Plan, interface, integration notes, design review and release note |
| `runs/` | Run table, run records and pictures |

## RTL freeze

The RTL is frozen at commit 5f7a7ea. Its first synthesis (`synth-2`) gave
17,866 um2 of cells and 7,022 um2 of SRAM, so the die at 53% and 4:3 is
252.774 x 189.540 um, and this is the outline. `scripts/check_floorplan.tcl`
fails on any other die, and the locked limits hold it as a goal.

## Open items and known weaknesses

The block is not signed off. Each miss of the sign-off command and of the
project's checks stands in `signoff/pending` with its figure and cause:

- Clock insertion at SS is 356.1 ps for `clk` and 396.3 ps for `cfg_clk`
  against 350 ps, skew at most 68.3 ps, and FF within the limit. The trunk
  takes about 188 ps, and the balance pads every unit up to the latest gate
  copies of the QR. Run `route-5` cut it to 352.4 and 360.5 ps after routing
  and, with balance buffers taken out at the timing ECO, to an estimated
  330.4 and 322.4 ps. Its ECO, rerun to the end in a scratch build, routed
  clean and measured 340.2 and 338.6 ps with the worst clock slew at 53.3 ps
  at TT, with hold at +4.9 ps at FF in a fresh session (-12.1 ps in the ECO's
  own), and had no sign-off run, so it is not released (see `runs/route-5.rst`).
- 11 clock pins behind one clock gate copy of 37 registers read up to 62.4 ps
  of slew at TT against 60 ps. Run `route-5` splits the gates into groups of
  at most 30 registers, which read 53.3 ps in the rerun above.
- The Liberty models carry nominal timing, with one clock-to-output table for
  setup and hold, and their clock-to-output tables are shifted by script to
  the netlist's arrival at the SDC's load (see `runs/views-1.rst`).
- The three surviving mutants stand on proofs with stand-in models of the
  clock gate and the SRAM, and the lane proof rests on R11 staying below
  5,461, which the reference model gives as 2,514 at most.
- The three-carrier rate needs four lanes. Three lanes, the count nearest the
  requirements' 50,000 cells, measured 4,085 cycles per 1,000 tones (run
  `lanes-3`). The design has about 138,000 cells, within the locked limit.
- The chain on `cfg_clk` holds 351 flops against 1,142 on each `clk` chain,
  because a chain holds one clock domain only. The 10% balance holds among
  the chains of each clock.
- The units are not fenced. The QR's registers spread around the tone buffer,
  and the lanes overlap instead of forming the planned 2 x 2 array. The plan
  gives why this placement stands.
- The flow sessions before the tree leave `scan_en` free so that repair sees
  the shift paths, which times them at the core period as well.
- `signoff run signoff/mld.toml --release` was not run, since the clock slew
  is still open and the release bars allow nothing open.
