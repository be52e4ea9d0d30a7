signoff-2: whole sign-off run on the route-3 layout
===================================================

The final database and GDS of commit a5620a3 went through
``signoff run signoff/mld.toml -j 10 --record`` in both modes, in about 41
minutes. Detailed routing had been run again from the saved global route of
``route-3`` with the routing stage's new tail, which writes the database before
extraction, so the router's patches reach the GDS. The run wrote
``runs/signoff.csv``.

The verdict::

   SIGNOFF OPEN mld (not signed off): 24 passed; open: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - ``slack``
     - setup -18.7 ps at SS on 7 endpoints (``g_lane[0].u_lane.smod_2_q[0]``
       to ``clip_im_q[36]``), hold -35.7 ps at SS, -16.1 ps at TT and
       -10.5 ps at FF on ``scan_in[15]`` to ``s_awaddr[0]_reg/SI``, in both
       modes
     - The routing stage repairs on global-route parasitics. The timing ECO
       stage now repairs on the extracted ones and is on the path to the GDS.
   * - ``electrical``
     - ``port_buffers``: ``scan_in[10]``, ``[12]``, ``[13]``, ``[14]`` and
       ``[15]`` meet a flop's scan input with no buffer
     - The chains are stitched after the inputs got their buffers. The ECO
       stage buffers every input whose load is not one buffer.
   * - ``clocks``
     - clock slew 76.7 ps at TT on ``u_cfg_rst_sync.u_stage1/CLK`` against 60,
       in both modes
     - The flop stands 130 µm from its leaf buffer. The ECO stage gives a
       clock pin whose wire degrades the slew by over 25 ps a buffer half-way.
   * - ``ir``
     - VDD 2.18% (15.3 mV) at ``u_factor_buffer.u_f1.u_macro_clock``
       (92.8, 187.7), VSS 2.60% (18.2 mV) at ``clkbuf_leaf_10_clk_tap_0_0_out``
       (31.1, 19.4)
     - See below. M8 and M9 now carry 2 µm straps at a 7.2 µm pitch.

The 34 lane-0 scan enable pins that ``signoff-1`` read at 345 ps, against a
limit of 320 ps, passed this time. OpenROAD's own extraction reads 299 ps on
them, so the ECO stage repairs slew with a fifth of the limit in hand.

The other checks passed: ``size``, ``structure``, ``design``, ``bench``,
``placement``, ``coverage``, ``equiv``, ``lvs``, ``gatesim``, ``power``,
``crossings``, ``grid``, ``drc``, ``parasitics``, ``corners``, ``macros``,
``mutants``, ``rtl``, ``exceptions``, ``constrained``, ``sdc``, ``routing``
and ``goals``. ``lvs`` and ``drc`` pass now that the database keeps the
router's patches (32,843 V1 enclosure markers in ``signoff-1``, which was
stopped before its record). Main figures::

   power_mw=101.21 period_ns=0.90422 setup_slack_ns=-0.018673 hold_slack_ns=-0.035659
   die_area_um2=47911 cell_area_um2=18838 wire_length_um=6.0266e+05

IR drop
-------

The drop has a smooth part and a local part. Averaged over 10 µm bands of
rows, VSS drops 12 mV along the south edge, 57 µm from the nearest VSS bump
row, and 4 mV near its bump rows. VDD mirrors it at the north edge. On top of
that, each band has points 5 to 8 mV worse, at the clock buffers, whose
current runs through the M1 and M2 rails to the nearest M5 strap.

The smooth part runs along the M9 straps from the last bump row to the die's
edge. To size the fix, the grid of this layout was rebuilt with the new
``flow/lib/pdn.tcl``, the bump points were written again by
``scripts/bump_sources.tcl``, and OpenROAD's solver was run with the sign-off
run's own instance powers and layer resistances. With the old grid this gave
the sign-off figures exactly.

.. list-table::
   :header-rows: 1

   * - Upper mesh
     - VDD
     - VSS
   * - M8 and M9 1.6 µm at 12.6 µm (this run)
     - 2.18%
     - 2.60%
   * - M8 and M9 2.0 µm at 7.2 µm (adopted)
     - 1.60%
     - 1.28%
   * - as above, and M5 at 2.7 µm in place of 5.4 µm
     - 1.00%
     - 0.93%

2 µm is the widest strap that the kit allows on M8 and M9. Halving the M5
pitch would cost signal tracks on M5, so it was not taken.

Mutants
-------

The check passed, with 28 of 30 mutants caught overall and 19 of 20 in the
control logic. Three survivors were analysed against the specification, and
none can change a port:

- 15, the write enable of the half-1 sample SRAM stuck at 1: each read also
  writes the incoming word into the address being read. The SRAM returns the
  old word on that cycle, and the writer rewrites every address of the half
  before it is read again.
- 31, the generate term of bit 16 inverted in lane 2's compare with 10 x R11:
  it matters only where the folded residual reaches 65,536, where the two
  higher thresholds decide the level anyway. A Yosys SAT check of the
  original against the mutated level, over every residual and modulation with
  R11 at most 2,514 (the largest that 16-bit columns give), found no
  difference. Without that bound it finds one at R11 = 11,701.
- 94, the minimum tree's valid flag stuck at 1: the tree's clock gate stays
  open between tones. The LLR unit samples the minima before an extra update
  can land, and the next tone's first slot overwrites them.

The SAT check and the hand-made mutants were scratch runs and are not part of
the repository.

Not checked
-----------

``drc`` ran the deck on 99 of the die's 494 windows, and does not judge the
63,412 markers in the 17 rules that stock blocks break too. ``lvs`` traced
metal and vias to the cells' pins, since the kit has no LVS deck. The SRAMs'
timing and power rest on typical-only views.
