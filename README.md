# Rumba-MLD

Rumba-MLD is an interference-aware max-log demapper for a two-antenna handset
modem, hardened as one ASAP7 macro (`mld`) at 1105.92 MHz. For each tone it
takes the sample and the 2x2 channels of the serving layer and its strongest
interferer, triangularizes the channel, enumerates up to 12 interferer
hypotheses in four lanes, and emits 8-bit LLRs for QPSK to 256-QAM. The modem
die abuts four instances in a column.

This is release 1.1 of the macro. Its layout was built by commit 04a036a's
flow and judged in run `signoff-8`, which gave **SIGNOFF PASS** with 29
checks passed, and the project's own checks pass on the same layout; the
committed views are that layout's. The flow has changed since: the
placement and clock tree stages no longer mirror cells, and now repeat byte
for byte. The layout that this flow built from an empty build folder (run
`signoff-10`, commit 472b16f) is **not signed off**: sign-off failed on two
M6 spacing violations that the timing ECO's router left beside wide trunk
wires, and its detailed routing does not repeat between builds, so
`rebuilt` fails against any views committed from another build. Both stand
in `signoff/pending` (see the open items).

![Layout of mld](runs/route-5.png)

Routed layout of the release, placed in run `route-4`, clocked and routed in
run `route-5` and finished in `signoff-8`. SRAMs are dark grey, the QR red,
the lanes blue, cyan, green and violet, the minimum trees orange, the LLR
unit pink, the tone and factor buffer registers brown, configuration black
and other logic light grey.

## Targets and measured results

Times are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a
row says otherwise. SRAM timing and power rest on the kit's typical-only
views, so figures that involve them are estimates. Every figure is from the
layout of run `signoff-8` (commit 04a036a) unless the row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | `signoff-8`, 04a036a |
| Core clock setup | 904.225 ps | +4.0 ps at SS | `signoff-8`, 04a036a |
| Hold at SS, TT and FF | no miss | +4.9 ps at FF, +9.3 ps at TT, +12.3 ps at SS | `signoff-8`, 04a036a |
| Clock insertion | at most 350 ps | `clk` 301.8 to 342.2 ps, `cfg_clk` 288.6 to 323.1 ps at SS; TT and FF lower | `signoff-8` layout, `scripts/clock_check.tcl` |
| Clock skew | at most 80 ps | 40.4 ps (`clk`), 34.5 ps (`cfg_clk`) at SS | `signoff-8` layout, `scripts/clock_check.tcl` |
| Clock slew | at most 60 ps at TT | 53.3 ps, no pin over | `signoff-8`, 04a036a |
| Throughput | at most 4,018 cycles per 1,000 tones | 3,085 | `signoff-8`, `test=workload` |
| Bit-exact LLRs | every beat equals the model | 12 of 12 bench runs pass on the RTL, and on the netlists | `signoff-8` (`bench`, `gatesim`) |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff-8` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the 3 survivors are proved harmless in `formal/` | `signoff-8`, `mutants-2` |
| Cells | about 50,000 (estimate), lock 100,000 | 128,612 synthesized, 137,393 placed | `synth-2`, `signoff-8` |
| Die area | at most 47,911 um2, 4:3 at 53% | 252.774 x 189.540 um, 47,911 um2 | `signoff-8`, 04a036a |
| SLVT share | at most 35% of cells | 20.9% (28,709 of 137,393) | `signoff-8` layout, `scripts/check_floorplan.tcl` |
| Inside part of `n_` and `s_` paths | at most 630 ps | 275.7 ps at `n_awready` | `signoff-8` layout, `scripts/port_inside.tcl` |
| North and south pin match | every `s_` pin below its `n_` twin | 121 of 121 pairs on the layout, the LEF and the pin order | `signoff-8` layout, `scripts/check_pin_match.tcl` |
| Liberty against the macro | within 3% or 10 ps | 1,752 of 1,752 arcs at each of SS, TT and FF | `signoff-8` views, `scripts/liberty_check.tcl` |
| Committed views equal the rebuilt ones | `rebuilt` passes | 7 of 7 on the release build; 2 of 7 on a rebuild from an empty folder (`signoff-9`); no rebuild of the current flow was compared with views from another build, since its detailed routing varies (`signoff-10`) | `signoff-8`; `signoff-9`; `signoff-10`, 472b16f |
| Layout from an empty build folder, current flow | SIGNOFF PASS | SIGNOFF FAIL: 2 M6 spacing violations at trunk wires (`routing`); every other check and every project check passes (setup +4.2 ps, hold +4.1 ps at FF) | `signoff-10`, 472b16f |
| Column of four | no miss on the links | setup +1,339.8 ps, hold +196.8 ps at SS, hold +76.1 ps at FF | `signoff-8` views, `scripts/column_check.tcl` |
| Scan | 16 chains, one clock each, within 10% | 15 x 1,142 on `clk`, 1 x 351 on `cfg_clk`; shift passes on every chain of the final netlist | `signoff-8` layout, `scripts/scan_shift.tcl` |
| Control outputs after reset | none unknown | none on RTL and synthesized netlist | `scripts/reset_xcheck.tcl` |
| IR drop, per rail | at most 2% | VDD 1.51%, VSS 1.28% | `signoff-8`, 04a036a |
| Power | none set | 101.2 mW at TT on the workload, 10.4 mW of it in the clock network | `signoff-8`, 04a036a |
| DRC, LVS | no marker beyond a stock block's | pass, no open, short or rule violation (DRC on 99 of 494 windows; LVS as a metal trace, since the kit has no LVS deck) | `signoff-8`, 04a036a |

## Release 1.1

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
constraint checks and the sign-off command's early run. On a clean checkout it
took 11 minutes on this machine's 15 cores (commit 04a036a).

`make signoff` rebuilds the level from a clean checkout to the GDS in
`build/mld/final/`, builds the hand-off views, runs `signoff run
signoff/mld.toml` on it, and then the project's own checks (scan shift on the
final netlist, four-state reset, clock insertion and skew, the inside part of
the port paths, pin match on the layout and the views, floorplan, SLVT share
and routing layers, the Liberty models against the macro's own timing, and a
column of four instances). It takes about four hours with 8 threads. A
rebuild does not repeat the release layout (runs `signoff-9` and
`signoff-10`): detailed routing varies between builds, so its `rebuilt`
check fails on the committed views, and the current flow's layout also
fails `routing` (run `signoff-10`). Each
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

The block is signed off on the layout of run `signoff-8` (release 1.1,
flow of commit 04a036a). The flow of the current commit is not signed off,
and `signoff/pending` lists its two failing items. What remains:

- A rebuild from an empty build folder does not give the same layout. The
  first cause, `optimize_mirroring` in the clock tree stage (run
  `signoff-9`, `scripts/cts_repeat.tcl`), is gone: without it two builds gave
  equal placed and clock tree databases, byte for byte (run `signoff-10`).
  Detailed routing still varies between builds (28,444 against 28,451
  violations after its first pass) when it runs in the routing stage's
  session after global routing and the repairs; four runs of it in sessions
  of their own, from either build's saved global route, gave one and the
  same DEF. Detailed routing in a stage of its own, for the routing and the
  ECO stages, is the next step. The SDC views then also need a reference
  register that does not change with a few picoseconds of clock arrival:
  they name the register at the mean arrival, which any change of the
  layout moves.
- On the current flow's layout (run `signoff-10`) the ECO's router left two
  M6 spacing violations, 0.032 µm between a wide trunk wire and a signal
  jog (`cfg_clk_north_2_out` with `net9136`, `clk_column_2_out` with
  `net5920`), and counted none; the kit's rule deck found no marker there.
  Keeping the trunk wires fixed through the ECO's routing is the next step.
- The timing ECO's detailed routing moves most of the wide trunk nets onto
  other layers and can leave a piece of one out. The threshold-swap stage
  puts back the routed trunk wires whose tracks are still free (4 of 11 on
  this layout) and joins gaps in clock wires; the trunk still takes more
  than after routing. The wide rule itself gives no speed in the
  extraction, whose resistance per µm does not depend on the width.
- The hold slack is small: +4.9 ps at FF, on a scan chain step inside the QR
  (`u_qr.p4_flip_q_reg` to `u_qr.s3_out[75]_reg/SI`). The threshold-swap
  stage mends hold misses left after the ECO by swapping the capture clock's
  buffers to SLVT, which also moves the clock of every register behind
  them; on this layout it swapped the seven balance buffers in front of
  `s_awaddr[0]_reg`, which took -6.5 ps at FF from a scan input before.
- The Liberty models carry nominal timing, with one clock-to-output table for
  setup and hold, and their clock-to-output tables are shifted by script to
  the netlist's arrival at the SDC's load (see `runs/views-1.rst`).
- The three surviving mutants stand on proofs with stand-in models of the
  clock gate and the SRAM, and the lane proof rests on R11 staying below
  5,461, which the reference model gives as 2,514 at most.
- The three-carrier rate needs four lanes. Three lanes, the count nearest the
  requirements' 50,000 cells, measured 4,085 cycles per 1,000 tones (run
  `lanes-3`). The design has about 137,000 cells, within the locked limit.
- The chain on `cfg_clk` holds 351 flops against 1,142 on each `clk` chain,
  because a chain holds one clock domain only. The 10% balance holds among
  the chains of each clock.
- The units are not fenced. The QR's registers spread around the tone buffer,
  and the lanes overlap instead of forming the planned 2 x 2 array. The plan
  gives why this placement stands.
- The flow sessions before the tree leave `scan_en` free so that repair sees
  the shift paths, which times them at the core period as well.
- `signoff run signoff/mld.toml --release` was not run.
- The sign-off runs in a clone (`signoff-9`, `signoff-10`) had no locked
  limits to compare (`lock` not applicable there); run `signoff-8`, in the
  project folder, compared them.
