signoff-8: trunk wires put back; SIGNOFF PASS and every project check
======================================================================

Run ``signoff-7`` passed sign-off, but the project's clock check failed at SS
(``clk`` 323.8 to 364.3 ps), because the timing ECO's detailed routing had
moved 11 of the 12 wide trunk nets onto other layers. The threshold-swap
stage now writes a DEF of the routed database before the ECO and one of its
own, and ``scripts/trunk_wires.py`` compares the trunk nets' wires and checks
each routed wire against the ECO's wires on the same layers (each shape at its
layer's or the wide rule's width, clear of the larger spacing). Where the old
track is free and the net's pins are unchanged, the routed wire is copied
back; the gap mending runs after it, and the stage extracts its result again
into ``eco_vt.spef``, which the views and the project's checks now read.
On the route-5 layout (commit 55b8610, ``make gds`` at 8 threads)::

   eco_vt: trunk wire of cfg_clk put back as routed
   eco_vt: trunk wire of cfg_clk_north_1_out left as routed by the ECO, since _014106_ on M3 at 4.464 93.870 um lies within its spacing
   eco_vt: trunk wire of cfg_clk_root_out put back as routed
   eco_vt: trunk wire of cfg_clk_south_1_out put back as routed
   eco_vt: trunk wire of clk_centre_out left as routed by the ECO, since clk_column_1_out on M4 at 126.429 94.800 um lies within its spacing
   eco_vt: trunk wire of clk_root_out put back as routed
   eco_vt: trunk wire of clk_trunk_1_out left as routed by the ECO, since clknet_3_0_0_cfg_clk_tap_south_out on M4 at 110.013 3.888 um lies within its spacing
   eco_vt: 4 trunk wires put back
   eco_vt: 1345 clock nets checked, 3 gaps mended
   eco_vt extracted: SS setup 4.0 ps (TNS 0.0), hold 13.5 ps
   eco_vt extracted: FF setup 240.5 ps (TNS 0.0), hold 4.9 ps

(four more nets were left for the same reason). ``make views`` wrote the
views (commit 04a036a), ``signoff/pending`` was emptied, and
``signoff run signoff/mld.toml -j 6 --record`` gave::

   SIGNOFF PASS mld: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-7``
     - ``signoff-8``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS
     - +4.0 ps
     - +4.0 ps
   * - Hold at SS, TT, FF
     - +9.4, +6.6, +3.0 ps
     - +12.3, +9.3, +4.9 ps
   * - Opens, shorts, rule violations
     - 0, 0, 0
     - 0, 0, 0
   * - Clock slew at TT
     - 53.3 ps
     - 53.3 ps
   * - ``clk`` insertion at SS (clock check)
     - 323.8 to 364.3 ps, fails
     - 301.8 to 342.2 ps
   * - ``cfg_clk`` insertion at SS (clock check)
     - 304.3 to 338.6 ps
     - 288.6 to 323.1 ps
   * - Skew at SS, ``clk`` and ``cfg_clk``
     - 40.4, 34.3 ps
     - 40.4, 34.5 ps
   * - IR drop, VDD and VSS
     - 1.51%, 1.28%
     - 1.51%, 1.28%
   * - Power at TT
     - 101.2 mW
     - 101.2 mW
   * - Wire length
     - 602,592 µm
     - 602,596 µm

The worst hold at FF is a scan chain step in the QR,
``u_qr.p4_flip_q_reg`` to ``u_qr.s3_out[75]_reg/SI``, at +4.9 ps; the worst
setup is ``g_lane[2].u_lane.clip_im_q[8]_reg/D`` at +4.0 ps.

Project checks on the same layout (``make project-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final netlist
     - 16 chains pass (15 x 1,142 flops on ``clk``, 351 on ``cfg_clk``)
   * - Reset, RTL and synthesized netlist
     - pass
   * - Clock check, SS, TT and FF, both modes
     - pass; ``clk`` 301.8 to 342.2 ps and ``cfg_clk`` 288.6 to 323.1 ps at
       SS, skew 40.4 and 34.5 ps
   * - Inside part of the ``n_`` and ``s_`` paths
     - 275.7 ps at ``n_awready`` (limit 630 ps)
   * - Pin match, layout, LEF and pin order
     - 121 of 121 pairs each
   * - Floorplan, SLVT share
     - pass, 20.9%
   * - Liberty against the macro
     - 1,752 of 1,752 arcs within 3% or 10 ps at SS, TT and FF
   * - Column of four
     - SS setup +1,339.8 ps, hold +196.8 ps; FF hold +76.1 ps

Not checked
-----------

``drc`` ran the deck on 99 of the die's 494 windows. The restored trunk wires
were checked against the ECO's wires in the DEF only, not against cell pins;
sign-off's routing and LVS checks found no short and no rule violation.
