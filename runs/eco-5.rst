eco-5, eco-6 and signoff-17: the head's ECO and threshold swap through the sign-off
===================================================================================

These runs took the head's timing ECO (commit 2d54ff3) and threshold swap
(commit afe9624, and in ``eco-6`` commit 42a2791, since reverted) through the
GDS and the views. ``eco-5`` and ``eco-6`` start from the routed database that a clean build of the head
reproduces byte for byte; ``signoff-17`` is that clean build, which could not
reach the sign-off command before the session had to land.

eco-5: the ECO of commit 2d54ff3 and the swap of commit afe9624
---------------------------------------------------------------

The ECO database of run ``eco-4`` (``eco.tcl`` of commit 2d54ff3 on the
routed database of run ``signoff-16``, equal to ``signoff-15``'s) was routed
by ``eco_route.tcl`` with 8 threads in its scratch build folder, 80 min, with
0 router violations; setup +8.1 ps at SS and hold +2.0 ps at FF after it.

The threshold swap of commit 840f901 then took back every swap: the worst
setup at SS fell from 8.1 to 7.8 ps, and the stage keeps no swap when a worst
slack gets worse. The worst path, into
``g_lane[1].u_lane.out_m1[120]_reg/D``, had no swapped cell on it. A report
of the path with the swaps and after taking them back showed the cause:
``_162862_`` (AO21x1) on the path had an output slew of 19.7 ps against
18.5 ps, at the same load and delay, because a swapped cell drove another of
its inputs and OpenSTA takes the worst slew over a cell's inputs; the path
lost 0.6 ps downstream and in the register's setup time. Commit afe9624 gives
back, round after round, the swapped cells that load a worse path's nets or
drive its cells' other inputs, one level deeper when a round finds none. On
this database one round gave back 8 cells, setup came back to 8.1 ps, and
14,648 cells stayed on a slower flavour.

Fill and GDS (``final.tcl``) and ``make views`` followed (views 34 min beside
the clean build's routing). The sign-off command ran from the project folder
with ``signoff/mld.toml``, only the files' paths changed, and ``-j 6``, from
09:44; the project checks ran one by one as ``make`` targets on the same build
folder.

The sign-off command (09:44 to 11:26) ended::

   SIGNOFF FAIL mld (not signed off): 27 passed; failed: clocks, electrical; open: goals; not applicable: frozen, antenna, levels, faults

Setup +8.1 ps at SS; hold +2.0 ps at FF, +8.6 ps at TT and +15.0 ps at SS, on
the scan shift path into ``u_tone_in.entry_cfg[12]_reg/SI``; power 93.7 mW on
the workload, logic power 59.40 mW (``goals``, open against 57.0); IR drop
1.52% (VDD) and 1.28% (VSS); wire 616,930 µm; 137,261 cells placed. Every
check but ``clocks``, ``electrical`` and ``goals`` passed: ``rebuilt``
(against this build's views), ``lock``, ``size``, ``structure``, ``design``,
``equiv``, ``bench`` (3,085 cycles per 1,000 tones), ``crossings``,
``coverage``, ``grid``, ``lvs``, ``parasitics``, ``slack``, ``corners``,
``placement``, ``gatesim``, ``rtl``, ``sdc``, ``macros``, ``drc``, ``power``,
``mutants`` (28 of 30 and 18 of 20 in control, with 2 and 2 equivalent; the
four survivors are those that ``formal/`` proves harmless), ``ir``,
``routing`` and ``record``.

* ``clocks``: every clock slew item passed (OpenSTA at TT on the ECO's routed
  database with its SPEF read 58.6 ps at most, at a tone buffer register
  behind a gate copy),
  and the check failed only on the pending row for clock slew, which nothing
  fails under any more; the row is removed.
* ``electrical`` failed on data slew: 24 scan enable pins over the 320 ps
  limit at SS and TT and 30 at FF, in both modes, up to 330.8 ps at SS and
  348.2 ps at FF (``u_min_tree.g_level[0].g_node[0].node[238]_reg/SE``), in the
  minimum tree's first level and lanes 0 and 1. They hang on ``net16180`` of
  ``wire16180``, a BUFx24_ASAP7_75t_R that the ECO's repair put in front of 86
  scan enable pins (the routed database had them on ``place9115``, an LVT
  BUFx24 with 88 loads). The threshold swap had moved the five buffers above it
  from LVT and SLVT to RVT, since scan enable is held at 0 in the functional
  mode and no timed path passes them; ``eco-6`` shows that this is not the
  cause. ``eco-3`` had a BUFx24_ASAP7_75t_R with 86 loads before the same
  register's pin, with the buffers above it swapped the same way, and passed
  ``electrical``, so the slew comes from this ECO's routing of that net; the
  two routes were not compared. OpenSTA at SS on the final database with the
  stage's SPEF reads 330.8 ps at that pin as built, 323.9 ps with the buffer
  swapped to LVT and 319.7 ps with SLVT, so a flavour alone leaves no room at
  FF; the net needs a second buffer.
* logic power 59.40 mW in the sign-off's power table, split by
  ``scripts/power_breakdown.py``: QR 12.13, 10.18 and 2.19 mW (logic,
  registers, clock gates), four lanes 11.81, 7.21 and 1.43 mW, clock tree
  buffers 4.83 mW, everything else 9.62 mW.

The project checks on the same build:

======================================  =======================================================
Check                                   Result
======================================  =======================================================
Scan shift, final netlist               16 chains passed
Four-state reset                        RTL and netlist passed
Clock check at SS                       ``clk`` 286.1 to 347.6 ps, skew 61.5 ps; ``cfg_clk``
                                        281.2 to 329.3 ps, skew 48.1 ps; passes (TT and FF lower)
Inside part of the port paths           373.0 ps at ``s_rready`` (limit 630)
Pin match and floorplan                 121 pairs on the layout, the LEF and the pin order;
                                        floorplan targets passed
Liberty check                           fails on the early side only: 45.1 / 33.1 / 29.3 ps at
                                        SS / TT / FF (``n_awready``), 408 / 408 / 231 of 2,576
                                        comparisons [#l]_
Column of four                          setup +1,214.8 ps, hold +197.0 ps at SS; hold +74.9 ps
                                        at FF
======================================  =======================================================

.. [#l] These gaps may have been read from the per-pin rows of ``n_awready``,
   which show the pin's point furthest over its bar rather than its largest gap
   (the check's summary row); on run ``signoff-18`` the summary rows were 0.3 ps
   higher than those rows at SS and TT. This run's log is not kept, so they were
   not compared.

The latest ``clk`` register is ``u_tone_buffer.g_table[0].g_entry[4].entry_q[10]_reg``
behind its gate copy, 2.4 ps under the 350 ps limit; the two tone input
``last_q`` registers, which broke it in ``eco-3``, now hang on gate copies
beside them.

The Liberty check's early side is unchanged in kind from ``eco-3`` and release
1.3.1. Every output misses at SS and TT. The gap between an output's latest and
earliest arrival, with no derates, comes from OpenSTA taking each pin's
larger capacitance on the latest path and the smaller on the earliest: along
``s_wdata[0]`` at FF it is 11.7 ps of 311 ps, 3.8%, from the clock port on. The
bar is 3% or 10 ps, so at SS and TT every output misses, and at FF the outputs
whose latest arrival exceeds about 285 ps. ``n_awready`` has the largest gap
because its output buffer hangs on ``net8661``, which a BUFx3 drives to 40
internal loads, 20 of them NOR2x1 inputs of 0.59 to 1.10 fF: the net reads
27.0 fF on the earliest path and 39.2 fF on the latest, and its slew 56.8 and
81.6 ps at FF (read on ``eco-3``'s layout, which has the same net).

eco-6: cells that no timed path passes left on their flavour
------------------------------------------------------------

Commit 42a2791 kept every cell whose worst setup slack is unconstrained on its
flavour, on the reading that the swap of the scan enable's buffers caused the
slew above. In a second scratch folder with ``eco-5``'s ECO and routed
databases, the threshold swap then moved 14,003 cells (645 buffers fewer, all
without a timed path in the functional mode), with one round giving back 8
cells and setup at 8.1 ps. Fill, GDS and views followed; the views equal
``eco-5``'s but for the capacitance of ``scan_en`` (3.08 against 2.92 fF at
SS), and the final database differs from ``eco-5``'s in the masters of 3,162
instances (the 645 buffers and the fill cells beside them), with the same
placement and wire length. The sign-off command ran with ``--only
lock,equiv,electrical,parasitics,slack,corners,clocks,power,goals``:
``lock``, ``equiv``, ``parasitics``, ``slack``, ``corners`` and ``power``
passed, and ``electrical`` failed exactly as on ``eco-5``, 24 pins at 330.8 ps
at SS. ``clocks`` passed 16 of 16 items. ``goals`` ended in an error, since
the checks chosen measure neither the bench's cycles nor the die area, and
read 59.405 mW of logic power (59.40 on ``eco-5``); the run ended SIGNOFF FAIL
(7 passed; failed: electrical, goals). The rule and its views were reverted
(commit 2dce1bf).

signoff-17: the clean build
---------------------------

A clean clone of commit 2730309 beside the project folder, with ``build``
linked to an empty folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from 06:37. It was brought to commits afe9624, b4d2d81, 42a2791 and fee8d5f
(``git pull``) while it routed; no stage before the threshold swap reads the
changed files but the views, which only the sign-off command reads. Its
synthesis netlist and its floorplan, placement and clock tree databases equal those of run
``signoff-16`` byte for byte, and its routed database those of ``signoff-15``
and ``signoff-16`` (SHA-256 beginning ``6312e5fd``), and its
database after the ECO's edits and global route (``eco_global.odb``, 10:27)
equals ``eco-5``'s. Its ECO detailed routing was killed at 11:14 by the
kernel's out-of-memory handler, at 19.3 GB in its first pass, while run
``eco-6``'s three view corners, its sign-off command and ``eco-5``'s routing
check ran beside it on the machine's 47 GB. It was not started again, since
the ECO's routing alone takes 80 minutes and the session had to land. Its
sign-off command and project checks did not run.

Stage times of this build, with other runs on the machine: synthesis 9 min,
floorplan to scan 35 min, placement 4 min, clock tree 17 min, global routing
35 min, detailed routing 87 min, the ECO's edits and global route 39 min.
