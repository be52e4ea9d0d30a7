# Rumba-MLD

Rumba-MLD is an interference-aware max-log demapper for a two-antenna handset
modem, hardened as one ASAP7 macro (`mld`) at 1105.92 MHz. For each tone it
takes the sample and the 2x2 channels of the serving layer and its strongest
interferer, triangularizes the channel, enumerates up to 12 interferer
hypotheses in four lanes, and emits 8-bit LLRs for QPSK to 256-QAM. The modem
die abuts four instances in a column.

This is release 1.3 of the macro. It adds clock gating for power in the QR
preprocessor and the lanes, a hold margin at the input ports, and Liberty
models whose output tables are rebuilt from the netlist. Its layout was
built by one `make signoff` from a clean checkout of commit 1531b88 with an
empty build folder, beside the project folder so that the locked files were
compared (run `signoff-13`). The sign-off command gave **SIGNOFF FAIL**:
26 checks passed, `clocks` failed on the clock slew of 2 of 17,512 pins
(67.3 ps at TT against 60), and `goals` and `rebuilt` were open.

**Release 1.3 is not signed off.** Its logic power is 59.7 mW on the
workload against the goal of at most 57.0 mW (66.9 mW in release 1.2),
after three attempts, and two clock pins miss the slew limit. Both stand in
`signoff/pending` with their figures and causes. Release 1.2 (run
`signoff-12`, commit 1dbbfc7) is the last signed-off release.

The flow at the head of the repository no longer builds release 1.3's
layout. The sign-off configuration's equivalence waivers were wider than
their reasons, and narrowing them showed that synthesis named 236 flops
after local variables of the RTL, so that the `rtl` check could not pair
them. Synthesis now keeps the RTL's register names (commit 86b4df2), which
changes the netlist and the layout, and the timing ECO no longer stops on a
clock wire whose register has a bracket in its top-level name (commit
6ffd609). Run `equiv-1` gives the checks on both netlists. A full sign-off
of a layout from the head has not been run.

![Layout of mld](runs/signoff-13.png)

Routed layout of the release, built from an empty build folder in run
`signoff-13`. SRAMs are dark grey, the QR red,
the lanes blue, cyan, green and violet, the minimum trees orange, the LLR
unit pink, the tone and factor buffer registers brown, configuration black
and other logic light grey.

## Targets and measured results

Times are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a
row says otherwise. SRAM timing and power rest on the kit's typical-only
views, so figures that involve them are estimates. Every figure is from the
layout of run `signoff-13` (a clean checkout of commit 1531b88, built from
an empty build folder) unless the row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, from an empty build folder | SIGNOFF PASS | **SIGNOFF FAIL**: 26 checks pass, `clocks` fails (clock slew), `goals` and `rebuilt` open | `signoff-13`, 1531b88 |
| Logic power (`power_mw` less `macro_power_mw`) | at most 57.0 mW | **59.7 mW** at TT on the workload (66.9 mW in release 1.2); pending | `signoff-13`, 1531b88 |
| Core clock setup | 904.225 ps | +6.0 ps at SS | `signoff-13`, 1531b88 |
| Hold at SS, TT and FF | no miss | +5.0 ps at FF, +13.9 ps at TT, +22.5 ps at SS; every input port path at least as much | `signoff-13`, 1531b88 |
| Clock insertion | at most 350 ps | `clk` 297.3 to 339.9 ps, `cfg_clk` 298.4 to 328.5 ps at SS; TT and FF lower | `signoff-13` layout, `scripts/clock_check.tcl` |
| Clock skew | at most 80 ps | 42.6 ps (`clk`), 30.1 ps (`cfg_clk`) at SS | `signoff-13` layout, `scripts/clock_check.tcl` |
| Clock slew | at most 60 ps at TT | **67.3 ps** at `u_tone_in.g_entry[1].last_q_reg/CLK`, 2 of 17,512 pins over; pending | `signoff-13`, 1531b88 |
| Throughput | at most 4,018 cycles per 1,000 tones | 3,085 | `signoff-13`, `test=workload` |
| Bit-exact LLRs | every beat equals the model | 16 of 16 bench items pass on the RTL, and the netlists in `gatesim`; the clock-enable bench's five runs pass | `signoff-13` (`bench`, `gatesim`, `coverage`) |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff-13` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 by the testbench and 18 with the clock-enable bench; the 4 survivors are proved harmless in `formal/` | `signoff-13`, `mutants-3` |
| Netlist against the synthesized netlist and the RTL (`equiv`, `rtl`) | every register proved, waivers only where their reasons hold | release 1.3: both pass, but under a waiver on all 96 slot descriptor bits and with `test_mode` held at 0; with the waivers narrowed to their reasons its netlist fails `rtl` (84 of 18,021 registers, unpaired flops named after local variables); layout of the head (commit 6ffd609, database after the timing ECO's edits): `equiv` passes (17,512 of 17,512 registers), `rtl` passes 7 of 7 (17,982 of 17,985 registers proved, 3 on random runs) with the narrowed waivers | `signoff-13`, `equiv-1` |
| Cells | about 50,000 (estimate), lock 100,000 | 127,949 synthesized, 137,015 placed | `signoff-13` |
| Die area | at most 47,911 um2, 4:3 at 53% | 252.774 x 189.540 um, 47,911 um2 | `signoff-13`, 1531b88 |
| SLVT share | at most 35% of cells | 21.3% (29,245 of 137,015) | `signoff-13` layout, `scripts/check_floorplan.tcl` |
| Inside part of `n_` and `s_` paths | at most 630 ps | 359.3 ps at `s_rready` | `signoff-13` layout, `scripts/port_inside.tcl` |
| North and south pin match | every `s_` pin below its `n_` twin | 121 of 121 pairs on the layout, the LEF and the pin order | `signoff-13` layout, `scripts/check_pin_match.tcl` |
| Liberty against the macro | within 3% or 10 ps | **open**: latest arrival, transition, setup, hold and insertion agree at every one of 7,064 points at SS, TT and FF (0.0 ps); the earliest arrival at an output lies up to 44.1 ps (SS), 30.9 ps (TT) and 26.2 ps (FF) below its table, so 408, 407 and 207 of 2,576 comparisons miss; pending | `signoff-13` views, `scripts/liberty_check.tcl` |
| Committed views equal the rebuilt ones | `rebuilt` passes | open in the run, since the committed views were release 1.2's; with this run's views committed, 7 of 7 equal on the same build (`signoff run --only rebuilt`) | `signoff-13` |
| Column of four | no miss on the links | setup +1,240.2 ps, hold +215.5 ps at SS, hold +94.0 ps at FF | `signoff-13` views, `scripts/column_check.tcl` |
| Scan | 16 chains, one clock each, within 10% | 16 chains, longest 1,144 flops; shift passes on every chain of the final netlist | `signoff-13` layout, `scripts/scan_shift.tcl` |
| Control outputs after reset | none unknown | none on RTL and synthesized netlist | `signoff-13`, `scripts/reset_xcheck.tcl` |
| IR drop, per rail | at most 2% | VDD 1.63%, VSS 1.28% | `signoff-13`, 1531b88 |
| Power | none set apart from the logic power goal | 94.0 mW at TT on the workload (101.2 mW in release 1.2) | `signoff-13`, 1531b88 |
| DRC, LVS | no marker beyond a stock block's | pass, no open, short or rule violation (DRC on a sample of windows; LVS as a metal trace, since the kit has no LVS deck) | `signoff-13`, 1531b88 |

Logic power by unit and group, from the sign-off's power table
(`scripts/power_breakdown.py`; runs `power-1` and `signoff-13`):

| mW | Release 1.2 | Release 1.3 |
|---|---|---|
| QR: logic, registers, clock gates | 12.66, 11.80, 2.54 | 12.38, 10.19, 2.21 |
| Four lanes: logic, registers, clock gates | 15.73, 8.53, 1.67 | 12.04, 7.17, 1.48 |
| Clock tree buffers | 4.52 | 4.55 |
| Everything else | 9.41 | 9.68 |
| Logic power | 66.86 | 59.70 |

## Release 1.3

The release holds the RTL, the testbench, the flow that builds the layout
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
constraint checks and the sign-off command's early run. On a clean checkout
with an empty home folder it took 9 minutes 39 seconds on this machine's 15
cores (commit bb9e71b), and 22 minutes 14 seconds beside two layout builds
of 8 threads each (commit 86b4df2, the last commit that changed a file that
CI reads).

`make signoff` rebuilds the level from a clean checkout to the GDS in
`build/mld/final/`, builds the hand-off views, runs `signoff run
signoff/mld.toml` on it, and then the project's own checks (scan shift on the
final netlist, four-state reset, clock insertion and skew, the inside part of
the port paths, pin match on the layout and the views, floorplan, SLVT share
and routing layers, the Liberty models against the macro's own timing, and a
column of four instances). One run from an empty build folder took 3 h 30 min
with 8 threads (run `signoff-13`), with two other jobs of 4 threads on the
machine's 15 cores for its first hour. The time follows the machine's load,
so allow 3 to 4 hours.
Two builds of one commit give equal databases, stage by stage, and equal
views (runs `route-6`, `signoff-11` and `signoff-12`); detailed routing runs
in a session of its own for that reason. Each stage reruns only when the
content of its inputs or the thread count changes, so keep `THREADS` the
same for every `make` call on one build folder: another thread count gives
another layout.

`make formal` runs the proofs behind the four surviving mutants (about
2 minutes, outside CI).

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
| `tests/` | Clock-enable bench (`mld_gating_tb.sv`) and, in `cases/`, the generated stimulus and expected LLR beats |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow library (`lib/`) and the block's setup, floorplan and pin order (`mld/`) |
| `scripts/` | Project checks that the sign-off command does not make, and the power breakdown and estimate |
| `formal/` | Proofs behind the surviving mutants |
| `signoff/` | Sign-off configuration and the locked limits |
| `views/` | Text hand-off views, written by `make views` |
| `doc/` | Plan, interface, integration notes, design review and release note |
| `runs/` | Run table, run records and pictures |

## RTL freeze

The RTL is frozen at commit 5f7a7ea. Its first synthesis (`synth-2`) gave
17,866 um2 of cells and 7,022 um2 of SRAM, so the die at 53% and 4:3 is
252.774 x 189.540 um, and this is the outline. `scripts/check_floorplan.tcl`
fails on any other die, and the locked limits hold it as a goal. The QR and
the lanes gained clock gates after release 1.2, for the logic power goal
(run `power-1`), and the floorplan keeps the frozen core for that netlist.

## Open items and known weaknesses

Release 1.3 is not signed off. `signoff/pending` holds three rows:

- **Logic power** (`mld:goals:logic_power_mw`): 59.7 mW against at most
  57.0 mW. Three attempts were made. A clock gate for each QR stage with
  lane stages held for empty and pruned slots estimated 63.2 mW after the
  tree, sizing recovery on release 1.2's routed database saved 0.2 mW and
  was not kept, and a ring for the QR's step 3 words with gates for the
  lanes' bits above the serving order brought the release to 59.7 mW (runs
  `power-1`, `power-2` and `signoff-13`). The QR draws 24.8 mW of it: its
  6,901 registers load twice for every tone in 65% of the cycles, since it
  reads a tone every two cycles, and its logic is the rotators themselves.
  Fewer pipeline registers would deepen the logic between them, which the
  workload's zero-delay activity cannot judge.
- **Clock slew** (`mld:clocks:slew/*/TT`): 67.3 ps at TT against 60 on
  `u_tone_in.g_entry[1].last_q_reg/CLK`, 2 of 17,512 clock pins. Its gate
  copy drives 27 registers within about 10 µm and this one 45 µm away, which
  is under the tree's 60 µm for a buffer of its own and was not taken by the
  ECO's split of leaf wires that lose more than 25 ps at SS. Release 1.2 had
  no pin over.
- **Liberty early side** (`liberty_check`, the project's own check): each
  clock-to-output table holds the latest arrival, which a timer also uses
  for hold. The earliest arrival lies up to 44.1 ps lower at SS (30.9 ps at
  TT, 26.2 ps at FF), so those tables miss the bar on their early side (runs
  `views-2` and `signoff-13`). Every other table agrees. An early model for each corner would
  close it.

What else remains:

- The equivalence waivers now name only what their reasons give: the four
  slot descriptor bits that are constant 1 (`[[retimed]]`) and the scan
  enable (`[[inserted]]`). On release 1.3's netlist those entries fail
  `rtl`, since its synthesis named 236 flops after local variables (run
  `equiv-1`, at its floorplan database). The head's synthesis keeps the
  names; its layout has not been signed off in full. In `rtl`, 3 QR
  registers (`u_qr.g_s12[0].stage_in[20]`, `u_qr.g_s12[1].stage_in[21]`,
  `u_qr.hold_q[16]`) are undecided by the proof and rest on 20,000 random
  cycles, which no waiver reaches.

- The hold slack at FF is +5.0 ps, on an internal shift path. Every input
  whose hold at FF read under 20 ps in the timing ECO got a hold buffer at
  its pin (262 in this build), except `llr_ready`, whose setup had no room
  for one; it read 13.1 ps there.
- Only one detailed routing session fits in memory at a time (about 21 GB
  each, on a machine with 47 GB).
- The timing ECO clears the clock trunks' wires and routes them again along
  their kept guides. The threshold-swap stage puts back the routing stage's
  trunk wire only where its tracks are still free; the others keep the
  ECO's route. The sign-off command's routing check notes that it holds
  nets with a non-default rule to the LEF's spacing, not to the rule's own
  0.072 µm.
- Run `signoff-13` started at commit 1531b88 and was brought to commit
  b00b2a3 during its detailed routing, which added the rebuilt Liberty
  writer and check. No stage up to the GDS reads those files. Its views were
  committed after the run, so its own `rebuilt` check was open.
- The release bars (`signoff run signoff/mld.toml --release`) were not
  applied to release 1.3, whose pending rows fail them by definition. On
  release 1.2's layout they passed every check but `lock`, which failed only
  because the locked limits had gained the logic power goal by then (run
  `release-1.2`).
- The four surviving mutants stand on proofs with stand-in models of the
  clock gate and the SRAM; the lane proofs rest on R11 staying below 5,461,
  which the reference model gives as 2,514 at most (runs `mutants-2` and
  `mutants-3`). The clock-enable bench sees only the ports, and no proof
  compares the gated units with their release 1.2 RTL.
- The three-carrier rate needs four lanes. Three lanes measured 4,085 cycles
  per 1,000 tones (run `lanes-3`). The design has about 137,000 cells,
  within the locked limit.
- Six lanes miss the requirement's two cycles a tone, because the QR reads a
  tone every 2 cycles: the plan's Throughput formula bounds full halves at
  (512 + L_qr) / 256, about 2.21 cycles a tone.
- The chain on `cfg_clk` holds 351 flops against 1,143 or 1,144 on each
  `clk` chain, because a chain holds one clock domain only.
- The units are not fenced. The plan's data-flow regions, measured at
  placement, added 19% of wire length and lost 18 ps of setup (run
  `fence-1`).
- The flow sessions before the tree leave `scan_en` free so that repair sees
  the shift paths, which times them at the core period as well.
