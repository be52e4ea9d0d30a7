# Rumba-MLD

Rumba-MLD is an interference-aware max-log demapper for a two-antenna handset
modem, hardened as one ASAP7 macro (`mld`) at 1105.92 MHz. For each tone it
takes the sample and the 2x2 channels of the serving layer and its strongest
interferer, triangularizes the channel, enumerates up to 12 interferer
hypotheses in four lanes, and emits 8-bit LLRs for QPSK to 256-QAM. The modem
die abuts four instances in a column. The block is **not signed off**: it has
been through the whole sign-off run on a routed layout and GDS, and the misses
that remain are listed in `signoff/pending` and below. The RTL is frozen.

![Layout of mld](runs/route-4.png)

Routed layout of run `route-4` (SRAMs dark grey, QR red, lanes blue, cyan,
green and violet, minimum trees orange, LLR unit pink, tone and factor buffer
registers brown, configuration black, other logic light grey).

## Targets and measured results

Times are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a
row says otherwise. SRAM timing and power rest on the kit's typical-only
views, so figures that involve them are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; `routing`, `lvs` and `parasitics` open on 19 open nets, `clocks` open on 11 pins at up to 62.4 ps | `signoff-4`, bf9e107 (layout of c9bef97) |
| Core clock setup | 904.225 ps | +6.1 ps at SS | `signoff-3`, c9bef97 |
| Hold at SS, TT and FF | no miss | +19.4 ps at SS, +14.4 ps at TT, +4.9 ps at FF | `signoff-3`, c9bef97 |
| Throughput | at most 4,018 cycles per 1,000 tones | 3,085 | `test=workload`, 9be3fab |
| Bit-exact LLRs | every beat equals the model | 12 of 12 bench runs pass | `make bench`, 9be3fab |
| Coverage | 90% of lines and branches | 100% and 100% | `make bench`, 9be3fab |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make bench`, 9be3fab |
| Cells | about 50,000 (estimate), lock 100,000 | 128,612 synthesized, 137,942 routed | `synth-2`, `route-4` |
| Outline | 4:3 at 53% | 252.774 x 189.540 um, fixed at RTL freeze | `synth-2`, e6913a6 |
| SLVT share | at most 35% of cells | 20.7% of cells | `route-4`, `scripts/check_floorplan.tcl` |
| Clock insertion | at most 350 ps | `clk` 305.5 to 356.1 ps, `cfg_clk` 328.0 to 396.3 ps at SS (missed); FF within | `route-4`, `scripts/clock_check.tcl` |
| Clock skew | at most 80 ps | 50.7 ps (`clk`), 68.3 ps (`cfg_clk`) at SS | `route-4`, `scripts/clock_check.tcl` |
| Inside part of `n_` and `s_` paths | at most 630 ps | 288.6 ps at `s_wdata[31]` | `route-4`, `scripts/port_inside.tcl` |
| North and south pin match | every `s_` pin below its `n_` twin | 121 of 121 pairs | `route-4`, `scripts/check_pin_match.tcl` |
| Scan | 16 chains, one clock each, within 10% | 15 x 1,142 on `clk`, 1 x 351 on `cfg_clk`; shift passes on every chain | `route-4` scan netlist, `scripts/scan_shift.tcl` |
| Control outputs after reset | none unknown | none on RTL and synthesized netlist | `scripts/reset_xcheck.tcl` |
| IR drop, per rail | at most 2% | VDD 1.59%, VSS 1.28% | `signoff-3`, c9bef97 |
| DRC, LVS | no marker beyond a stock block's | DRC passes on 99 of 494 windows; LVS (a metal trace, since the kit has no LVS deck) finds 19 open nets (missed) | `signoff-3`, c9bef97 |

## RTL freeze

The RTL is frozen at commit 5f7a7ea (three-stage reset synchronizers, handshake
pins straight from flops). Its first synthesis (`synth-2`) gave 17,866 um2 of
cells and 7,022 um2 of SRAM, so the die at 53% and 4:3 is 252.774 x 189.540 um,
and this is the outline from now on. `scripts/check_floorplan.tcl` fails on any
other die. A later RTL change needs a reason from a report, a review or a
failing test.

## Using the repository

The test command is `make ci`. It runs the model's own tests, checks that the
committed case files equal the generator's output, runs the testbench with
coverage and mutants under the sign-off command, and takes the design through
global placement and scan stitching with the floorplan, pin-match, bump and
constraint checks and the sign-off command's early run. On a clean checkout it
took 12 minutes on this machine's 15 cores.

`make signoff` rebuilds the level from a clean checkout to the GDS in
`build/mld/final/`, runs `signoff run signoff/mld.toml` on it, and then the
project's own checks (scan shift, four-state reset, clock insertion and skew,
the inside part of the port paths, pin match, floorplan, SLVT share and
routing layers). It takes about three and a half hours with 8 threads. Each stage reruns
only when the content of its inputs or the thread count changes, so keep
`THREADS` the same for every `make` call on one build folder.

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

## Open items and known weaknesses

The block is not signed off. Each miss of the sign-off command and of the
project's checks stands in `signoff/pending` with its figure and cause:

- Clock insertion at SS is 356.1 ps for `clk` and 396.3 ps for `cfg_clk`
  against 350 ps. About 230 ps go to the trunk from the pins at the southwest
  corner to the six taps, and the latest `cfg_clk` pin sits behind the ECO
  stage's leaf buffer. FF is within the limit, and skew is at most 68.3 ps.
- The scan shift check runs on the netlist stitched after placement. The
  buffers that the ECO stage puts on five scan inputs are not in it.
- 19 nets are open on M1 in the final layout, so the routing, LVS and
  parasitics checks fail. The timing ECO stage routes every net again along its guides, and its
  router reported no violation. The cause was not found in this pass.
- 11 clock pins exceed 60 ps of clock slew at TT, worst 62.4 ps, after the
  ECO stage's full reroute.
- The Liberty and LEF hand-off views are not built yet.
- The three-carrier rate needs four lanes. Three lanes, the count nearest the
  requirements' 50,000 cells, measured 4,085 cycles per 1,000 tones (run
  `lanes-3`). The design has about 138,000 cells, within the locked limit.
- The chain on `cfg_clk` holds 351 flops against 1,142 on each `clk` chain,
  because a chain holds one clock domain only. The 10% balance holds among
  the chains of each clock.
- Three mutants survive that no input can reach: a write enable of the sample
  SRAM of half 1 stuck at 1 (it only rewrites a word already read), one
  threshold bit of the 256-QAM compare in lane 2 that needs a residual of
  65,536 or more, and a valid bit of the minimum tree that only enables its
  clock gate.
- The units are not fenced. The QR's registers spread around the tone buffer,
  and the lanes overlap instead of forming the planned 2 x 2 array.
- The flow sessions before the tree leave `scan_en` free so that repair sees
  the shift paths, which times them at the core period as well.
