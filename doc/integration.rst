Rumba-MLD integration
=====================

The macro ``mld`` demaps one downlink layer. It is an ASAP7 block of
252.774 × 189.540 µm, and you abut four instances in a column, one for each
layer, between the channel estimator on the west and the LLR buffer on the
east. Tones enter on the west edge and LLRs leave on the east edge, both on
``clk``. Configuration enters on the north edge on ``cfg_clk`` and is passed
to the instance below through the south edge, and the interrupt chain runs
the same way. What you see at the ports and registers is specified in the
interface document.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/mld/views/``, or into the folder that you give as ``VIEWS``. The
abstract, the models, the constraints and the pin order file are also
committed in ``views/``, and the sign-off run checks that they equal the
views built from the layout that it signs off.

==========================================  ======================================  =========
View                                        Files                                   Committed
==========================================  ======================================  =========
Layout                                      ``mld.gds``                             no
Abstract                                    ``mld.lef``                             yes
Liberty at SS (0.63 V, 100 °C),             ``mld_SS.lib``, ``mld_TT.lib``,         yes
TT (0.70 V, 25 °C) and FF (0.77 V, 0 °C)    ``mld_FF.lib``
Netlist                                     ``mld.v``                               no
Parasitics for each corner                  ``mld_SS.spef``, ``mld_TT.spef``,       no
                                            ``mld_FF.spef``
Constraints, functional and scan shift      ``mld_func.sdc``, ``mld_shift.sdc``     yes
Pin order                                   ``mld.pins``                            yes
==========================================  ======================================  =========

The kit has one set of RC rules, so the three SPEF files hold the same
extraction. The constraints have every value written out and refer to
register pins inside the macro, so they are meant for the netlist with its
parasitics. ``make liberty-check`` compares each model with the macro's own
timing on the netlist, and ``make check-views`` checks the pin match on the
layout, the abstract and the pin order file.

Each Liberty model holds the macro's clock insertion inside its arcs. Clock
to output, setup and hold all count from the macro's clock pin, and the
insertion is also given as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin. Time the macro with propagated
clocks. With ideal clocks OpenSTA takes the clock tree delay out of every arc
again, the latest insertion on one side of a path and the earliest on the
other, which reads the spread of the insertion as extra setup and hold
slack.

Each clock-to-output table is indexed by the load on the pin plus the pin's
own capacitance, which your timer adds, and gives the macro's latest arrival
and slew at the pin, through its own port wire, at that load. The same
table serves your hold checks, but the earliest arrival at an output lies
below it by up to 45.5 ps at SS, 33.6 ps at TT and 29.3 ps at FF (run
``signoff-18``), so the models read the outputs late for hold. Time hold on the
outputs with the netlist and its SPEF, or allow that margin. The setup and
hold values at the inputs hold for the constraints' ``BUFx2_ASAP7_75t_R``
drive.

Pins and abutment
-----------------

The pin order file lists every signal pin by edge, counted from the south or
west end, with its layer and its centre in µm. Every pin is 24 nm wide and
reaches 0.192 µm into the die.

=========================  =====  ====  ======================================
Edge                       Layer  Pins  Signals
=========================  =====  ====  ======================================
West, from 1.98 µm         M4     38    Clocks, resets, test and scan at a
                                        0.288 µm pitch
West, centred              M4     197   ``tone_*`` at a 0.576 µm pitch
East, centred              M4     67    ``llr_*`` at a 0.576 µm pitch
North                      M5     121   ``n_*`` at a 0.576 µm pitch
South                      M5     121   ``s_*``, each below its ``n_`` twin
=========================  =====  ====  ======================================

Place the four instances in the same orientation at one x, with a column
pitch of 189.540 µm, the die height. Every ``s_`` pin then meets the ``n_``
pin of the instance below on M5, edge to edge, so the link between two
instances has no wire and no parasitics. The M9 supply straps run the full
height of the die and join across each boundary in the same way. Tie off the
ends of the column as the interface document gives (section Ports).

Clocks
------

Both clock pins sit on the west edge next to the southwest corner, ``clk``
at 1.980 µm and ``cfg_clk`` at 2.268 µm from the corner. Drive them from one
source at 2:1, ``clk`` at 904.225 ps and ``cfg_clk`` at 1,808.45 ps, with
their rising edges aligned at the pins. The paths between the two clocks are
timed as ordinary synchronous paths with no synchronizer, so an offset between
the two pins comes straight out of their slack. In scan shift both clocks run
at 10 ns in phase.

The insertion delay runs from each clock pin to the registers and SRAM clock
pins. Balance your clock spine so that the channel estimator's and the LLR
buffer's port registers clock at the macro's mean arrival, because the port
budgets below count from it. The four instances must see the same edge at
their clock pins, since every link between them is a path from one
instance's registers to its neighbour's.

=======  ======  ===================  ========
Clock    Corner  Earliest to latest   Mean
=======  ======  ===================  ========
clk      SS      286.2 to 347.1 ps    317.6 ps
clk      TT      224.7 to 273.4 ps    250.8 ps
clk      FF      192.7 to 234.8 ps    215.9 ps
cfg_clk  SS      280.8 to 328.9 ps    308.9 ps
cfg_clk  TT      213.4 to 256.3 ps    241.6 ps
cfg_clk  FF      177.3 to 217.4 ps    204.6 ps
=======  ======  ===================  ========

These figures are from the layout of the views (run ``signoff-18``), with its own
extraction, measured by
``scripts/clock_check.tcl`` in the functional mode as late arrivals, with the
5% late derate. They lie above the mean arrivals from which the constraints'
port budgets count, 294.1 ps for ``clk`` and 287.9 ps for ``cfg_clk`` at SS
(``scripts/port_inside.tcl``). Every register and SRAM clock pin is within the
350 ps that the requirements set, the latest ``clk`` pin (a tone buffer
register) by 2.9 ps, and the skew is at most 60.9 ps.
Every clock pin is within the 60 ps clock slew limit at TT (the sign-off's
``clocks`` check).

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Each must be sampled low on at least 4 consecutive edges of its own
clock, and both clocks must run during a reset. Hold a reset for 5 cycles
when you drive it from logic that is not synchronous to its clock. Every
output is unknown until the first reset after power up has taken effect.

You can assert ``rst_n`` alone in any instance. ``cfg_rst_n`` must be one net
for the whole column and its AXI master, because a forwarded transaction
cannot survive a reset of one instance alone. Both resets can be asserted
together, and their releases can come in either order. The first AXI request
can be taken 3 ``cfg_clk`` edges after ``cfg_rst_n`` is sampled high, and the
first tone 4 ``clk`` edges after ``rst_n`` is sampled high. The edge-by-edge
behaviour is given in the interface document (section Resets).

Power
-----

The upper grid is M8 (horizontal) and M9 (vertical), both 2 µm wide at a
7.2 µm pitch for each net, with VDD and VSS straps alternating 3.6 µm apart.
The first VDD strap is centred at 8.68 µm and the first VSS strap at
5.08 µm from the die's west and south edges. The abstract gives these straps
as the VDD and VSS pins, and M8 and M9 carry no signal.

The drop was analysed with bumps that feed the M9 straps directly. Each rail
has 15 bumps of 16 µm on a 50 µm grid, and each bump feeds the two M9
straps of its net under it at three points, on its centre line and 6 µm to
either side. The points are listed in ``signoff/mld.bumps.toml``.

====  ========================  =================  =====
Rail  First bump centre (µm)    Pitch in x and y   Bumps
====  ========================  =================  =====
VDD   13.887, 32.270            50 µm              5 × 3
VSS   38.887, 57.270            50 µm              5 × 3
====  ========================  =================  =====

On the testbench workload at TT (run ``signoff-18``), the macro draws
93.7 mW, of which 34.3 mW is the SRAMs' own figure and 59.4 mW the logic
(66.9 mW in release 1.2). The static drop is 1.52% on VDD (10.6 mV) and
1.28% on VSS (8.95 mV). The macro
is allowed 2% per rail, which is its own share of the supply budget, so the
drop of your grid and package up to these feed points adds to it.

Port budgets
------------

The budgets count from the mean arrival of the port's clock at the macro's
registers, so insertion does not reduce them as long as you balance your
registers to the same arrival.

=========================  ========  ===========  ====================================
Ports                      Clock     Your side    Macro's side
=========================  ========  ===========  ====================================
``tone_*``, ``llr_*``      clk       360 ps       the rest of the 904.225 ps period
``n_*``, ``s_*``           cfg_clk   630 ps       at most 630 ps of the 1,808.45 ps period
=========================  ========  ===========  ====================================

On the ``n_`` and ``s_`` ports your side is the neighbouring instance. The
macro keeps the inside part of every ``n_`` and ``s_`` path within 630 ps of
the mean arrival, so an abutted pair needs at most 2 × 630 + 27 = 1,287 ps of
the 1,808.45 ps period. ``scripts/port_inside.tcl`` measures the inside part
on the layout, and it read at most 372.8 ps (``s_rready``, on the layout
of run ``signoff-18``).

``make column-check`` times the column itself from the views. It writes a
netlist of four instances ``u0`` to ``u3``, in which each instance's ``s_``
pins connect to the next one's ``n_`` pins and both clocks are shared, and
times it in one OpenSTA session at SS and one at FF. It uses the ``cfg_clk``
period and uncertainty of the functional constraints with their 5% derate.
The clocks are propagated over the top's nets, which have no delay, so every
instance sees the same edge at its clock pins. Each of the 3 boundaries has
121 link endpoints (79 southbound AXI pins, the interrupt and 41 northbound AXI
pins), and the run fails on a negative slack or on any of the 363 endpoints
without a timed setup and hold path. The derate acts on the arcs and not on
the setup and hold values, which hold the capturing instance's insertion at
nominal.

On the views of run ``signoff-18`` the column closes with wide margins:

==========  ===========  ==========  ===========  ==========
Direction   Setup at SS  Hold at SS  Setup at FF  Hold at FF
==========  ===========  ==========  ===========  ==========
Southward   +1,214.7 ps  +204.6 ps   +1,492.5 ps  +74.1 ps
Northward   +1,393.1 ps  +196.8 ps   +1,560.8 ps  +100.7 ps
Interrupt   +1,365.0 ps  +311.0 ps   +1,570.3 ps  +150.5 ps
==========  ===========  ==========  ===========  ==========

The worst link takes 566.6 ps at SS from the edge at its clock pin to the
setup of the neighbour. The run assumes that all four instances see the same
clock edge, so any ``cfg_clk`` skew along the column comes out of these
slacks. The setup and hold values of the models hold the capturing
instance's insertion at nominal, so its 5% OCV (about 15 to 20 ps of hold at
FF) is not in the figures above.

Estimates
---------

The kit's SRAM macros have typical Liberty views only, so they are timed
from the typical view at every corner, with a derate of 10% instead of 5%.
These figures rest on those views and are therefore estimates:

* the power of 93.7 mW and the static drop, because the SRAMs' power is
  only what their typical views state and what the sign-off configuration
  sets, 3.0 mW for each 256x128 and 1.8 mW for each 256x64 macro (15.6 mW
  for the six),
* the macro's internal setup and hold slack on every path to and from an
  SRAM,
* the clock insertion at the SRAM clock pins at SS and FF, which sees their
  typical pin capacitance.
