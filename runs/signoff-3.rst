signoff-3: whole sign-off run on the route-4 layout
===================================================

The final database and GDS of commit c9bef97 (run ``route-4``, with the wider
upper grid, the timing ECO stage and the threshold swap) went through
``signoff run signoff/mld.toml -j 10 --record`` in both modes. The
project's own checks ran on the same layout with ``make project-checks``.

The verdict::

   SIGNOFF FAIL mld (not signed off): 21 passed; failed: routing, ir, lvs, parasitics, slack, electrical; open: clocks

``slack``, ``electrical`` and ``ir`` failed only on their stale rows in
``signoff/pending``. ``routing``, ``lvs`` and ``parasitics`` failed on the 19
open nets, which had no row. The rows are now brought up to date, so the
misses of this layout are listed. A second whole run on the same layout with
the updated rows (``signoff-4``, commit bf9e107, recorded) gave::

   SIGNOFF OPEN mld (not signed off): 24 passed; open: routing, lvs, parasitics, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-2``
     - ``signoff-3``
   * - ``slack``, setup at SS
     - -18.7 ps
     - +6.1 ps
   * - ``slack``, hold at SS, TT and FF
     - -35.7, -16.1 and -10.5 ps
     - +19.4, +14.4 and +4.9 ps
   * - ``electrical``
     - 5 scan inputs without a buffer
     - pass
   * - ``ir``
     - VDD 2.18%, VSS 2.60%
     - VDD 1.59%, VSS 1.28%
   * - ``clocks``, slew at TT
     - 1 pin at 76.7 ps
     - 11 pins, worst 62.4 ps at ``u_tone_in.entry_tone[230]_reg/CLK``
   * - ``lvs`` and ``routing``
     - pass
     - 19 of 138,853 nets open on M1
   * - ``parasitics``
     - pass
     - the same 19 nets without full parasitics
   * - ``drc``
     - pass
     - pass

The ECO stage and the wider grid closed setup, hold, the port buffers and the
drop, and the drop came out as the estimate in ``signoff-2`` predicted
(1.60% and 1.28%). The rows of ``signoff/pending`` for ``slack``,
``electrical`` and ``ir`` now fail as stale, since nothing fails under them,
and are removed.

Two new misses came with the ECO stage's full reroute. The LVS trace finds 19
nets open on M1, for example::

   net7650 (_149656_/A1 on M1 at 111.222 35.982 um does not reach _149662_/A2)
   _015058_ (_140103_/A1 on M1 at 102.043 62.298 um does not reach _139727_/A1)

None of these nets is on a cell that the threshold swap changed, and the
router reported no violation at the end of the ECO stage. The cause was not
found in this pass. The next step is to read these nets' wires in the ECO
database, clear them and route them again. Eleven clock pins read 60.4 to
62.4 ps of slew at TT, where the first routing had left one pin over. The
ECO stage's rule splits a clock wire only when it degrades the slew by over
25 ps at SS, which these pins do not.

Worst paths by class
--------------------

From the sign-off run's reports, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - Corner
     - Slack (ps)
     - Path
   * - register to register, ``clk``, setup
     - SS
     - +6.1
     - ``g_lane[0].u_lane.g_dim[1].index[12]_reg`` to ``clip_im_q[52]_reg``
   * - ``clk`` to ``cfg_clk``, setup
     - SS
     - +475.9
     - ``u_regs.beats_copy[12]_reg`` to ``n_rdata[12]_reg``
   * - input to register, hold
     - SS
     - +19.4
     - ``scan_in[12]`` to ``u_tone_in.entry_tone[280]_reg``
   * - register to register, hold
     - TT
     - +14.4
     - ``u_qr.g_s3[10].stage_in[29]_reg`` to ``u_broadcast.factor_q[126]_reg``
   * - register to SRAM, hold
     - FF
     - +4.9
     - ``qr_out_factor[12]_reg`` to ``u_factor_buffer.u_f1.u_macro``

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 16 chains (``scripts/scan_shift.tcl``)
     - pass, on the netlist stitched after placement
   * - Four-state reset (``scripts/reset_xcheck.tcl``)
     - pass on RTL and netlist
   * - Clock insertion and skew (``scripts/clock_check.tcl``)
     - FAIL at SS: ``clk`` 305.5 to 356.1 ps, ``cfg_clk`` 328.0 to 396.3 ps
       against 350, skew 50.7 and 68.3 ps; FF within
   * - Inside part of the port paths (``scripts/port_inside.tcl``)
     - 288.6 ps at ``s_wdata[31]`` against 630
   * - Pin match (``scripts/check_pin_match.tcl``)
     - 121 of 121 pairs
   * - Floorplan, SLVT share and layers (``scripts/check_floorplan.tcl``)
     - pass, 55.55% utilization without fill, SLVT 20.7%, no signal above M7

Not checked
-----------

``drc`` ran the deck on 99 of the die's 494 windows. ``lvs`` traced metal and
vias to the cells' pins, since the kit has no LVS deck. The SRAMs' timing and
power rest on typical-only views. The scan shift check does not include the
ECO stage's five input buffers.
