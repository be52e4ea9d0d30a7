signoff-9: make signoff from an empty build folder
===================================================

A clean clone of the repository, with ``build`` linked to an empty folder,
ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, starting at commit
ffd8fed. Synthesis, the floorplan, global placement, scan stitching and
placement gave the same placed database as the release build, byte for byte.
The clock tree stage gave the same tree (``cts_tree.odb`` equal byte for
byte), but after its repairs, detailed placement and mirroring four cells
came out mirrored otherwise (DEF of both ``cts.odb``)::

   _125053_ OA21x2_ASAP7_75t_R  FS against S
   _181615_ MAJx2_ASAP7_75t_R   N against FN
   _181621_ MAJx2_ASAP7_75t_SL  S against FS
   _228056_ NAND2x2_ASAP7_75t_SL  FN against N

The stage's log was the same line for line but for its run time. From there
on, routing and the ECO differ a little. The run was stopped after the ECO
while the threshold-swap stage changed (its gap, hold and trunk fixes, runs
``signoff-6`` to ``signoff-8``), the clone was brought to commit 04a036a,
and ``make signoff`` ran again on the same build folder, which reran the
threshold-swap stage, the final stage, the views and the sign-off. Its
threshold-swap stage put back 6 of the 11 moved trunk wires, mended 2 gaps
and swapped 12 cells. The sign-off command gave::

   SIGNOFF FAIL mld (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

(``lock`` has nothing to compare in a clone outside the project folder.)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-8`` (release build)
     - ``signoff-9`` (empty build folder)
   * - Setup at SS
     - +4.0 ps
     - +3.2 ps
   * - Hold at SS, TT, FF
     - +12.3, +9.3, +4.9 ps
     - +14.6, +10.3, +4.0 ps
   * - Clock slew at TT
     - 53.3 ps
     - 53.6 ps
   * - IR drop, VDD
     - 1.51%
     - 1.51%
   * - Power at TT
     - 101.2 mW
     - 101.2 mW
   * - Wire length
     - 602,596 µm
     - 602,729 µm
   * - ``rebuilt``
     - 7 of 7
     - 2 of 7: the LEF and the pin order equal, the Liberty models differ
       in 137 to 186 entries by more than 1% (``llr_ready`` capacitance
       7.3304 against 7.2317 fF at SS), both SDC files differ

``make project-checks`` in the clone passed on its layout: scan shift on
all 16 chains, reset, the clock check (``clk`` 303.1 to 342.5 ps and
``cfg_clk`` 287.9 to 322.4 ps at SS, skew 39.3 and 34.6 ps), the inside part
of the port paths (278.3 ps at ``n_awready``), pin match on the layout, LEF
and pin order, floorplan and SLVT share (20.9%), the Liberty check of its own
views (1,752 arcs at each corner) and the column of four (SS setup
+1,337.2 ps, hold +196.7 ps; FF hold +76.1 ps).

So the flow closes from an empty folder, but it does not rebuild the
committed views: the release's views belong to the layout of ``signoff-8``.

The step that does not repeat
-----------------------------

``scripts/cts_repeat.tcl`` runs the clock tree stage's steps after the tree
on ``cts_tree.odb`` and writes a DEF after each. Two runs side by side at 8
threads gave equal DEF files after ``repair_design``, both timing repairs and
``detailed_placement``, and different ones after ``optimize_mirroring``::

   det1: [INFO DPL-0020] Mirrored 39839 instances   HPWL after 526647.0 u
   det2: [INFO DPL-0020] Mirrored 39837 instances   HPWL after 526646.9 u

with the same four cells mirrored otherwise as in the rebuild. The placement
stage calls ``optimize_mirroring`` too, and gave equal databases in both
builds. Taking the mirroring out of the clock tree stage (it gains 1.5% of
wire length) changes every later stage, so it needs a rebuild from the tree
and was not done in this run.
