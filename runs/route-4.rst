route-4: the wider upper grid, routing and the timing ECO
=========================================================

The whole flow ran again from the floorplan at 8 threads with the grid of
``flow/lib/pdn.tcl`` widened on M8 and M9 (2 µm straps at a 7.2 µm pitch in
place of 1.6 µm at 12.6 µm), and the timing ECO stage on the path to the GDS.
Placement and the tree came out as in ``place-2`` and ``cts-3``, since M8 and
M9 carry no signal. Times are at SS with 5% OCV unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Result
   * - global route, repaired
     - -20.3
     - -194
     - +15.4, +4.0 (FF)
     - no overflow, M2 at 34% and M3 at 30%
   * - detailed route, extracted
     - -4.0
     - -5.0
     - -34.3, -9.6 (FF)
     - 0 router violations, 71 minutes for the routing stage
   * - timing ECO, extracted
     - -0.9
     - -0.9
     - +17.8, +4.9 (FF)
     - 0 router violations, 46 minutes
   * - threshold swap
     - +4.4
     - 0
     - +17.8, +4.9 (FF)
     - 6 cells swapped, no wire changed

Timing ECO
----------

``flow/lib/eco.tcl`` reads the routed database and its SPEF and starts an
incremental global route. It splits any clock wire that degrades the slew by
more than 25 ps with a buffer half-way, buffers every input whose load is not
a single buffer, repairs slew and capacitance with a fifth of each limit in
hand and the test inputs free, repairs hold in the functional and then the
shift mode with 10 ps of margin, and repairs setup by sizing. Only the changed
cells are legalized. The global route then takes the changed nets, every
signal wire is cleared, and the router routes the whole design again along
the kept and new guides.

On this database it found::

   eco before: SS setup -4.0 ps (TNS -5.0), hold -34.3 ps
   eco: u_cfg_rst_sync.u_stage1/CLK clock slew degraded 58.1 ps along its wire, buffered at (86.6, 5.9)
   eco: 5 inputs buffered
   [INFO RSZ-0038] Inserted 23 buffers in 16 nets.
   [INFO RSZ-0032] Inserted 480 hold buffers.
   [INFO RSZ-0051] Resized 15 instances: 1 up, 0 up match, 0 down, 14 VT
   eco: 1494 cells new, resized, moved or reconnected
   eco: 0 router violations
   eco after: SS setup -0.9 ps (TNS -0.9), hold 17.8 ps
   eco after: FF setup 254.1 ps (TNS 0.0), hold 4.9 ps

Most of the 480 hold buffers serve endpoints between 5 and 10 ps of hold
slack, since the margin was 10 ps. The full routing left one path 0.9 ps short
at SS, so a last stage (``flow/lib/eco_vt.tcl``) swaps threshold flavours on
the setup misses. A flavour keeps the cell's footprint and pins, so no wire
changes and the ECO stage's SPEF stays valid. The stage fails if any cell
changes more than its flavour::

   eco_vt: 6 cells swapped to another threshold flavour
   eco_vt after: SS setup 4.4 ps (TNS 0.0), hold 17.8 ps

Run inside an ECO session without an incremental global route, the swap
crashed OpenROAD (signal 11 in ``GlobalRouter::addDirtyNet``), so the stage
opens one around the repair.

The first try (``eco-2``, on the ``route-3`` database) cleared only the wires
of the changed nets and of their neighbours' nets, 8,052 nets in all. The
router went from 10,052 markers to 546 in two passes and then stopped in the
third with DRT-1231 on a pin of an unchanged flop::

   [ERROR DRT-1231] Pin g_lane\[2\].u_lane.g_dim\[1\].e\[9\]_reg/SI does not have access point

Routing every net again along its guides avoids that. The full pass costs
about as much as the routing stage's own detailed route.
