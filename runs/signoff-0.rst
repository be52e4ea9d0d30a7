signoff-0: whole sign-off run on the cts-1 layout
=================================================

The final database and GDS of ``cts-1`` went through ``signoff run`` in full
(``-j 6``, about 48 minutes), from a copy of ``signoff/mld.toml`` whose files
pointed at that build. The bench and the RTL had already moved on to the
three-stage reset synchronizer of commit 5f7a7ea, so the checks ``bench``,
``coverage`` and ``rtl`` judged the old layout against the new RTL and their
failures say nothing of the layout. The run was made to find what the layout,
the configuration and the flow still lacked before the second pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix in the second pass
   * - ``crossings``
     - FAIL, 351 crossings with no entry
     - ``clk`` and ``cfg_clk`` are one source at 2:1. The configuration now
       states ``related_clocks = [["cfg_clk", "clk"]]``.
   * - ``electrical``
     - FAIL, 81 pins over the slew limit at SS, worst 422 ps at the clock
       gates' test enable
     - The timer gives a net under case analysis no slew, so the flow never
       repaired the ``test_mode`` net. Slew is now repaired with the test
       inputs free after the tree and at global route.
   * - ``clocks``
     - FAIL, 67 clock pins over 60 ps at TT, worst 115.4 ps at
       ``u_cfg_rst_sync.u_stage1/CLK``
     - The tree is rebuilt (run ``cts-3``).
   * - ``slack``
     - FAIL, setup -37.2 ps at SS, hold -15.5 ps at SS on ``scan_in[15]`` to
       ``s_awaddr[0]_reg/SI``, 3 and 4 hold misses at TT and FF on scan inputs
     - A timing ECO stage on the routed database.
   * - ``routing``
     - FAIL, 2 M4 spacing markers at y = 104.472 µm between the stacked SRAMs
       and the wires to the upper SRAM's ``rd_out[0]``
     - The stacked SRAMs now stand 0.96 µm apart.
   * - ``ir``
     - PASS, fed over all 60 M9 pin shapes of each net
     - The feed now models the bumps (``signoff/mld.bumps.toml``).
   * - ``record``
     - ERROR, no row in ``runs/signoff.csv``
     - The whole run of the second pass is recorded.

The checks ``size``, ``structure``, ``design``, ``grid``, ``equiv``, ``lvs``,
``gatesim``, ``placement``, ``macros``, ``parasitics``, ``corners``,
``power``, ``drc``, ``mutants``, ``exceptions``, ``constrained``, ``sdc`` and
``goals`` passed. ``equiv`` passed with the clock gates that the tree builder
had copied. Its main figures::

   power_mw=107.62 period_ns=0.90422 setup_slack_ns=-0.037209 hold_slack_ns=-0.015485
   die_area_um2=47890 cell_area_um2=19315 wire_length_um=6.0949e+05

``drc`` ran the deck on 99 of the die's 494 windows, and judged no marker in
the 16 rules that stock blocks also break. ``lvs`` traced the GDS's metal and
vias to the cells' pins, since the kit has no LVS deck. The power of the
SRAMs is only what ``power.macro_mw`` states, so power and IR drop are
estimates.
