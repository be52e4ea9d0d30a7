signoff-11 and signoff-12: one make signoff from an empty build folder
======================================================================

Run ``route-6`` moved detailed routing into sessions of its own and had the
timing ECO route the clock trunks again (commit f5986bf). Its views were
committed, and both rows of ``signoff/pending`` taken out, in commit 1dbbfc7.
These two runs built the level from empty build folders with that flow.

How it was run
--------------

* ``signoff-11``: a clean clone at commit f5986bf, with ``build`` linked to
  an empty folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It
  started before the views of ``route-6`` were committed; the clone was
  brought to commit 1dbbfc7 (``git pull``, which changes ``views/`` and
  ``signoff/pending`` only, neither of them an input of any stage) while its
  routing stage ran, so its sign-off read the views of ``route-6``.
* ``signoff-12``: a clean clone at commit 1dbbfc7, with ``build`` linked to
  an empty folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` once,
  from synthesis to the project's checks. This is the run that the release
  rests on.
* The two builds and ``route-6`` shared the machine. Only one detailed
  routing session ran at a time: a later one was stopped (SIGSTOP) until the
  other ended, which changes no input of any stage. Wall times below include
  those waits.

Repeat between builds
---------------------

Compared with ``cmp``:

.. list-table::
   :header-rows: 1

   * - Output
     - ``signoff-11`` and ``signoff-12`` against ``route-6``
   * - ``floorplan.odb`` to ``cts.odb``
     - equal byte for byte (``route-6`` reused the databases of
       ``signoff-10``, which its build of the same stages equals)
   * - ``route_global.odb``
     - differs in the file; ``route-6`` reused that of ``signoff-10``
   * - ``route.odb``, ``eco_global.odb``, ``eco.odb``, ``eco_vt.odb``,
       ``final/mld.odb``
     - equal byte for byte
   * - The seven views that ``rebuilt`` compares
     - equal byte for byte
   * - ``final/mld.gds``
     - differs in the header's date only (byte 18)

Sign-off (run ``signoff-12``)
-----------------------------

The last line of the sign-off command::

   SIGNOFF PASS mld: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in a clone outside the project folder; ``signoff
lock`` in the project folder gave LOCK PASS. ``record`` is not applicable
under ``--record``, which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-10`` (472b16f)
     - ``signoff-12`` (1dbbfc7)
   * - Verdict
     - SIGNOFF FAIL (routing)
     - SIGNOFF PASS
   * - Routing rule violations
     - 2 (M6 spacing)
     - 0; 0 of 138,307 signal nets open, 0 shorts
   * - Setup, SS
     - +4.2 ps
     - +5.7 ps (``u_qr.row_constant[2]_reg`` to ``u_qr.m3_q[0][33]_reg/D``)
   * - Hold, FF / TT / SS
     - +4.1 / +10.7 / +15.0 ps
     - +1.1 / +4.3 / +7.4 ps (``scan_in[11]`` to
       ``u_tone_in.entry_tone[269]_reg/SI``)
   * - Clock slew, TT
     - 51.5 ps
     - 51.9 ps (``u_tone_in.count[0]_reg/CLK``), 0 of 17,487 pins over 60
   * - Port skew, SS
     - \-
     - 14.3 ps (``clk``), 4.9 ps (``cfg_clk``)
   * - IR drop, VDD / VSS
     - 1.51% / 1.31%
     - 1.51% / 1.32%
   * - Power, TT, workload
     - 101.2 mW
     - 101.2 mW (10.4 mW clock, 1.1 mW leakage)
   * - Wire length
     - 602,594 µm
     - 602,628 µm, 1,256,271 vias
   * - ``rebuilt``
     - 7 of 7 (against its own views)
     - 7 of 7 (against the views of ``route-6``)
   * - DRC
     - pass
     - pass: 0 violations on 99 of 494 windows; 87,875 markers in 17 rules
       that stock blocks break too, not judged

Project checks (run ``signoff-12``)
-----------------------------------

All passed:

* ``scripts/scan_shift.tcl`` on the final netlist: 16 chains passed.
* ``scripts/reset_xcheck.tcl``: PASS on the RTL and on the synthesized
  netlist.
* ``scripts/clock_check.tcl`` on the final layout, functional mode: ``clk``
  298.0 to 337.5 ps (skew 39.4 ps) and ``cfg_clk`` 310.9 to 322.5 ps (skew
  11.6 ps) at SS, ``clk`` 199.6 to 228.7 ps and ``cfg_clk`` 193.3 to
  214.5 ps at FF, against 350 ps and 80 ps.
* ``scripts/port_inside.tcl``: worst 277.7 ps at ``n_awready``, against
  630 ps, across 242 ports.
* ``scripts/check_pin_match.tcl``: 121 of 121 pairs on the layout, the LEF
  and the pin-order file.
* ``scripts/check_floorplan.tcl``: all checks passed; SLVT 28,858 of 137,399
  cells (21.0%), 16 chains, utilization 55.58%.
* ``scripts/liberty_check.tcl``: 1,752 of 1,752 arcs within 3% or 10 ps at
  SS, TT and FF.
* ``scripts/column_check.tcl``: 363 of 363 link endpoints timed; worst setup
  +1,311.7 ps and hold +197.6 ps at SS, setup +1,519.4 ps and hold +76.7 ps
  at FF.

Stage times of ``signoff-12``
-----------------------------

From the files' times, with ``make`` started at 13:48 and 8 threads; no
stage of this build was stopped, but other builds and a CI run shared the
cores:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 3 min
   * - Floorplan, global placement, scan, placement
     - 18 min
   * - Clock tree
     - 8 min
   * - Global routing and repair (``route_global.tcl``)
     - 19 min
   * - Detailed routing (``route.tcl``)
     - 32 min
   * - ECO repairs (``eco.tcl``)
     - 7 min
   * - ECO routing (``eco_route.tcl``)
     - 33 min
   * - Threshold swap, fill and GDS
     - 10 min
   * - Views
     - about 4 min
   * - Sign-off command and project checks
     - about 50 min (``make`` ended at 16:52, 3 h 4 min after it started)

Weaknesses found
----------------

* Hold at FF is +1.1 ps, on a path from the scan input port ``scan_in[11]``
  (minimum input delay 0) to a scan flop's SI. The threshold-swap stage read
  +1.5 ps there and found no swap that mends it. It was +4.1 ps on
  ``signoff-10``, on another path; why this one came out 3 ps lower was not
  traced in this run.
* Only 1 of the changed trunk nets got the routing stage's wire back; the
  ECO's route of the others holds, and the clock insertion at SS still
  meets 350 ps with 12.5 ps to spare.
