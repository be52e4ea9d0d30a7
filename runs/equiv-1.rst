Run equiv-1: the equivalence waivers narrowed to their reasons
==============================================================

The sign-off's ``equiv`` and ``rtl`` checks compare the final netlist with the
synthesized netlist and with the RTL, register by register. Until commit
86b4df2 the configuration of ``mld`` took out of that proof every bit of every
lane's slot descriptor bus (``g_lane[*].u_lane.slots[*]``, 96 bits), and held
``test_mode`` at 0 as well as ``scan_en``. Its reasons named 18 descriptor bits
and the scan insertion alone.

Each check below is one ``signoff run <configuration> --only equiv,rtl --out
<own folder>``, from a scratch copy of ``signoff/mld.toml`` that set
``name = "mld"`` and differed otherwise only in the entries named and in
``files.odb``.
The floorplan database carries the synthesized netlist with the scan flops
swapped in, so its registers and names are those that the final netlist
inherits.

Netlist of release 1.3 (synthesis as in commit c4af9f9, floorplan database)
-----------------------------------------------------------------------------

============================================  ======  =============================================================
Entries                                       equiv   rtl
============================================  ======  =============================================================
no ``[[retimed]]``, hold ``scan_en``,          PASS    FAIL: 169 of 17,956 registers' next states differ; 80 RTL
``test_mode``                                          registers and 76 netlist registers without a partner (794 s)
four constant bits, hold ``scan_en``,          PASS    PASS 7 of 7; 182 of 54,318 compare points rest on 20,000
``test_mode``                                          random cycles (1,632 s)
four constant bits, hold ``scan_en``           PASS    FAIL: 84 of 18,021 registers' next states differ; 12 RTL
                                                       registers and 12 netlist registers without a partner (794 s)
============================================  ======  =============================================================

The registers without a partner were lane bits of ``partial_q``, whose flops
the netlist named ``g_lane[l].u_lane.$190.rows[k]_reg`` after a local variable
of the always_comb block that reads them. Flattening made such variables'
names public, and ``opt -purge`` kept that name in place of the register's:
59 flops a lane (41 bits of ``partial_q``, one bit each of ``interferer_re_q``
and ``interferer_im_q``, 16 bits of the lane's ``z`` input), 236 in all.
Without the wide entry, which reaches every lane register downstream of the
descriptors, the proof paired some of them and not others.

Synthesis with the names kept (commit 86b4df2, floorplan database)
------------------------------------------------------------------

``flow/lib/synth.tcl`` now hides those names after flattening. The netlist
then has no flop named after a local variable, the same 17,512 flops, and
127,918 cells against 127,949.

============================================  ======  =============================================================
Entries                                       equiv   rtl
============================================  ======  =============================================================
four constant bits, hold ``scan_en``           PASS    PASS 7 of 7; 3 of 54,413 compare points rest on 20,000
(as committed)                                         random cycles (1,108 s)
four constant bits, hold ``scan_en``,          PASS    PASS 7 of 7; 142 of 54,418 compare points rest on 20,000
``test_mode``                                          random cycles (1,377 s)
============================================  ======  =============================================================

The three points left to random cycles are QR registers
(``u_qr.g_s12[0].stage_in[20]``, ``u_qr.g_s12[1].stage_in[21]``,
``u_qr.hold_q[16]``), which the proof left undecided; no waiver reaches them.

Layout of the head (commit 6ffd609)
-----------------------------------

A clean clone of commit 86b4df2 beside the project folder, with ``build``
linked to an empty folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It stopped in the timing ECO (``eco.tcl``): the
split of long clock leaf wires looked up the instances of the first wire
over 25 ps of slew loss by the timer's full name, and found none for
``forward_rdata[13]_reg``, whose top-level name holds brackets. Commit
6ffd609 takes the instances from the timer's objects instead; the clone
was brought to it, and the same call resumed from the ECO. The ECO then
split 19 clock wires, all to ``forward_rdata`` registers (26.7 to 49.0 ps
of slew loss).

The checks ran on the database after the ECO's edits and its global route
(``eco_global.odb``), with ``signoff/mld.toml`` of commit 6ffd609 and only
``files.odb`` changed. What follows, detailed routing, the threshold swap
and fill, changes no connection but the routing's own and swaps cell
thresholds only.

============================================  ======  =============================================================
Entries                                       equiv   rtl
============================================  ======  =============================================================
four constant bits, hold ``scan_en``           PASS    PASS 7 of 7: 17,982 of 17,985 registers' next states proved,
(as committed)                                         3 of 54,413 compare points on 20,000 random cycles, 0
                                                       differences in 64 random runs (1,264 s)
============================================  ======  =============================================================

``equiv`` proved all 17,512 registers, 188 outputs and 706 macro inputs
equal to the synthesized netlist (84 s). The three points on random cycles
are the same QR registers as at the floorplan.

The full sign-off of this layout did not run: detailed routing of the ECO
was still running when the session's time for it ran out.
