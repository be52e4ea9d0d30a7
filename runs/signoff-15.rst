signoff-14 and signoff-15: the layout with the RTL's register names kept
========================================================================

These runs built the RTL of release 1.3 with the synthesis that keeps the
RTL's register names through flattening (commit 86b4df2) and the timing ECO
that takes a split clock wire's instances from the timer's objects (commit
6ffd609), and signed the layout off with the equivalence waivers narrowed to
their reasons (run ``equiv-1``).

How they were run
-----------------

``signoff-14``: a clean clone of commit 86b4df2 beside the project folder,
with ``build`` linked to an empty folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It stopped in the timing ECO on the lookup that
commit 6ffd609 mends, and was resumed there after ``git pull`` (a rebuild of
release 1.3's layout shared the machine until detailed routing). No stage
before the ECO reads the changed file. The views were stopped at the GDS to
land, and resumed in the same folder at commit c39b614, which changes
documents only; the views, the sign-off command and the project checks then
ran in one call, 2 h 22 min, beside ``signoff-15``. Its sign-off command
ended::

   SIGNOFF FAIL mld (not signed off): 26 passed; failed: rebuilt; open: clocks, goals; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed on the five Liberty and SDC views, since the committed
ones were release 1.3's; every other check and figure equals
``signoff-15``'s, but the time of the ``rtl`` check's simulation.

``signoff-15``: a clean clone of commit c39b614 beside the project folder,
so that the sign-off command compared the locked files, with ``build`` linked
to an empty folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from
18:24 to 23:46 through the sign-off command, 5 h 22 min. During its detailed routing the clone was brought to commit
50511b9 (``git pull``), which commits the views that ``signoff-14`` wrote;
no stage reads the committed views, and ``make`` reran nothing.
``signoff-14``'s views, sign-off and checks (until 20:50) and one ``make
ci`` (about 20:10 to 20:31) shared the machine.

============================  ==========
Stage                         Wall time
============================  ==========
Synthesis to placement        39 min
Clock tree                    13 min
Global routing                29 min
Detailed routing              61 min
Timing ECO and its routing    79 min
Threshold swap, fill, GDS     13 min
Views                         28 min
Sign-off command              58 min
Project checks                stopped after 18 min
============================  ==========

The two builds agree. Every stamp up to global routing names the same
inputs; the databases after detailed routing, the ECO and the threshold
swap, the final DEF and the final netlist are equal byte for byte; the
SPEF and the GDS differ only in their dates (the GDS compared record by
record with the structure times left out); and the views of ``signoff-15``
equal the committed views of ``signoff-14``. The ECO took as long in both
builds (79 min), against 43 min in ``signoff-13``.

Sign-off
--------

The last line of the sign-off command in ``signoff-15``::

   SIGNOFF OPEN mld (not signed off): 27 passed; open: clocks, goals; not applicable: frozen, antenna, levels, faults, record

* ``clocks`` is open on clock slew at TT, in both modes::

     fail slew/func/TT: 94.114 ps (at most 60), forward_bresp[0]_reg/CLK; 8 of 17512 pins over

  The eight pins and their drivers (OpenSTA on ``signoff-14``'s final
  database and the sign-off's TT extraction, the same as this run's):

  =====================================  ========  ====================================  ============
  Clock pin                              Slew      Driver, its own slew                  Distance
  =====================================  ========  ====================================  ============
  ``forward_bresp[0]_reg/CLK``           94.1 ps   ``clock_delay_803`` (BUFx2), 72.9 ps  22.6 + 43.4 µm
  ``forward_rdata[9]_reg/CLK``           94.0 ps   ``clock_delay_803``                   43.2 + 25.4 µm
  ``forward_rdata[8]_reg/CLK``           94.0 ps   ``clock_delay_803``                   41.8 + 25.4 µm
  ``forward_bresp[1]_reg/CLK``           89.1 ps   ``clock_delay_803``                   20.9 + 22.6 µm
  ``u_rst_sync.u_stage1/CLK``            78.7 ps   ``clock_delay_6`` (BUFx2), 57.2 ps    74.7 + 23.5 µm
  ``s_wvalid_reg/CLK``                   72.9 ps   ``clock_delay_803``                   next to it
  ``u_tone_in.g_entry[1].last_q_reg``    62.0 ps   ICG copy ``u_icg_split_9``, 51.8 ps   42.1 + 1.6 µm
  ``u_tone_in.g_entry[0].last_q_reg``    60.4 ps   ICG copy ``u_icg_split_10``, 52.2 ps  41.8 + 2.7 µm
  =====================================  ========  ====================================  ============

  ``clock_delay_803`` is one of the tree's delay buffers, a BUFx2 that
  drives five ``cfg_clk`` registers of the south forwarding spread over
  about 45 µm, so its own output is over the limit before any wire. The
  ECO splits a leaf wire whose slew grows by more than 25 ps at SS along
  it; it split 19 wires to ``forward_rdata`` registers on two other leaves, and
  takes neither a slow driver nor ``u_rst_sync.u_stage1``, whose wire adds
  21.5 ps at TT. Release 1.3's layout had 2 pins over (67.3 ps).
* ``goals`` is open on ``logic_power_mw``: 60.132 mW against at most 57.
* ``rebuilt`` passed, 7 of 7: the committed views, written by ``signoff-14``,
  equal the views of this run.
* ``lock`` passed.

==========================  ===========================  ===================================
Figure                      ``signoff-13`` (1.3)         ``signoff-15``
==========================  ===========================  ===================================
Setup at SS                 +6.0 ps                      +5.2 ps (``g_lane[3]`` square to clip)
Hold at FF / TT / SS        +5.0 / +13.9 / +22.5 ps      +4.3 / +10.2 / +18.4 ps
Worst hold path             ``g_lane[2]`` square to      ``u_tone_buffer`` entry to entry SI
                                                         (shift path)
                            clip SI
Clock slew at TT            67.3 ps, 2 pins over         94.1 ps, 8 pins over
Clock skew (sign-off)       39.0 ps                      49.9 ps
Port skew at SS, ``clk``    20.3 ps                      26.7 ps (at most 45.2)
IR drop VDD / VSS           1.63% / 1.28%                1.52% / 1.28%
Wire length                 614,110 µm                   617,129 µm
Routing                     0 violations, 0 opens        0 violations, 0 of 138,250 open
Power on the workload       94.0 mW                      94.5 mW
Logic power                 59.7 mW                      60.1 mW
Cells after synthesis       127,949                      127,918
Cells placed                137,015                      137,348
==========================  ===========================  ===================================

``equiv`` passed (17,512 registers) and ``rtl`` passed 7 of 7 with the
narrowed waivers; 3 of 54,413 compare points rest on 20,000 random cycles
(``u_qr.g_s12[0].stage_in[20]``, ``u_qr.g_s12[1].stage_in[21]``,
``u_qr.hold_q[16]``), as in run ``equiv-1``.

Power
-----

From the sign-off's power table by ``scripts/power_breakdown.py``:

========================  ===========  ===========
Logic power (mW)          1.3          signoff-15
========================  ===========  ===========
QR logic                  12.38        12.33
QR registers              10.19        10.19
QR clock gates            2.21         2.19
Lane logic (4)            12.04        12.18
Lane registers (4)        7.17         7.21
Lane clock gates (4)      1.48         1.43
Clock tree buffers        4.55         4.95
Everything else           9.68         9.66
**Total**                 **59.70**    **60.13**
========================  ===========  ===========

Most of the 0.43 mW rise is in the clock tree buffers, which include the
ECO's 19 leaf buffers.

Project checks
--------------

The project checks of ``signoff-15`` started at 23:46 and were stopped at
00:04, during the Liberty check, to land. By then scan shift (16 chains),
the reset check on RTL and netlist, the clock check, the inside part of the
port paths and the floorplan check had passed, with output equal line for
line to ``signoff-14``'s. The Liberty check, the view checks and the column
of four did not run in ``signoff-15``.

In ``signoff-14``, on the same files, ``make project-checks`` ended with
``project-checks: liberty-check FAILED`` and every other check passing:

* scan shift through all 16 chains of the final netlist (longest 1,144
  flops), four-state reset on RTL and netlist;
* clock insertion at SS ``clk`` 295.5 to 346.3 ps, ``cfg_clk`` 294.5 to
  349.5 ps (latest ``forward_rdata[25]_reg``, 0.5 ps under the limit),
  skew 50.9 and 54.9 ps;
* inside part of the ``n_`` and ``s_`` paths at most 373.2 ps
  (``s_rready``);
* pin match on the layout, the LEF and the pin order (121 pairs), the
  floorplan targets and 22.9% SLVT (31,399 of 137,348);
* the column of four: setup +1,213.7 ps and hold +180.4 ps at SS, hold
  +85.0 ps at FF;
* the Liberty check failed on the early side of the output tables only:
  408 of 2,576 comparisons at SS (up to 45.2 ps, ``n_awready``), 407 at TT
  (32.9 ps) and 231 at FF (28.5 ps). These gaps may have been read from
  the per-pin rows of ``n_awready``, which show the pin's point furthest over
  its bar rather than its largest gap (the check's summary row); on run
  ``signoff-18`` the summary rows were 0.3 ps higher than those rows at SS
  and TT. This run's log is not kept, so they were not compared.

Not run
-------

The release bars (``--release``) were not applied, since the pending rows
fail them. ``make formal`` was not run again; the RTL is release 1.3's.
