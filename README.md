# Rumba-MLD

Rumba-MLD is an interference-aware max-log demapper for a two-antenna handset
modem, hardened as one ASAP7 macro (`mld`) at 1105.92 MHz. For each tone it
takes the sample and the 2x2 channels of the serving layer and its strongest
interferer, triangularizes the channel, enumerates up to 12 interferer
hypotheses in four lanes, and emits 8-bit LLRs for QPSK to 256-QAM. The modem
die abuts four instances in a column.

This is release 1.3.1 of the macro. It has release 1.3's RTL, which adds
clock gating for power in the QR preprocessor and the lanes, a hold margin
at the input ports, and Liberty models whose output tables are rebuilt from
the netlist. Release 1.3.1 synthesizes that RTL with the RTL's register names
kept through flattening, so that the sign-off's equivalence proof pairs every
register with the waivers narrowed to their reasons (run `equiv-1`), and
its layout is new. It was built by one `make signoff` from a clean checkout
of commit c39b614 with an empty build folder, beside the project folder so
that the locked files were compared (run `signoff-15`). The sign-off command
gave **SIGNOFF OPEN**:
27 checks passed, and `clocks` (the clock slew of 8 of 17,512 pins, 94.1 ps
at TT against 60) and `goals` (logic power) are open, both on the pending
list.

**Release 1.3.1 is not signed off.** Its logic power is 60.1 mW on the
workload against the goal of at most 57.0 mW (59.7 mW on release 1.3's
layout, 66.9 mW in release 1.2), and eight clock pins miss the slew limit,
up to 94.1 ps at TT against 60 (two pins and 67.3 ps on release 1.3's
layout). Both stand in `signoff/pending` with their figures and causes.
Release 1.2 (run `signoff-12`, commit 1dbbfc7) is the last signed-off
release.

**The head's flow is newer than release 1.3.1 and has built no signed-off
layout yet.** The timing ECO now judges every clock pin's slew at TT, sizes up
a slow clock driver and gives groups of far pins a buffer or, behind a clock
gate, a gate copy of their own (commits b0b2acd and 2d54ff3); the
threshold-swap stage moves logic cells with room in setup to a slower flavour
for power (commit 840f901, run `power-3`). Run `eco-3`, the ECO of commit
b0b2acd on release 1.3.1's routed database through the GDS, gave 61.0 ps of
clock slew on 2 pins and 59.39 mW of logic power in the sign-off's power table,
but failed the clock check on `clk` insertion (370.8 ps against 350 at one
register) and the sign-off's port skew at that register. Commit 2d54ff3 gives
that register a gate copy instead of a buffer; its ECO ran to its global route
only (run `eco-4`), so whether it mends both is not measured. A clean
build of the head (run `signoff-16`) was stopped in the ECO and did not reach
the sign-off command. The views in `views/` and every figure below are release
1.3.1's. The split rule of release 1.3.1 (a leaf wire whose slew grows by more
than 25 ps at SS) is replaced inside `flow/lib/eco.tcl`; it runs at commit
4ffa039.

![Layout of mld](runs/signoff-15.png)

Routed layout of the release, built from an empty build folder in run
`signoff-15`. SRAMs are dark grey, the QR red,
the lanes blue, cyan, green and violet, the minimum trees orange, the LLR
unit pink, the tone and factor buffer registers brown, configuration black
and other logic light grey.

## Targets and measured results

Times are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a
row says otherwise. SRAM timing and power rest on the kit's typical-only
views, so figures that involve them are estimates. Every figure is from the
layout of run `signoff-15` (a clean checkout of commit c39b614, built from
an empty build folder) unless the row names another run. The project's own
checks are from run `signoff-14`, a build of the same flow whose final
database, netlist, parasitics and views equal `signoff-15`'s byte for byte
(the SPEF but for its date); `signoff-15`'s own project checks were stopped
after 18 minutes, in the Liberty check, with every check up to it passing
and equal to `signoff-14`'s.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, from an empty build folder | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks pass; `clocks` (clock slew) and `goals` (logic power) open, on the pending list | `signoff-15`, c39b614 |
| Logic power (`power_mw` less `macro_power_mw`) | at most 57.0 mW | **60.1 mW** at TT on the workload (59.7 mW on release 1.3's layout, 66.9 mW in release 1.2); pending | `signoff-15`, c39b614 |
| Core clock setup | 904.225 ps | +5.2 ps at SS | `signoff-15`, c39b614 |
| Hold at SS, TT and FF | no miss | +4.3 ps at FF, +10.2 ps at TT, +18.4 ps at SS, on an internal shift path | `signoff-15`, c39b614 |
| Clock insertion | at most 350 ps | `clk` 295.5 to 346.3 ps, `cfg_clk` 294.5 to 349.5 ps at SS; TT and FF lower | `signoff-14` (same layout), `scripts/clock_check.tcl` |
| Clock skew | at most 80 ps | 50.9 ps (`clk`), 54.9 ps (`cfg_clk`) at SS | `signoff-14` (same layout), `scripts/clock_check.tcl` |
| Clock slew | at most 60 ps at TT | **94.1 ps** at `forward_bresp[0]_reg/CLK`, 8 of 17,512 pins over; pending | `signoff-15`, c39b614 |
| Throughput | at most 4,018 cycles per 1,000 tones | 3,085 | `signoff-15`, `test=workload` |
| Bit-exact LLRs | every beat equals the model | 16 of 16 bench items pass on the RTL, and the netlists in `gatesim`; the clock-enable bench's five runs pass | `signoff-15` (`bench`, `gatesim`, `coverage`) |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff-15` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 by the testbench and 18 with the clock-enable bench; the 4 survivors are proved harmless in `formal/` | `signoff-15`, `mutants-3` |
| Netlist against the synthesized netlist and the RTL (`equiv`, `rtl`) | every register proved, waivers only where their reasons hold | both pass with the waivers narrowed to their reasons (four constant slot descriptor bits, `scan_en` held at 0): `equiv` proves 17,512 of 17,512 registers; `rtl` passes 7 of 7, and 3 of 54,413 compare points, in 3 QR registers, rest on 20,000 random cycles | `signoff-15`, `equiv-1` |
| Cells | about 50,000 (estimate), lock 100,000 | 127,918 synthesized, 137,348 placed | `signoff-15` |
| Die area | at most 47,911 um2, 4:3 at 53% | 252.774 x 189.540 um, 47,911 um2 | `signoff-15`, c39b614 |
| SLVT share | at most 35% of cells | 22.9% (31,399 of 137,348) | `signoff-14` (same layout), `scripts/check_floorplan.tcl` |
| Inside part of `n_` and `s_` paths | at most 630 ps | 373.2 ps at `s_rready` | `signoff-14` (same layout), `scripts/port_inside.tcl` |
| North and south pin match | every `s_` pin below its `n_` twin | 121 of 121 pairs on the layout, the LEF and the pin order | `signoff-14` (same layout), `scripts/check_pin_match.tcl` |
| Liberty against the macro | within 3% or 10 ps | **open**: latest arrival, transition, setup, hold and insertion agree at every one of 7,064 points at SS, TT and FF; the earliest arrival at an output lies up to 45.2 ps (SS), 32.9 ps (TT) and 28.5 ps (FF) below its table, so 408, 407 and 231 of 2,576 comparisons miss; pending | `signoff-14` (same views), `scripts/liberty_check.tcl` |
| Committed views equal the rebuilt ones | `rebuilt` passes | 7 of 7 equal: the committed views, written by the build of run `signoff-14`, equal this run's | `signoff-15` |
| Column of four | no miss on the links | setup +1,213.7 ps, hold +180.4 ps at SS, hold +85.0 ps at FF | `signoff-14` (same views), `scripts/column_check.tcl` |
| Scan | 16 chains, one clock each, within 10% | 16 chains, longest 1,144 flops; shift passes on every chain of the final netlist | `signoff-14` (same layout), `scripts/scan_shift.tcl` |
| Control outputs after reset | none unknown | none on RTL and synthesized netlist | `signoff-14`, `scripts/reset_xcheck.tcl` |
| IR drop, per rail | at most 2% | VDD 1.52%, VSS 1.28% | `signoff-15`, c39b614 |
| Power | none set apart from the logic power goal | 94.5 mW at TT on the workload (101.2 mW in release 1.2) | `signoff-15`, c39b614 |
| DRC, LVS | no marker beyond a stock block's | pass, no open, short or rule violation (DRC on a sample of windows; LVS as a metal trace, since the kit has no LVS deck) | `signoff-15`, c39b614 |

Logic power by unit and group, from the sign-off's power table
(`scripts/power_breakdown.py`; runs `power-1`, `signoff-13` and `signoff-15`):

| mW | Release 1.2 | Release 1.3 | Release 1.3.1 |
|---|---|---|---|
| QR: logic, registers, clock gates | 12.66, 11.80, 2.54 | 12.38, 10.19, 2.21 | 12.33, 10.19, 2.19 |
| Four lanes: logic, registers, clock gates | 15.73, 8.53, 1.67 | 12.04, 7.17, 1.48 | 12.18, 7.21, 1.43 |
| Clock tree buffers | 4.52 | 4.55 | 4.95 |
| Everything else | 9.41 | 9.68 | 9.66 |
| Logic power | 66.86 | 59.70 | 60.13 |

## Release 1.3.1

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
cores (commit bb9e71b), 20 minutes 55 seconds beside a layout build of 8
threads and another build's sign-off checks (commit 50511b9), and 29 minutes
3 seconds beside an ECO's detailed routing of 8 threads and another build's
sign-off command (commit 2d54ff3; commit f76ef49 is the last that changed a
file that CI reads).

`make signoff` rebuilds the level from a clean checkout to the GDS in
`build/mld/final/`, builds the hand-off views, runs `signoff run
signoff/mld.toml` on it, and then the project's own checks (scan shift on the
final netlist, four-state reset, clock insertion and skew, the inside part of
the port paths, pin match on the layout and the views, floorplan, SLVT share
and routing layers, the Liberty models against the macro's own timing, and a
column of four instances). One run from an empty build folder took 5 h 22 min
through the sign-off command with 8 threads (run `signoff-15`), with another build's sign-off and checks
and one `make ci` on the machine's 15 cores for its first 2 h 26 min. The project
checks take about 20 minutes more. The time follows the machine's load, so
allow 5 to 6 hours. The views and the Liberty check now run their three
corners side by side (the views took 20 minutes in run `eco-3`, against 28).
Two builds of one commit give equal databases, stage by stage, and equal
views (runs `route-6`, `signoff-11` and `signoff-12`, and `signoff-14` and
`signoff-15`); detailed routing runs in a session of its own for that
reason. Each stage reruns only when the content of its inputs or the thread
count changes, so keep `THREADS` the same for every `make` call on one build
folder: another thread count gives another layout.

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

Release 1.3.1 is not signed off. `signoff/pending` holds three rows:

- **Logic power** (`mld:goals:logic_power_mw`): 60.1 mW against at most
  57.0 mW. Three attempts were made. A clock gate for each QR stage with
  lane stages held for empty and pruned slots estimated 63.2 mW after the
  tree, sizing recovery on release 1.2's routed database saved 0.2 mW and
  was not kept, and a ring for the QR's step 3 words with gates for the
  lanes' bits above the serving order brought release 1.3 to 59.7 mW (runs
  `power-1`, `power-2` and `signoff-13`). The new layout draws 0.4 mW more,
  most of it in clock tree buffers (run `signoff-15`). The QR draws 24.7 mW:
  its 6,918 registers load twice for every tone in 65% of the cycles, since
  it reads a tone every two cycles, and its logic is the rotators themselves.
  Fewer pipeline registers would deepen the logic between them, which the
  workload's zero-delay activity cannot judge. A fourth attempt is in the
  head's flow: the threshold-swap stage moves 14,000 to 15,000 logic cells
  with at least 80 ps of setup at SS to a slower flavour. On release 1.3.1's
  ECO database it took the project's estimate with the sign-off's activity
  from 60.13 to 59.51 mW (run `power-3`), and the sign-off gave
  59.39 mW in the sign-off's power table on the layout of run `eco-3`; no signed-off layout has it yet.
- **Clock slew** (`mld:clocks:slew/*/TT`): 94.1 ps at TT against 60 on
  `forward_bresp[0]_reg/CLK`, 8 of 17,512 clock pins (run `signoff-15`).
  Five of them hang on `clock_delay_803`, a BUFx2 delay buffer of the tree
  that drives five `cfg_clk` registers of the south forwarding spread over
  about 45 µm, so its own output reads 72.9 ps; the reset synchronizer's
  first stage lies 98 µm from its delay buffer (78.7 ps), and two tone
  input registers lie 42 µm from their gate copies (62.0 and 60.4 ps). The
  ECO splits a leaf wire only where the slew grows by more than 25 ps at SS
  along it, which takes neither a slow driver nor these wires. Release 1.3's
  layout had 2 pins over (67.3 ps), release 1.2 none. The head's ECO judges
  every clock pin at TT against 58 ps instead; on the layout of run `eco-3`
  it left 2 pins at 61.0 ps behind `clock_delay_6`, whose own output rose
  from 57.3 to 60.7 ps when the ECO routed its net again, and its buffer in
  front of a far tone input register broke the 350 ps insertion limit. Commit
  2d54ff3 sizes such a driver from 50 ps and gives a gate's far pins a gate
  copy; it has been built to its global route only (run `eco-4`).
- **Liberty early side** (`liberty_check`, the project's own check): each
  clock-to-output table holds the latest arrival, which a timer also uses
  for hold. The earliest arrival lies up to 45.2 ps lower at SS (32.9 ps at
  TT, 28.5 ps at FF), so those tables miss the bar on their early side (runs
  `views-2` and `signoff-14`). Every other table agrees. An early model for
  each corner would close it. The layout of run `eco-3` gave 45.2, 32.9 and
  28.6 ps, with 408, 408 and 228 comparisons missing: its largest gap is at
  `n_awready`, whose output buffer hangs on a net that a BUFx3 drives to 40
  internal loads, with up to 153 ps of slew at SS.

What else remains:

- The equivalence waivers name only what their reasons give: the four
  slot descriptor bits that are constant 1 (`[[retimed]]`) and the scan
  enable (`[[inserted]]`). On release 1.3's netlist those entries fail
  `rtl`, since its synthesis named 236 flops after local variables (run
  `equiv-1`, at its floorplan database); release 1.3.1's synthesis keeps the
  RTL's names, and both checks pass on its layout (run `signoff-15`). In
  `rtl`, 3 QR registers (`u_qr.g_s12[0].stage_in[20]`,
  `u_qr.g_s12[1].stage_in[21]`, `u_qr.hold_q[16]`) are undecided by the
  proof and rest on 20,000 random cycles, which no waiver reaches.
- The hold slack at FF is +4.3 ps, on an internal shift path. Every input
  whose hold at FF read under 20 ps in the timing ECO got a hold buffer at
  its pin (154 in this build), except `llr_ready`, whose setup had no room
  for one; it read 16.8 ps there.
- Only one detailed routing session fits in memory at a time (about 21 GB
  each, on a machine with 47 GB).
- The timing ECO clears the clock trunks' wires and routes them again along
  their kept guides. The threshold-swap stage puts back the routing stage's
  trunk wire only where its tracks are still free; the others keep the
  ECO's route. The sign-off command's routing check notes that it holds
  nets with a non-default rule to the LEF's spacing, not to the rule's own
  0.072 µm.
- Run `signoff-15` started at commit c39b614 and was brought to commit
  50511b9 during its detailed routing, which committed the views of run
  `signoff-14`, a resumed build of the same flow. No stage reads the
  committed views.
- The release bars (`signoff run signoff/mld.toml --release`) were not
  applied to release 1.3 or 1.3.1, whose pending rows fail them by definition. On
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
