# Rumba-MLD

Rumba-MLD is an interference-aware max-log demapper for a two-antenna handset
modem, hardened as one ASAP7 macro (`mld`) at 1105.92 MHz. For each tone it
takes the sample and the 2x2 channels of the serving layer and its strongest
interferer, triangularizes the channel, enumerates up to 12 interferer
hypotheses in four lanes, and emits 8-bit LLRs for QPSK to 256-QAM. The modem
die abuts four instances in a column.

The last release of the macro is 1.3.1. It has release 1.3's RTL, which adds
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

**The head's layout has had the sign-off from a clean checkout (run
`signoff-18`) and gave SIGNOFF OPEN: 28 checks passed, and only `goals`
(logic power, 59.40 mW against 57.0) is open, on the pending list.** A
clean clone of commit 80a0c5d built it with `make gds THREADS=8` from an
empty build folder, taking in the flow commits be12d02, 4b03fab and 85fd16b
before the stages that read them; then `make views`, whose views are
committed (91fee02), and the sign-off command and `make project-checks`, the
steps of `make signoff` run one by one so that the views could be committed
first. Of the project checks only `liberty-check` fails, on the early side,
which the pending list holds.

The head's flow differs from release 1.3.1's in the timing ECO and the
threshold-swap stage. The timing ECO judges every clock pin's slew at TT,
sizes up a slow clock driver and gives groups of far pins a buffer or, behind
a clock gate, a gate copy of their own (commits b0b2acd and 2d54ff3). It cuts
every net of the scan enable tree whose driver its repair made or changed and
that has more than 24 sinks into parts of at most 24, each with a
BUFx8_ASAP7_75t_R (commits be12d02 and 4b03fab). The threshold-swap stage
moves logic cells with room in setup to a slower flavour for power (commit
840f901), gives back the swapped cells near a path that got worse (commit
afe9624), and gives the SLVT flavour to the driver of a net with an input
over 300 ps of slew at SS or FF (commit 85fd16b). The split rule of release
1.3.1 (a leaf wire whose slew grows by more than 25 ps at SS) is replaced
inside `flow/lib/eco.tcl`; it runs at commit 4ffa039.

![Layout of mld](runs/signoff-18.png)

Routed layout of the head, from run `signoff-18` (release 1.3.1's is
`runs/signoff-15.png`). SRAMs are dark grey, the QR red,
the lanes blue, cyan, green and violet, the minimum trees orange, the LLR
unit pink, the tone and factor buffer registers brown, configuration black
and other logic light grey.

## Targets and measured results

Times are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a
row says otherwise. SRAM timing and power rest on the kit's typical-only
views, so figures that involve them are estimates. The figures are the head's
layout, run `signoff-18` (built from a clean checkout at commit 85fd16b; the
views' commit is 91fee02). Release 1.3.1's figures are in run `signoff-15`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, from an empty build folder | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks passed; `goals` (logic power) is open, on the pending list; not signed off | `signoff-18`, 85fd16b |
| Logic power (`power_mw` less `macro_power_mw`) | at most 57.0 mW | **59.40 mW** at TT on the workload (60.1 mW in release 1.3.1, 59.7 mW in release 1.3); pending | `signoff-18`, 85fd16b |
| Core clock setup | 904.225 ps | +5.7 ps at SS | `signoff-18`, 85fd16b |
| Hold at SS, TT and FF | no miss | +1.4 ps at FF and +8.7 ps at TT on a scan shift path, +15.8 ps at SS | `signoff-18`, 85fd16b |
| Clock insertion | at most 350 ps | `clk` 286.2 to 347.1 ps, `cfg_clk` 280.8 to 328.9 ps at SS; TT and FF lower | `signoff-18`, `scripts/clock_check.tcl` |
| Clock skew | at most 80 ps | 60.9 ps (`clk`), 48.1 ps (`cfg_clk`) at SS | `signoff-18`, `scripts/clock_check.tcl` |
| Clock slew | at most 60 ps at TT | 58.986 ps at most, over all 17,512 clock pins in both modes (94.1 ps on 8 pins in release 1.3.1) | `signoff-18` (`clocks`) |
| Data slew | the Liberty limits (320 ps) | at most 293.0 ps at SS (`_128249_/E`), 256.5 ps at TT and 266.1 ps at FF (a scan enable pin of the minimum tree), in both modes | `signoff-18` (`electrical`) |
| Throughput | at most 4,018 cycles per 1,000 tones | 3,085 | `signoff-18`, `test=workload` |
| Bit-exact LLRs | every beat equals the model | 16 of 16 bench items pass on the RTL, and the netlists in `gatesim` (24 of 24) | `signoff-18` (`bench`, `gatesim`) |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff-18` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control (2 and 2 more equivalent); the 4 survivors are the ones that the proofs in `formal/` cover | `signoff-18`, `mutants-3` |
| Netlist against the synthesized netlist and the RTL (`equiv`, `rtl`) | every register proved, waivers only where their reasons hold | both pass with the waivers narrowed to their reasons (four constant slot descriptor bits, `scan_en` held at 0); in `rtl`, 3 of 54,413 compare points, in 3 QR registers, rest on 20,000 random cycles | `signoff-18` |
| Cells | about 50,000 (estimate), lock 100,000 | 127,918 synthesized, 137,313 placed | `signoff-18` |
| Die area | at most 47,911 um2, 4:3 at 53% | 252.774 x 189.540 um, 47,911 um2 | `signoff-18` |
| SLVT share | at most 35% of cells | 15.2% (20,858 of 137,313) | `signoff-18`, `scripts/check_floorplan.tcl` |
| Inside part of `n_` and `s_` paths | at most 630 ps | 372.8 ps at `s_rready` | `signoff-18`, `scripts/port_inside.tcl` |
| North and south pin match | every `s_` pin below its `n_` twin | 121 of 121 pairs on the layout, the LEF and the pin order | `signoff-18`, `scripts/check_pin_match.tcl` |
| Liberty against the macro | within 3% or 10 ps | **open**: latest arrival, transition, setup, hold and insertion agree at every point at SS, TT and FF; the earliest arrival at an output lies up to 45.5 ps (SS), 33.6 ps (TT) and 29.3 ps (FF) below its table, so 408, 407 and 233 of 2,576 comparisons miss; pending | `signoff-18`, `scripts/liberty_check.tcl` |
| Committed views equal the rebuilt ones | `rebuilt` passes | 7 of 7 equal: the committed views are this build's | `signoff-18`, 91fee02 |
| Column of four | no miss on the links | setup +1,214.7 ps, hold +196.8 ps at SS, hold +74.1 ps at FF | `signoff-18`, `scripts/column_check.tcl` |
| Scan | 16 chains, one clock each, within 10% | 16 chains, longest 1,144 flops; shift passes on every chain of the final netlist | `signoff-18`, `scripts/scan_shift.tcl` |
| Control outputs after reset | none unknown | none on RTL and synthesized netlist | `signoff-18`, `scripts/reset_xcheck.tcl` |
| IR drop, per rail | at most 2% | VDD 1.52%, VSS 1.28% | `signoff-18` |
| Power | none set apart from the logic power goal | 93.7 mW at TT on the workload (94.5 mW in release 1.3.1) | `signoff-18`, 85fd16b |
| DRC, LVS | no marker beyond a stock block's | pass, no open, short or rule violation (DRC on a sample of windows; LVS as a metal trace, since the kit has no LVS deck) | `signoff-18` |

Logic power by unit and group, from the sign-off's power table
(`scripts/power_breakdown.py`; runs `power-1`, `signoff-13`, `signoff-15` and `signoff-18`):

| mW | Release 1.2 | Release 1.3 | Release 1.3.1 | Head (`signoff-18`) |
|---|---|---|---|---|
| QR: logic, registers, clock gates | 12.66, 11.80, 2.54 | 12.38, 10.19, 2.21 | 12.33, 10.19, 2.19 | 12.13, 10.19, 2.19 |
| Four lanes: logic, registers, clock gates | 15.73, 8.53, 1.67 | 12.04, 7.17, 1.48 | 12.18, 7.21, 1.43 | 11.82, 7.21, 1.43 |
| Clock tree buffers | 4.52 | 4.55 | 4.95 | 4.83 |
| Everything else | 9.41 | 9.68 | 9.66 | 9.60 |
| Logic power | 66.86 | 59.70 | 60.13 | 59.40 |

## Release 1.3.1

The release holds the RTL, the testbench, the flow that builds the layout
from a clean checkout, the sign-off configuration, and the hand-off views in
`views/` (abstract LEF, Liberty at SS, TT and FF, the functional and scan
shift SDC, and the pin-order file). The views in the tree are now those of
the head's layout (run `signoff-18`); release 1.3.1's are at commit 4ffa039. `make views` also writes the GDS, the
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
threads and another build's sign-off checks (commit 50511b9), 29 minutes
3 seconds beside an ECO's detailed routing of 8 threads and another build's
sign-off command (commit 2d54ff3), 29 minutes 9 seconds beside a sign-off
run and a detailed routing (commit fee8d5f), and 15 minutes 5 seconds alone
(commit 91fee02; the later commit changes only documents, records and the
pending rows).

`make signoff` rebuilds the level from a clean checkout to the GDS in
`build/mld/final/`, builds the hand-off views, runs `signoff run
signoff/mld.toml` on it, and then the project's own checks (scan shift on the
final netlist, four-state reset, clock insertion and skew, the inside part of
the port paths, pin match on the layout and the views, floorplan, SLVT share
and routing layers, the Liberty models against the macro's own timing, and a
column of four instances). One run from an empty build folder took 5 h 22 min
through the sign-off command with 8 threads (run `signoff-15`), with another build's sign-off and checks
and one `make ci` on the machine's 15 cores for its first 2 h 26 min. The project
checks take about 20 minutes more. Run `signoff-18`, alone on the machine,
reached the GDS in 2 h 53 min (its threshold swap, fill and GDS ran once
more, 15 min, after a flow change), the views took 16 min, and the sign-off command 58 min with the
project checks beside it. Run `signoff-17` reached the end of the
ECO's global route after 3 h 50 min, beside two scratch builds and their
sign-off runs. The time follows the machine's load, so allow 5 to 6 hours. The views and the Liberty check now run their three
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

Neither release 1.3.1 nor the head's layout is signed off. `signoff/pending`
holds two rows:

- **Logic power** (`mld:goals:logic_power_mw`): 59.40 mW on the head's
  layout (run `signoff-18`) against at most 57.0 mW. Four attempts were made. A
  clock gate for each QR stage with lane stages held for empty and pruned
  slots estimated 63.2 mW after the tree, sizing recovery on release 1.2's
  routed database saved 0.2 mW and was not kept, and a ring for the QR's
  step 3 words with gates for the lanes' bits above the serving order brought
  release 1.3 to 59.7 mW (runs `power-1`, `power-2` and `signoff-13`); release
  1.3.1's new layout drew 60.1 mW. The head's threshold swap moves about
  14,600 logic cells with at least 80 ps of setup at SS to a slower flavour,
  0.7 mW less than release 1.3.1's layout. The QR draws 24.5 mW: its 6,918 registers
  load twice for every tone in 65% of the cycles, since it reads a tone every
  two cycles, and its logic is the rotators themselves. Fewer pipeline
  registers would deepen the logic between them, which the workload's
  zero-delay activity cannot judge.
- **Liberty early side** (`liberty_check`, the project's own check): each
  clock-to-output table holds the latest arrival, which a timer also uses
  for hold. The earliest arrival lies below it by the gaps and with the
  misses that the targets table gives (row "Liberty against the macro", run
  `signoff-18`), more than in release 1.3 (44.1 ps at SS; 408, 407 and 207
  comparisons missed).
  Every other table agrees. The gap comes from the timer taking each pin's
  larger capacitance on the latest path and the smaller on the earliest,
  about 3.8% of an output's arrival with no derates, against a bar of 3% or
  10 ps. The largest is at `n_awready`, whose output buffer hangs on a net
  that a BUFx3 drives to 40 internal loads, 20 of them NOR2x1 inputs of 0.59
  to 1.10 fF, so the net reads 27.0 fF on the earliest path and 39.2 fF on
  the latest (run `eco-5`). An output buffer with a driver of its own would take that net
  off the path; an early model for each corner would close the rest. Neither
  is built.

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
- The hold slack at FF is +1.4 ps on the head's layout (run `signoff-18`),
  on the scan shift path into `u_tone_in.entry_cfg[12]_reg/SI`, which no
  threshold swap of a clock buffer mends (+4.3 ps in release 1.3.1). Every input whose hold
  at FF read under 20 ps in the timing ECO got a hold buffer at its pin (144
  in run `eco-4`'s ECO), except `llr_ready`, whose setup had no room for one;
  it read 16.8 ps there.
- Data slew is met with 27 ps in hand at SS (293.0 ps against 320, run
  `signoff-18`). The ECO splits only the scan enable nets whose driver its
  repair made or changed, and the threshold-swap stage judges slew with this
  tool's extraction, which read the sign-off's 329.5 ps on the clock gate
  enable that it mended but 299 ps where the sign-off read 345 ps on the
  scan enable leaves of run `route-3`. A net that the ECO's routing makes
  slower than both rules see would show only in the sign-off.
- The clock slew at TT is 58.986 ps against 60 (run `signoff-18`), at a tone
  buffer register behind a gate copy.
- Only one detailed routing session fits in memory at a time (about 21 GB
  each, on a machine with 47 GB), and not beside much else: the ECO's
  routing of run `signoff-17` was killed for memory beside two sign-off
  runs and a views build.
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
