signoff-5: the 19 open nets closed
===================================

The 19 nets that ``signoff-3`` found open were not open after the ECO
stage. The threshold-swap stage (``flow/lib/eco_vt.tcl``) starts an
incremental global route, since the resizer needs one to mark the nets of a
resized cell, and its end removes the detailed wires of every net that it
marked. Probing the databases showed it::

   eco.odb      net7650: 1,193 wire shapes
   eco_vt.odb   net7650: master AO21x1_ASAP7_75t_R ... shapes 0 ... guides 123

The stage now copies every routed signal net's wire to a holder net before
the swap, gives back each wire that is gone after the incremental route ends,
fails if a wire that is still there differs from its copy, and then removes
the holders. The holders are made before the timer's parasitics exist, since
a net made later stopped the resizer with ``EST-0104``. On the route-4
database the stage printed::

   eco_vt: wires of 138848 nets held
   eco_vt: wire of _014792_ given back
   ...
   eco_vt: wire of net11164 given back
   eco_vt: 19 wires given back
   eco_vt: 6 cells swapped to another threshold flavour

exactly the 19 nets of ``signoff-3``. The final stage and the GDS were then
rebuilt, and ``signoff run signoff/mld.toml -j 6 --record`` ran on the result
(commit 97c6bf6, layout of ``route-4`` with the repaired threshold swap). The
rows for ``routing``, ``lvs`` and ``parasitics`` were removed from
``signoff/pending`` before the run. The verdict::

   SIGNOFF OPEN mld (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-3``
     - ``signoff-5``
   * - ``routing``, opens
     - 19 of 138,851 nets open
     - pass
   * - ``lvs``, opens
     - 19 of 138,853 nets open
     - pass
   * - ``parasitics``
     - 19 nets without full parasitics at SS, TT and FF
     - pass
   * - ``slack``, setup at SS
     - +6.1 ps
     - +4.4 ps
   * - ``slack``, hold
     - +4.9 ps at FF
     - +4.9 ps at FF
   * - ``clocks``, slew at TT
     - 11 pins, worst 62.4 ps
     - 11 pins, worst 62.4 ps (open)
   * - ``goals``
     - not in the limits
     - pass, die 47,911 µm² against at most 47,911
   * - Wire length
     - 602,494 µm
     - 602,696 µm

Setup read 1.7 ps less than in ``signoff-3``, where the 19 nets had no wire
and so no wire load. The OpenROAD figure after the swap was +4.4 ps as well.

The project's clock check on the same layout (``scripts/clock_check.tcl``)
still fails at SS, with ``clk`` at 305.5 to 356.1 ps and ``cfg_clk`` at
328.0 to 396.3 ps, skew 50.7 and 68.3 ps. The scan shift now runs on the final
netlist, with the ECO stage's five input buffers, and passes all 16 chains.

Not checked
-----------

``drc`` ran the deck on 99 of the die's 494 windows. ``lvs`` traced metal and
vias to the cells' pins, since the kit has no LVS deck. The SRAMs' timing and
power rest on typical-only views.
