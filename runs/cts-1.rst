cts-1: clock trunk, tree and routing
====================================

The placed database of ``place-1`` was carried through the ``cts``, ``route``
and ``final`` stages (``flow/lib/cts.tcl``, ``route.tcl``, ``final.tcl``) with
8 threads, and ``scripts/clock_check.tcl`` measured the tree after each
change. Times are at SS with 5% OCV and placement parasitics unless a line
says otherwise.

Structure
---------

Each clock leaves its pin at the southwest corner on a trunk of
``BUFx24_ASAP7_75t_SL`` buffers at most 80 um apart. The trunk nets carry the
``clock_trunk`` rule (double spacing, minimum width) and their global routes
are held to M6 and M7. The ``clk`` trunk branches at the corner of its two
taps nearest the pin, so neither tap is reached by a detour:

.. list-table::
   :header-rows: 1

   * - Tap
     - Placed at
     - Serves
   * - ``clk_tap_lanes``
     - (163.6, 72.0) um, centroid of the lane and minimum-tree registers
     - the nearer gates, ungated registers and SRAMs
   * - ``clk_tap_front``
     - (115.1, 104.7) um, centroid of the tone input, tone buffer, QR and
       factor buffer registers
     - the nearer gates, ungated registers and SRAMs
   * - ``cfg_clk_tap_north``
     - centroid of the ``cfg_clk`` registers in the north half, reached up the
       west edge
     - AXI slave, registers, north slice
   * - ``cfg_clk_tap_south``
     - centroid of those in the south half, reached along the south edge
     - south slice

The tree builder works below the taps and below every clock gate. A last
step pads each gate and each leaf group of registers, of both clocks, with
small buffers up to the mean arrival of the latest one (881 buffers).

Cause and fix
-------------

The placer leaves the 51 clock gates near the middle of the old clock net,
one of them 140 um from its registers. With the gates moved beside the taps,
the tone input's gate was clocked 300 ps before its registers and the
gating check from ``tone_valid`` failed by 186 ps after repair::

   Endpoint: clone_1_u_tone_in.g_entry[0].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   -185.91   slack (VIOLATED)

Each gate now stands at its registers' centroid, where the balance can delay
its clock pin, and the worst setup slack after the tree came to -9.9 ps.

The tree builder splits a gate whose registers lie far apart and left the
copies' clock pins open. The clock check caught it before any timing report
did::

   clock_check: func SS FAIL, u_tone_in.entry_cfg[0]_reg/CLK is on no clock tree
   clock_check: func SS FAIL, 56 register clock pins are on no clock tree

``flow/mld/clock.tcl`` now hangs each copy on the nearest leaf of its gate's
tap. The balance first overshot, because its buffers differ by place from 15
to 25 ps; it now measures each unit's own step and only fills from below.

The insertion limit is missed. The 6,986 registers behind the QR's gate span
the whole die (x from 15 to 230 um and y from 15 to 176 um between the 5th and
95th percentiles), so its gated tree alone takes about 200 ps below the gate,
and the trunk reaches the taps at about 190 ps. The ungated registers of the
lane tap are spread as widely.

.. list-table::
   :header-rows: 1

   * - Tree (clk at SS)
     - Insertion (ps)
     - Skew (ps)
     - Setup after repair (ps)
   * - gates beside the taps
     - 429 to 508
     - 79.6
     - -185.9
   * - gates at their registers, copies connected
     - 463 to 529
     - 65.6
     - -9.9

Clock check
-----------

On the database after the tree (``make clock-check``), and on the routed
database with extracted parasitics (``make clock-check-final``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - After the tree (ps)
     - Skew (ps)
     - Routed, extracted (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 463.5 to 529.0
     - 65.6
     - 420.5 to 503.0
     - 82.4
   * - ``cfg_clk``
     - SS
     - 480.6 to 526.5
     - 45.9
     - 456.1 to 517.2
     - 61.1
   * - ``clk``
     - FF
     - 304.5 to 370.5
     - 66.0
     - 273.2 to 343.2
     - 69.9
   * - ``cfg_clk``
     - FF
     - 302.1 to 338.6
     - 36.5
     - 288.9 to 329.3
     - 40.3

Both modes give the same figures, since the shift mode only holds the gates
open. The routed figures come from the tree before its last two changes (a
buffer at each SRAM clock pin, padding beside the pin that it delays); the
tree with them was built and checked but not routed. The balance uses
placement parasitics, and after routing the ``clk`` skew at SS grew from 66
to 82 ps.

A run with ``CLOCK_SKEW_LIMIT_PS=1`` failed every clock, corner and mode and
exited with 1::

   clock_check: func SS clk     sinks 17138  insertion min  463.5 mean  491.2 max  529.7 ps (limit 1000)  skew  66.2 ps (limit 1)  FAIL
   clock_check: FAIL (8 items)

A copy of the constraints with ``set_max_transition 60 -clock_path`` made the
slew check run: 454 pins of the ``clk`` tree are over 60 ps at SS, the worst
198 ps at the input of a lane's leaf buffer.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Result
   * - after the tree and repair (routed tree)
     - -15.4
     - -126
     - -20.6 (FF)
     - 141,046 cells, 8,672 hold buffers
   * - global route
     - -45.6
     - -6,512
     - -50.3 (FF)
     - no overflow, M2 at 34% and M3 at 30%
   * - global route, repaired
     - -51.6
     - -1,312
     - 3.8 (FF)
     - 1,775 more hold buffers
   * - detailed route, extracted
     - -37.2
     - -822
     - -18.5 (SS), -4.7 (FF)
     - 2 router violations, no antenna violation

The worst setup paths run from ``u_tone_in.read_select_reg`` to the write
data of the tone buffer's SRAMs, through three hold buffers that the SRAMs'
50 ps hold needs. The two router violations are M4 spacing between the pins
``channel_h0[0]`` and ``channel_h1[0]`` at y = 104.45 um and the abutting
256x64 SRAMs below. The hold misses after routing are on scan inputs.

Pin access took about 35 minutes, global routing under a minute a pass,
repair at global route about 15 minutes, and detailed routing 33 minutes to
converge at the two violations. The GDS holds one top cell with the kit's
cells as instances and the SRAMs empty.

Not checked
-----------

Clock slew is not limited by the constraints yet, and the tree meets neither
the 350 ps insertion limit at SS nor a 60 ps clock slew there. Hold and setup
were not repaired after detailed routing.
