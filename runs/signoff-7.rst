signoff-7: SIGNOFF PASS; the clock insertion at SS still misses
================================================================

The layout of ``signoff-6`` went through the threshold-swap stage again with
the two fixes of that record (commit 5f0fdbf: clock wire gaps mended, the
constraints read after the SPEF and hold mended by threshold swaps on the
capture clock), then the final stage and ``make views`` at 8 threads (views
in commit eb64197). The stage printed::

   eco_vt before: SS setup 3.8 ps (TNS 0.0), hold -4.6 ps
   eco_vt before: FF setup 243.1 ps (TNS 0.0), hold -7.5 ps
   eco_vt: clock_delay_558 to BUFx2_ASAP7_75t_SL, s_awaddr[0]_reg/SI hold ...
   eco_vt: clock_delay_553 to BUFx2_ASAP7_75t_SL, s_awaddr[0]_reg/SI hold -0.5 to 1.0 ps
   eco_vt: 7 clock buffers swapped for hold
   eco_vt: cfg_clk_north_2_out open, 2.564 um of M6 added from 92.624 143.184 to 90.060 143.184
   eco_vt: clk_column_2_out open, 36.736 um of M7 added from 210.832 94.800 to 210.832 58.064
   eco_vt: clk_trunk_1_out open, 2.544 um of M6 added from 126.444 95.120 to 123.900 95.120
   eco_vt after: SS setup 3.8 ps (TNS 0.0), hold 11.3 ps
   eco_vt after: FF setup 243.1 ps (TNS 0.0), hold 1.0 ps

With the constraints read after the SPEF, the stage's hold figures now match
sign-off's at SS (-4.6 ps) and read 1 ps low at FF, where two corners in one
session choose another register near the mean. ``signoff run
signoff/mld.toml -j 6 --record`` (commit eb64197, ``signoff/pending``
empty) gave::

   SIGNOFF PASS mld: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-6``
     - ``signoff-7``
   * - ``routing``, ``lvs``, ``parasitics``
     - 3 trunk nets open
     - pass, 0 of 138,301 nets open, 0 rule violations, 0 shorts
   * - ``slack``, setup at SS
     - +3.8 ps
     - +4.0 ps
   * - ``slack``, hold
     - -6.5 ps at FF
     - +3.0 ps at FF, +6.6 ps at TT, +9.4 ps at SS
   * - ``clocks``, slew at TT
     - pass
     - pass, worst 53.3 ps at ``u_tone_in.count[0]_reg/CLK``
   * - ``ir``
     - pass
     - VDD 1.51%, VSS 1.28%
   * - ``power`` at TT
     - 101.2 mW
     - 101.2 mW, 10.4 mW of it in the clock network, 1.1 mW leakage
   * - Wire length
     - 602,550 µm
     - 602,592 µm

The project's checks on the same layout (``make project-checks``) pass but
for the clock check: scan shift on all 16 chains of the final netlist, reset
on RTL and netlist, inside part of the port paths 275.5 ps at
``s_wdata[31]``, pin match on the layout, LEF and pin order, floorplan and
SLVT share (20.9%), the Liberty check (1,752 arcs at each of SS, TT and FF),
and the column of four (SS setup +1,344.1 ps and hold +177.8 ps, FF hold
+81.2 ps).

The clock insertion at SS
-------------------------

``scripts/clock_check.tcl`` (which now runs TT too) fails at SS on ``clk``:

=========  ======  ==================  ======  ====================
Clock      Corner  Insertion           Skew    Result
=========  ======  ==================  ======  ====================
clk        SS      323.8 to 364.3 ps   40.4    FAIL (limit 350 ps)
cfg_clk    SS      304.3 to 338.6 ps   34.3    pass
clk        TT      258.6 to 289.7 ps   31.1    pass
cfg_clk    TT      237.7 to 260.9 ps   23.2    pass
clk        FF      223.1 to 253.4 ps   30.3    pass
cfg_clk    FF      201.5 to 219.4 ps   18.0    pass
=========  ======  ==================  ======  ====================

The same figures come out with sign-off's own SPEF files in place of the
script's extraction. The 340.2 ps that the ``route-5`` rerun and
``signoff-6`` measured rested on the three open trunk nets, whose missing
pieces carried no wire delay; with them mended, ``clk`` is 24 ps later.

The clock path to the latest register, read on the routed database before the
ECO (``route.spef``) and on the final one (sign-off's SPEF), both at SS::

   pin                   route.odb   final
   clk_trunk_1/Y            62.3      80.4
   clk_centre/Y            101.2     125.4
   clk_tap_1_0/Y           155.7     179.0

The trunk takes 23.3 ps more after the ECO. The ECO keeps the wires of clock
nets whose cells it does not change, yet its detailed routing moved 11 of the
12 nets with the trunk's wide rule (DEF of ``route.odb`` against
``eco.odb``). ``clk_root_out`` went from 106 µm of wide M6 to 103 µm of M2,
and ``clk_trunk_1_out`` from 91 µm of wide M7 to 16 µm of M3 and 77 µm of
M5. The balance buffers that the ECO took out of the late units gained about
as much as the trunk lost. ``scripts/trunk_wires.py`` checks whether the
routed trunk wires could be put back: for 7 of the 11 nets the ECO's other
wires now lie within the wide rule's spacing of the old tracks
(``clk_root_out`` could go back, ``clk_trunk_1_out`` and ``clk_centre_out``
could not), so they were not put back in this run.

Next: keep the trunk out of the ECO's routing (hold its wires as special
wires, or route the ECO without the wide rule on the trunk, which gave no
speed in the extraction), then measure again.

Not checked
-----------

``drc`` ran the deck on 99 of the die's 494 windows. The clean rebuild from an
empty build folder is recorded separately.
