place-1: first placement at SS
==============================

The four-lane netlist of ``synth-1`` was floorplanned at 53% (die 252.666 x
189.540 um), its flops swapped for scan flops, and placed with timing-driven
global placement, scan stitching into 16 chains, then ``repair_design``,
``repair_timing`` and detailed placement (``make place``), all at SS with 5% OCV, 27 ps setup uncertainty and ideal clocks.
The flow sessions leave ``scan_en`` and ``test_mode`` free, so the scan enable
paths are timed at the core period as well.

Global placement ended at a WNS of -205.2 ps. Its worst endpoints were the
scan enable pins of the QR's pipeline registers (the ``scan_en`` tree has about
17,000 loads) and the interferer residual registers of the lanes. Repair
cleared 10,230 violating endpoints with 342 resizes, 228 of them Vt swaps::

   [INFO RSZ-0094] Found 10230 endpoints with setup violations.
       0* | ... | -190.267 | -339.0 | -328296.4 | 10230 | u_qr.g_s12\[8\].stage_in\[105\]_reg/SE
    final | ... |    1.748 |    0.0 |       0.0 |     0 | g_lane\[1\].u_lane.clip_im_q\[9\]_reg/D
   [INFO RSZ-0051] Resized 342 instances: 114 up, 0 up match, 0 down, 228 VT

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
   * - global placement
     - -205.2
     - -498,138
     - 129,024
     - 21.4%
   * - detailed placement
     - -2.2
     - -4.1
     - 129,066
     - 21.5%

The worst path after legalization runs inside lane 1, from a serving slice
index register to the clip of a residual, and misses by 2.2 ps. This is within the 5% of the period (45 ps)
that the trial netlist had to reach, so no RTL change was made for it. Global
placement took 1,135 s and repair with detailed placement 146 s on 8 threads.

Not checked in this run: hold, clock tree, routing, the shift mode and the
inside part of the ``n_`` and ``s_`` paths.
