signoff-18: the head's layout from a clean checkout, with the data slew mended
==============================================================================

A clean clone of commit 80a0c5d beside the project folder, with ``build``
linked to an empty folder, ran ``make gds THREADS=8`` from 23:06. The flow
commits be12d02 and 4b03fab (the ECO splits the scan enable nets that its
repair makes or changes) were taken in with ``git pull`` during placement,
before the ECO stage read them. Its routed database equals that of runs
``signoff-15``, ``signoff-16`` and ``signoff-17`` byte for byte (SHA-256
beginning ``6312e5fd``).

Stage times, alone on the machine: synthesis 4 min, floorplan 2 min, global
placement 19 min, scan stitching and placement 4 min, clock tree 10 min,
global routing 19 min, detailed routing 39 min, the ECO's edits and global
route 14 min, the ECO's detailed routing 41 min, threshold swap 10 min, fill
and GDS 2 min.

The ECO stage
-------------

The repair (``repair_design`` with a fifth of each limit in hand) put ten
buffers, ``wire16177`` to ``wire16186`` and ``load_slew16179``, into the scan
enable tree, BUFx16f and BUFx24 of the RVT flavour with 30 to 90 sinks each,
and resized six of its buffers (``place9150``, ``place9151`` and
``place9242`` to ``place9245``). Those 16 nets were cut into parts of at most
24 sinks, 52 BUFx8_ASAP7_75t_R in all (``eco_scan_enable_0`` to ``_51``);
``net16180``, whose pins read up to 330.8 ps at SS in run ``eco-5``, had 85
sinks and got four. The stage changed 3,968 cells, and its detailed routing
ended with 0 router violations, setup +5.4 ps at SS and hold +1.4 ps at FF.

First threshold swap, and the sign-off's ``electrical`` check alone
---------------------------------------------------------------------

After the threshold swap of commit 80a0c5d and the GDS, the sign-off command
ran its ``electrical`` check alone (``--only electrical``, its own output
folder). Every scan enable pin passed at SS, TT and FF in both modes. Five
other pins failed at SS in both modes: the enable pins of the clock gate
``u_tone_buffer.g_table[0].g_entry[1].u_gate.u_icg``, of its tree copy
``u_icg_split_1`` and of the ECO's three gate copies ``u_icg_eco_0`` to
``_2``, up to 329.5 ps at ``u_icg_eco_1/ENA`` against 320. The net is driven
by ``_228229_``, an AND5x1_ASAP7_75t_R, over about 60 µm; the routed
database had the same driver with two loads. OpenSTA with the stage's SPEF
read the same 329.5 ps; the LVT flavour of that cell read 272.2 ps and the
SLVT one 240.1 ps.

Commit 85fd16b gives the SLVT flavour to the driver of any net with an input
pin over 300 ps at SS or FF, test inputs free, in the threshold-swap stage.
That stage ran again on the same ECO database: one cell swapped
(``_228229_``, 329.5 to 240.1 ps), setup +5.7 ps at SS and hold +1.4 ps at
FF unchanged. Fill and GDS followed. The ``electrical`` check alone passed,
13 of 13 items.

Views and sign-off
------------------

``make views`` (16 min) wrote the views of this layout; they were committed
(91fee02) and taken into the clone. The sign-off command then ran from the
clone as ``make signoff`` runs it, ``signoff run signoff/mld.toml -j 6
--record`` (02:50 to 03:48), with ``make project-checks THREADS=8`` beside it
on the same build folder. These are the steps of ``make signoff`` one by one,
so that the views could be committed before the ``rebuilt`` check; the build
is not a single ``make signoff`` call. The sign-off command ended::

   SIGNOFF OPEN mld (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

* ``electrical`` passed, 13 of 13 items: data slew at most 293.0 ps at SS
  (``_128249_/E``) and 266.1 ps at FF
  (``u_min_tree.g_level[0].g_node[0].node[120]_reg/SE``), against 320.
* ``goals`` is open on logic power alone, 59.40 mW against 57.0, on the
  pending list.
* Every other check passed, ``lock`` and ``rebuilt`` (7 of 7) included;
  ``clocks``: clock slew at most 58.986 ps at TT against 60.
* Setup +5.7 ps at SS; hold +1.4 ps at FF, +8.7 ps at TT and +15.8 ps at SS,
  the first two on the scan shift path into
  ``u_tone_in.entry_cfg[12]_reg/SI``; power 93.7 mW, logic 59.40 mW; IR drop
  1.52% (VDD) and 1.28% (VSS); 137,313 cells placed; wire 617,130 µm;
  mutants 28 of 30 and 18 of 20 in control.

The project checks: scan shift on every one of the 16 chains, four-state
reset, clock insertion and skew (``clk`` 286.2 to 347.1 ps at SS, skew
60.9 ps; ``cfg_clk`` 280.8 to 328.9 ps, skew 48.1 ps), the inside part of
the port paths (372.8 ps at ``s_rready``), pin match, floorplan and SLVT
share (15.2%), views and the column (SS setup +1,214.7 ps and hold +196.8
ps, FF hold +74.1 ps) passed. ``liberty-check`` failed on the early side
only, as listed in the pending rows. Its summary rows (largest difference
of each arc type) read::

   SS  rising_edge  earliest  408  408 n_awready  cell_rise  92.16  -  45.5
   TT  rising_edge  earliest  408  407 n_awready  cell_fall  92.16  -  33.6
   FF  rising_edge  earliest  408  233 n_awready  cell_fall  23.04  -  29.3

so the earliest arrival lies up to 45.5, 33.6 and 29.3 ps below the tables
at SS, TT and FF, and 408, 407 and 233 of 2,576 comparisons are over the bar.

Correction: this record, the README, the integration and release notes and
the pending row first gave 45.2, 33.3 and 29.3 ps. Those figures were read
from the per-pin rows of ``n_awready`` (45.2 ps at SS, cell_rise, and
33.3 ps at TT, cell_fall, both at 2.88 fF). A per-pin row shows the pin's
point that lies furthest over its bar (3% of the table value or 10 ps), not
its largest gap; at 92.16 fF the table value and so the bar are larger. The
largest gap, which is the margin an integrator allows for hold, is the
summary row's. The counts were right. The summary rows above are read
from this run's own logs of the check at SS, TT and FF.

The picture is ``signoff-18.png``, from the final DEF.
