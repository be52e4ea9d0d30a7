signoff-16, eco-3 and eco-4: clock slew judged at TT, and power recovered by threshold flavours
================================================================================================

These runs built the flow changes after release 1.3.1 on the RTL of release
1.3: the timing ECO that judges every clock pin's slew at TT (commit b0b2acd,
then 2d54ff3) and the threshold-swap stage that moves logic cells to a slower
flavour where setup has room (commit 840f901, run ``power-3``). None of them
is a full sign-off of a layout: ``signoff-16`` was stopped in the ECO, and
``eco-3`` and ``eco-4`` start from a routed database of an earlier build.

signoff-16: the clean build, stopped
------------------------------------

A clean clone of commit 4ffa039 beside the project folder, with ``build``
linked to an empty folder, ran ``make signoff THREADS=8 SIGNOFF_CORES=10
SIGNOFF_ARGS=--record`` from 00:42. During its detailed routing the clone was
brought to commit b0b2acd (``git pull``); no stage before the timing ECO reads
the changed files. Its synthesis netlist and its floorplan, placement, scan,
clock tree and routed databases are equal byte for byte to those of run
``signoff-15``'s build, and its database after the ECO's edits and global route
(``eco_global.odb``) equals ``eco-3``'s. It was stopped at 04:35 in the ECO's
detailed routing, once ``eco-3`` had shown the insertion miss below, since the
ECO was to change again and the build could no longer end before the session
had to land. Its sign-off command and project checks did not run.

eco-3: the ECO of commit b0b2acd through the GDS
------------------------------------------------

The routed database and SPEF of ``signoff-15``'s build (equal to
``signoff-16``'s) were copied into a scratch build folder, and the ECO stages
(``eco.tcl``, ``eco_route.tcl``), the threshold swap (commit 840f901) and
fill and GDS (``final.tcl``) ran there with 8 threads, as ``make`` calls them,
and then ``make views`` (commit f76ef49, corners side by side, 20 min). The
sign-off command ran on that build with ``signoff/mld.toml`` and only the files'
paths changed, and the project checks ran on it one by one.

The ECO judged 18,386 clock pins at TT (worst 92.8 ps), found 27 over 58 ps on
7 nets, sized ``clock_delay_803`` from BUFx2 to BUFx3 (own slew 49.8 ps), and put
11 BUFx4f_SL buffers in front of groups of far pins (19 BUFx12f_SL in
``signoff-15``). The ECO's routing had 0 violations; setup +7.0 ps at SS and hold
+4.1 ps at FF after it. The threshold swap moved 14,352 cells to a slower
flavour (setup +6.9 ps at SS after it).

======================================  =============================  ===============================  =============================
Figure                                  Release 1.3 (``signoff-13``)   Release 1.3.1 (``signoff-15``)   ``eco-3``
======================================  =============================  ===============================  =============================
Clock slew at TT                        67.3 ps, 2 pins over           94.1 ps, 8 pins over             61.0 ps, 2 pins over [#a]_
Logic power at TT                       59.70 mW                       60.13 mW                         59.39 mW [#c]_
``clk`` insertion at SS (limit 350)     297.3 to 339.9 ps              295.5 to 346.3 ps                296.7 to **370.8 ps**, fails
``cfg_clk`` insertion at SS             298.4 to 328.5 ps              294.5 to 349.5 ps                282.9 to 330.2 ps
Clock skew at SS, ``clk``/``cfg_clk``   42.6 / 30.1 ps                 50.9 / 54.9 ps                   74.1 / 47.3 ps
Liberty early side, SS / TT / FF [#l]_  44.1 / 30.9 / 26.2 ps          45.2 / 32.9 / 28.5 ps            45.2 / 32.9 / 28.6 ps
Liberty comparisons missed, SS/TT/FF    408 / 407 / 207                408 / 407 / 231                  408 / 408 / 228
SLVT share                              \-                             22.9%                            15.3%
======================================  =============================  ===============================  =============================

.. [#a] ``u_qr.g_s12[6].u_gate.enable_reg`` and ``u_qr.g_s12[7].u_gate.enable_reg``
   (61.0 and 60.9 ps) behind ``clock_delay_6``, a BUFx2 whose own output read
   57.3 ps when the ECO judged it and 60.7 ps once the ECO had routed its net
   again to the new buffer of ``u_rst_sync.u_stage1``. OpenSTA on the final
   database with the stage's SPEF at TT; the sign-off's own line is given below.
.. [#c] the sign-off's power table of this build (its ``power`` check), split by
   ``scripts/power_breakdown.py``: QR 12.13, 10.19 and 2.19 mW (logic, registers,
   clock gates), four lanes 11.84, 7.21 and 1.43 mW, clock tree buffers 4.81 mW
   (4.95 in ``signoff-15``), everything else 9.60 mW.
.. [#l] The SS figure of ``signoff-13`` is the check's summary row (largest
   difference of each arc type), quoted in that run's record. The other figures
   of this row may have been read from the per-pin rows of ``n_awready``, which
   show the pin's point furthest over its bar rather than its largest gap; on
   run ``signoff-18`` the summary rows were 0.3 ps higher than those rows at SS
   and TT. The logs of these runs are not kept, so the figures were not compared
   with their summary rows.

The clock check (``scripts/clock_check.tcl``) failed on ``clk`` insertion at
SS: 370.8 ps at ``u_tone_in.g_entry[1].last_q_reg``, against 350. That register
lies 44 µm from its gate copy and was already the tree's latest branch; the
BUFx4f_SL put in front of it adds its delay (32.9 ps at SS with the wire to it).
Skew is 74.1 ps against 80. TT and FF pass.

The other project checks passed on the same build: scan shift through all 16
chains of the final netlist, four-state reset on RTL and netlist, the inside
part of the port paths (374.5 ps at ``s_rready``, limit 630), the floorplan
targets with 15.3% SLVT (21,055 of 137,271), the pin match on the layout, the
LEF and the pin order (121 pairs), and the column of four (setup +1,213.6 ps,
hold +196.1 ps at SS, hold +83.7 ps at FF).

The Liberty check's early side is unchanged in kind: the largest gap is at
``n_awready``, whose register drives the output buffer through ``place8661``, a
BUFx3 that also feeds 40 internal loads, so that the slew there reaches 153 ps at
SS; every output table misses at SS and at TT.

The sign-off command on this build (``signoff run`` with ``-j 6``, 04:14 to
05:56) ended::

   SIGNOFF FAIL mld (not signed off): 28 passed; failed: clocks; open: goals; not applicable: frozen, antenna, levels, faults

Setup +6.9 ps at SS, hold +4.1 ps at FF, +10.5 ps at TT and +19.1 ps at SS;
power 93.7 mW on the workload, logic power 59.39 mW (``goals``, open against
57.0); IR drop 1.52%; wire 616,731 µm; 137,271 cells placed.

* every check but ``clocks`` and ``goals`` passed: ``rebuilt`` (against views that this
  build wrote), ``lock``, ``design``, ``size``, ``structure``, ``equiv``,
  ``bench``, ``coverage``, ``crossings``, ``grid``, ``lvs``, ``placement``,
  ``gatesim``, ``macros``, ``electrical``, ``parasitics``, ``slack``,
  ``corners``, ``rtl``, ``power``, ``drc``, ``mutants``, ``exceptions``,
  ``constrained``, ``sdc``, ``ir``, ``routing`` and ``record``;
* ``clocks`` failed 3 of 16 items::

     fail port_skew/func/SS/clk: 0.049297 ns (at most 0.045211), u_tone_in.g_entry[1].last_q_reg/CLK at 0.3438, mean 0.2945; 1 of 543 port registers over
     fail slew/func/TT: 60.958 ps (at most 60), u_qr.g_s12[6].u_gate.enable_reg/CLK; 2 of 17512 pins over
     fail slew/shift/TT: 60.958 ps (at most 60), u_qr.g_s12[6].u_gate.enable_reg/CLK; 2 of 17512 pins over

  The slew items are on the pending list; the port skew item is not, and
  comes from the same buffer in front of ``last_q_reg`` as the insertion miss.

eco-4: the ECO of commit 2d54ff3
--------------------------------

The same routed database and SPEF, in a scratch folder of its own, through
``eco.tcl`` of commit 2d54ff3 with 8 threads. It sized ``clock_delay_803`` and
``clock_delay_6`` to BUFx3 (49.8 and 39.2 ps of own slew at TT), put a BUFx4f_SL
in front of 5 groups, and made 6 gate copies for the groups behind gates (the
two tone input ``last_q`` registers and 4 groups of tone buffer entries), and
changed 3,648 cells. With placement parasitics on both ECO databases (the
trunk reads slower there than extracted), ``u_tone_in.g_entry[1].last_q_reg``
came to 455.2 ps against 496.8 ps in ``eco-3``, and the latest register to
482.2 ps (``u_rst_sync.u_stage1``) against 501.5 ps. Its detailed routing (``eco_route.tcl``, 8 threads, from 05:12) was in its second pass when it was stopped at 06:03 to land, so no figure of this ECO after routing exists.
