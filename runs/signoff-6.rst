signoff-6: the route-5 layout, three open trunk nets and one hold miss
=======================================================================

Commit d3b09dc takes the clock tree and ECO scripts of run ``route-5``
(commit a78e387) back into the flow. Their ECO stage had already run to the
end in a scratch build on the ``route-5`` routed database; ``make gds`` at
8 threads rebuilt the threshold swap and the final stage from it, and gave the
same threshold-swap database byte for byte. ``make views`` wrote the hand-off
views of this layout (commit 7e8b8b6), and the rows ``mld:clocks`` and
``clock_check`` left ``signoff/pending``, since the clock check passed on the
layout. ``signoff run signoff/mld.toml -j 6 --record`` then gave::

   SIGNOFF FAIL mld (not signed off): 25 passed; failed: routing, lvs, parasitics, slack; not applicable: frozen, antenna, levels, faults, record

The clock classes closed
------------------------

``clocks`` passed (16 of 16 items), so no register clock pin is over 60 ps
of slew at TT. The project's clock check passed at SS and FF in both modes:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - ``signoff-5`` layout
     - ``signoff-6`` layout
   * - ``clk``, SS
     - 305.5 to 356.1 ps, skew 50.7 ps
     - 295.4 to 340.2 ps, skew 44.8 ps
   * - ``cfg_clk``, SS
     - 328.0 to 396.3 ps, skew 68.3 ps
     - 294.8 to 338.6 ps, skew 43.8 ps
   * - ``clk``, FF (shift)
     - 206.5 to 240.6 ps
     - 200.7 to 231.1 ps, skew 30.3 ps
   * - ``cfg_clk``, FF (shift)
     - 214.1 to 249.6 ps
     - 192.1 to 219.4 ps, skew 27.3 ps

The other project checks on this layout passed as well: scan shift on all 16
chains of the final netlist, reset on RTL and netlist, the inside part of the
port paths (274.9 ps at ``s_wdata[31]``), pin match on the layout, the LEF
and the pin order, floorplan and SLVT share, the Liberty check (1,752 arcs at
each corner) and the column of four (SS setup +1,344.1 ps and hold
+177.8 ps, FF hold +81.2 ps).

Three open trunk nets
---------------------

``routing``, ``lvs`` and ``parasitics`` failed on the same three nets::

   fail opens: 3 of 138301 signal nets open: clk_column_2_out (clk_tap_2_0/A on M1 at 210.843 54.945 um does not reach clk_tap_2_1/A), clk_trunk_1_out (clk_trunk_1/Y on M1 at 110.576 2.196 um does not reach clk_centre/A), cfg_clk_north_2_out (cfg_clk_north_2/Y on M1 at 87.410 143.136 um does not reach cfg_clk_tap_north/A)
   fail rules/Min_Area/M6: 4 ... cfg_clk_north_2_out at 90.060 143.184 um, cfg_clk_north_2_out at 92.624 143.184 um, clk_trunk_1_out at 123.900 95.120 um and 1 more
   fail rules/Min_Area/M7: 2 ... clk_column_2_out at 210.832 58.064 um, clk_column_2_out at 210.832 94.800 um

All three carry the trunk's wide rule, and the ECO stage keeps clock wires
through its full routing. DEF written from the routed database and from the
ECO's database show what happened to ``cfg_clk_north_2_out``::

   route.odb   M6 ( 88140 143184 80 ) ( 92624 * 80 )
   eco.odb     M6 ( 90060 143184 80 )                  (a wire of zero length)

The router re-routed the piece at the driver's pin, ended it at x 90.060 um,
and left out the 2.564 um of M6 to the via at 92.624 um, while reporting no
violation. ``clk_trunk_1_out`` lost 2.544 um of M6 and ``clk_column_2_out``
36.736 um of M7 the same way. The Min_Area markers are the zero-length wires.

Fix: the threshold-swap stage (``flow/lib/eco_vt.tcl`` with
``flow/lib/clock_gaps.tcl``) writes a DEF, joins the shapes of each clock net
where they touch, and joins any two pieces by the shortest straight run on one
layer in that layer's direction, at the layer's own width. A DEF written again
must show no gap, or the stage fails. On the routed database before the ECO it
finds no gap in 811 clock nets, and on this layout exactly the three nets
above::

   eco_vt: cfg_clk_north_2_out open, 2.564 um of M6 added from 92.624 143.184 to 90.060 143.184
   eco_vt: clk_column_2_out open, 36.736 um of M7 added from 210.832 94.800 to 210.832 58.064
   eco_vt: clk_trunk_1_out open, 2.544 um of M6 added from 126.444 95.120 to 123.900 95.120
   eco_vt: 386 clock nets checked, 3 gaps mended

The runs follow the old wires' tracks. A scan of the ECO's DEF found one other
wire near them, ``net7562`` on M6 at y 143.312 um, 32 nm from the wide wire's
edge, which is why a run takes the layer's own width (its edge is then 96 nm
from that wire).

One hold miss at a scan input
-----------------------------

``slack`` failed on one endpoint at every corner and in both modes::

   fail hold/func/FF: -0.006503 ns (at least 0), scan_in[15] to s_awaddr[0]_reg/SI; 1 of 36507 endpoints miss

The flow had read +4.9 ps of hold at FF on the same database. The port
budgets count from a register near the mean clock arrival, chosen when the
constraints are read. The flow read them before the SPEF, and so chose
``u_cfg_rst_sync.u_stage1`` (191.8 ps at FF with the SPEF); sign-off reads
the SPEF first and chose ``forward_rready_reg`` (175.4 ps). A session that
reads the SPEF first reproduces sign-off's -4.63 ps at SS. The capture
register clocks late, at 211.3 ps, behind seven balance buffers.

Fix: the threshold-swap stage reads the constraints after the SPEF and, while
any hold slack at SS or FF is below 3 ps, swaps buffers on the worst
endpoint's capture clock path to SLVT, nearest the register first, keeping a
swap only if the endpoint gains, no hold slack gets worse and setup at SS
stays at least 2 ps. On this layout it swapped the seven balance buffers
``clock_delay_553`` to ``558`` and ``715``. In sessions that read one
corner's libraries and the SPEF before the constraints, as sign-off does,
``s_awaddr[0]_reg/SI`` then read +2.0 ps at FF (both modes), and the worst
hold was +8.5 ps at TT and above 10 ps at SS; setup at SS stayed +3.8 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-5``
     - ``signoff-6``
   * - ``clocks``
     - 11 pins over 60 ps at TT
     - pass
   * - ``routing``, ``lvs``, ``parasitics``
     - pass
     - 3 trunk nets open
   * - ``slack``, setup at SS
     - +4.4 ps
     - +3.8 ps
   * - ``slack``, hold
     - +4.9 ps at FF
     - -6.5 ps at FF, one endpoint
   * - Wire length
     - 602,696 µm
     - 602,550 µm
   * - Power at TT
     - 101.3 mW
     - 101.2 mW

Not checked
-----------

The mended runs and the hold swaps were checked in OpenROAD and OpenSTA
only; the next sign-off run judges them. ``drc`` ran the deck on 99 of the
die's 494 windows.
