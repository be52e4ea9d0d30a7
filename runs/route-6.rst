route-6: detailed routing in stages of its own
===============================================

Run ``signoff-10`` left two findings on the flow of commit 472b16f:

* Detailed routing did not repeat between builds when it ran in the routing
  stage's session, after global routing and the repairs (28,444 against
  28,451 violations after its first pass), while four runs of that pass in
  sessions of their own, each reading a saved ``route_global.odb``, gave one
  DEF with 28,450 violations.
* The timing ECO's router moved most of the kept clock trunk wires, and two
  of the moved wires stood 0.032 µm from a signal jog on M6, where the
  technology LEF's spacing table asks 0.072 µm beside a wire wider than
  0.033 µm. The router counted 0 violations there.

What changed (commit f5986bf)
-----------------------------

* The routing stage is split in two: ``flow/lib/route_global.tcl`` (trunk
  guides, global route, repair with the routed parasitics, writes
  ``route_global.odb``) and ``flow/lib/route.tcl`` (a new session that reads
  ``route_global.odb``, routes in detail, repairs antennas and writes
  ``route.odb``).
* The timing ECO is split the same way: ``flow/lib/eco.tcl`` (repairs,
  incremental global route, clears the wires, writes ``eco_global.odb``) and
  ``flow/lib/eco_route.tcl`` (a new session that routes in detail, repairs
  antennas and writes ``eco.odb``).
* The ECO clears the wires of the clock trunks (the nets with the
  ``clock_trunk`` rule) as well, so that its router routes them again along
  their kept guides with their rule, as the routing stage does, instead of
  moving kept wires. The threshold-swap stage still puts back each trunk wire
  of the routing stage whose tracks are free.

How it was run
--------------

The project's build folder held ``place.odb``, ``cts.odb`` and
``route_global.odb`` from the flow of commit 472b16f, whose global routing
commands ``flow/lib/route_global.tcl`` repeats unchanged. Its stamp was
written by ``make`` (the stage's inputs), and ``make views THREADS=8`` ran
from detailed routing on. At the same time a clean clone at commit f5986bf
with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (run ``signoff-11``). Only one detailed routing
session ran at a time: the later one was stopped (SIGSTOP) until the other
ended, which changes no input of any stage.

Results
-------

From the stage logs (``logs/route.log``, ``logs/eco_global.log``,
``logs/eco.log``, ``logs/eco_vt.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-10`` (472b16f)
     - ``route-6`` (f5986bf)
   * - Detailed routing, violations after the first pass
     - 28,451
     - 28,450 (as in the four sessions of their own in ``signoff-10``)
   * - Detailed routing, violations at the end
     - 0
     - 0 (wire 604,329 µm)
   * - Detailed routing, wall time and peak memory
     - \- (in the routing stage's session)
     - 26 min 22 s, 21.3 GB (whole stage 34 min)
   * - Extracted after routing, SS setup / FF hold
     - \-
     - +0.8 ps / +1.7 ps
   * - ECO: cells new, resized, moved or reconnected
     - \-
     - 2,677 (398 hold buffers, 6 inputs buffered)
   * - ECO: wires cleared / clock nets kept / trunks among the cleared
     - 135,444 / 608 / kept
     - 135,448 / 597 / 12
   * - ECO routing, violations at the end
     - 0
     - 0 (wire 602,627 µm; 25 min 36 s, peak 21.1 GB)
   * - Extracted after the ECO, SS setup / FF hold
     - \-
     - +5.7 ps / +4.3 ps
   * - Threshold-swap stage, estimate: SS setup / FF hold
     - +4.2 ps / +2.0 ps
     - +5.7 ps / +1.5 ps (``u_tone_in.entry_tone[269]_reg/SI``; no swap mends it)
   * - Trunk wires of the routing stage put back
     - 7
     - 1 (``cfg_clk_root_out``); the other changed ones lie under signal
       wires of the ECO
   * - ``scripts/clock_check.tcl`` on ``final/mld.odb``, SS
     - clk 301.2-340.9 ps, cfg_clk 287.3-323.7 ps
     - clk 298.0-337.5 ps (skew 39.4), cfg_clk 310.9-322.5 ps (skew 11.6),
       PASS against 350 ps
   * - ``signoff run signoff/mld.toml --only routing``
     - 2 M6 spacing violations
     - 0 violations: the routing check's only failure was the pending row
       ``mld:routing:rules/Metal_Spacing/M6``, which then had nothing under it

The routing check's note, "nets with a non-default rule were held to the
LEF's spacing, not to that rule's", stands as the sign-off command prints it.

Repeat between builds
---------------------

``route.odb`` and ``eco_global.odb`` of this run and of the clean build of
run ``signoff-11`` are equal byte for byte (``cmp``). ``route_global.odb``
differs in the file, as in ``signoff-10``, while detailed routing in a
session of its own gives equal databases from it.

The views of this layout (``make views``) are committed in 1dbbfc7, and both
rows of ``signoff/pending`` were taken out there.

Not done here: the whole sign-off run on this build folder; it ran on the
clean builds instead (runs ``signoff-11`` and ``signoff-12``).
