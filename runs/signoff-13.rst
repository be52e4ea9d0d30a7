signoff-13: release 1.3 from an empty build folder
==================================================

This run built the clock-gated RTL (commit cbf26e9) with the port hold
delays of the timing ECO and the rebuilt Liberty writer, from synthesis to
the project's checks, in one call.

How it was run
--------------

A clean clone of commit 1531b88 beside the project folder, so that the
sign-off command compared the locked files, with ``build`` linked to an
empty folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from
00:14 to 03:44, 3 h 30 min. During its detailed routing the clone was brought to commit
b00b2a3 (``git pull``), which added the rebuilt Liberty writer
(``flow/lib/views_corner.tcl``), the new Liberty check and records and
proofs. No stage up to the GDS reads any of those files, and ``make``
reran none. The views and the project's Liberty check of this run are
therefore those of b00b2a3. Two other jobs of 4 threads shared the machine
until about 01:20.

============================  ==========
Stage                         Wall time
============================  ==========
Synthesis to placement        27 min
Clock tree                    7 min
Global routing                20 min
Detailed routing              33 min
Timing ECO and its routing    43 min
Threshold swap, fill, GDS     8 min
Views                         17 min
Sign-off command              38 min
Project checks                16 min
============================  ==========

The clock tree database equals, in its figures, that of the scratch build
``gate-2`` of commit cbf26e9 at 4 threads (setup +4.1 ps, hold +14.4 ps at
SS and +4.0 ps at FF).

Sign-off
--------

The last line of the sign-off command::

   SIGNOFF FAIL mld (not signed off): 26 passed; failed: clocks; open: rebuilt, goals; not applicable: frozen, antenna, levels, faults, record

* ``clocks`` failed on clock slew at TT::

     fail slew/func/TT: 67.283 ps (at most 60), u_tone_in.g_entry[1].last_q_reg/CLK; 2 of 17512 pins over

  Its gate copy ``u_tone_in.g_entry[1].u_gate.u_icg_split_12`` drives 27
  registers within about 10 µm and this one 45 µm away. The tree gives a
  register a buffer of its own beyond 60 µm, and the ECO splits a leaf wire
  that loses more than 25 ps of slew at SS, so neither took it. Release 1.2
  had no pin over (51.9 ps). The next build needs a lower distance or slew
  loss for the split. The item stands in ``signoff/pending``.
* ``goals`` is open on ``logic_power_mw``: 59.698 mW against at most 57.
* ``rebuilt`` is open, since the committed views were release 1.2's. This
  run's views were then committed (commit e6adad5), and ``signoff run
  signoff/mld.toml --only rebuilt`` on the same build gave 7 of 7 equal.
* ``lock`` passed: the checkout compared its limits, testbench and cases
  with the locked ones.

==========================  ===========================  ===================================
Figure                      ``signoff-12`` (1.2)         ``signoff-13`` (1.3)
==========================  ===========================  ===================================
Setup at SS                 +5.7 ps                      +6.0 ps (``g_lane[1]`` clip to square)
Hold at FF / TT / SS        +1.1 / +4.3 / +7.4 ps        +5.0 / +13.9 / +22.5 ps
Worst hold path             ``scan_in[11]`` to a SI      ``g_lane[2]`` square to clip SI
Clock slew at TT            51.9 ps, no pin over         67.3 ps, 2 pins over
Clock skew (sign-off)       35.2 ps                      39.0 ps
Port skew at SS, ``clk``    14.3 ps                      20.3 ps (at most 45.2)
IR drop VDD / VSS           1.51% / 1.32%                1.63% / 1.28%
Wire length                 602,628 µm                   614,110 µm
Routing                     0 violations, 0 opens        0 violations, 0 of 137,918 open
Power on the workload       101.2 mW                     94.0 mW
Logic power                 66.9 mW                      59.7 mW
Cells after synthesis       128,612                      127,949
==========================  ===========================  ===================================

The port delays of the ECO gave 262 inputs an HB1 (no port needed a
larger one), and left ``llr_ready`` at 13.1 ps of hold at FF in the ECO's
estimate, since its setup had 67.2 ps. After extraction the worst hold in
the whole block at FF is +5.0 ps, on an internal shift path, so every port
path keeps at least that. The scan input path of release 1.2 is no longer
among the worst.

Power
-----

From the sign-off's power table by ``scripts/power_breakdown.py``:

========================  ===========  ===========
Logic power (mW)          1.2          1.3
========================  ===========  ===========
QR logic                  12.66        12.38
QR registers              11.80        10.19
QR clock gates            2.54         2.21
Lane logic (4)            15.73        12.04
Lane registers (4)        8.53         7.17
Lane clock gates (4)      1.67         1.48
Clock tree buffers        4.52         4.55
Everything else           9.41         9.68
**Total**                 **66.86**    **59.70**
========================  ===========  ===========

The estimate after the clock tree (run ``power-2``) was 60.6 mW. The goal
of 57.0 mW is 2.7 mW away. Most of what is left is the QR, whose registers
load twice for every tone in 65% of the cycles.

Project checks
--------------

``make project-checks`` ended with ``project-checks: liberty-check FAILED``
and every other check passing:

* scan shift through all 16 chains of the final netlist (longest 1,144
  flops), four-state reset on RTL and netlist;
* clock insertion at SS ``clk`` 297.3 to 339.9 ps, ``cfg_clk`` 298.4 to
  328.5 ps, skew 42.6 and 30.1 ps;
* inside part of the ``n_`` and ``s_`` paths at most 359.3 ps
  (``s_rready``), against 277.7 ps on release 1.2;
* pin match on the layout, the LEF and the pin order (121 pairs), the
  floorplan targets and 21.3% SLVT (29,245 of 137,015);
* the column of four: setup +1,240.2 ps and hold +215.5 ps at SS, hold
  +94.0 ps at FF (+1,311.7, +197.6 and +76.7 ps on release 1.2, whose
  models left out the port wire);
* the Liberty check failed on the early side of the output tables only::

     rising_edge         earliest      408    408 n_awready        cell_rise           92.16        -     44.1
     liberty_check: SS FAIL, 408 of 2576 table comparisons outside 3.0% or 10.0 ps at some point, 0 arcs or points in one view only
     liberty_check: TT FAIL, 407 of 2576 table comparisons outside 3.0% or 10.0 ps at some point, 0 arcs or points in one view only
     liberty_check: FF FAIL, 207 of 2576 table comparisons outside 3.0% or 10.0 ps at some point, 0 arcs or points in one view only

  Every other table, the latest arrivals and transitions included, agreed
  at every point (0.0 ps).

Not run
-------

The release bars (``--release``) were not applied to this layout, since its
pending rows fail them. ``make formal`` ran on the same RTL before the run
(run ``mutants-3``).
