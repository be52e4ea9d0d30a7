Run power-1: where the logic power of release 1.2 goes
=====================================================

The locked limits ask for at most 57.0 mW of logic power (``power_mw`` less
``macro_power_mw``) at TT on the testbench workload. Release 1.2 (run
``signoff-12``) has 66.9 mW. This record splits that figure by unit and by
cell group, from the sign-off's own per-instance power table of
``signoff-12`` and the final netlist of the same layout::

    python3 scripts/power_breakdown.py --table <signoff out>/power/instances.tsv \
      --netlist build/mld/final/mld.v --macro-mw 15.6

The script charges registers, clock gates and SRAMs to the unit in their
name. A combinational cell goes to the unit whose registers its fan-out
reaches, and a buffer or inverter that drives clock pins goes to the clock
tree. It stops on a table line that it can't read or on an instance that is
not in the netlist (1,807 of them when given the netlist of the clock tree
stage instead). The table total, 85.59 mW, plus the 15.6 mW of per-macro
figures from the limits gives the sign-off's 101.19 mW.

Breakdown
---------

========================  =========  =========  ===========  ===========  ========
Unit                      Logic      Registers  Clock gates  Clock tree   Total
========================  =========  =========  ===========  ===========  ========
QR preprocessor           12.66      11.80      2.54                      27.00
Lanes, four together      15.73      8.53       1.67                      25.93
Clock tree buffers                                           4.52         4.52
Top level                 1.61       1.20                                 2.82
Minimum trees             0.85       1.30       0.46                      2.61
Broadcast                 0.36       0.58       0.66                      1.60
Other units               1.00       1.08       0.30                      2.38
**Logic power**           **32.22**  **24.49**  **5.63**     **4.52**     **66.86**
========================  =========  =========  ===========  ===========  ========

All figures are mW. The SRAM rows of the table (18.73 mW, clock-pin power of
the kit's typical views) and the 15.6 mW of per-macro figures make up
``macro_power_mw`` (34.3 mW) and are left out.

Of the registers' 24.49 mW, 20.8 mW is internal power, nearly all of it at
the clock pin: each of the 17,487 flops draws about 1.2 µW for its clock
alone, so nearly every flop is clocked in every cycle. The QR holds 6,901
flops (11.8 mW), each lane about 1,360 (2.1 mW).

Why the QR and the lanes clock so often
---------------------------------------

The QR has one clock gate for its whole pipeline, open while any slot is in
flight. A tone takes two slots on successive cycles and one tone arrives
every three cycles, so on the workload the gate is always open and one cycle
in three loads an empty slot into every stage. In steps 3 and 4 and in the
scaling, that empty slot carries a word unrelated to its neighbours, so the
logic there toggles three times a tone instead of twice.

The lanes' gate opens for every slot of a tone. The reference model, run on
the workload's 9,828 tones, gives each lane's 117,936 slots as:

==============  =======  =====
Slot            Count    Share
==============  =======  =====
Live            81,883   69%
No point        26,208   22%
Pruned          9,845    8%
==============  =======  =====

Every slot without a point comes from the third configuration set (QPSK
interferer, 4 points in the 12-slot window). A lane still loads and
computes every such slot, although its output is the saturated metric.

Budgets
-------

Each lever names the rows that it works on. The budgets are shares of
those rows, before any run.

=====================================================  =======================  ==========
Lever                                                  Rows                     Budget
=====================================================  =======================  ==========
A. One gate per QR stage, opened by the slot's          QR registers, gates,     6.4 mW
valid bit: a third of the registers' internal power,   logic
a third of the gates' output switching, and a third
of the logic after step 2
B. Lane stages that hold for a slot without a point    Lane registers, logic    3.5 mW
(stages 1 to 3) or outside the radius (stage 4):
a quarter of the stage registers and of the logic
between them
C. Sizing recovery on paths with slack after           Logic, all units         1 to 2 mW
routing
D. Counter metrics above the serving order in the      Lane logic               about 1 mW
lanes (a quarter of them on the workload)
E. Placement by data flow: shorter wires                Switching of logic and   not
                                                       registers                estimated
=====================================================  =======================  ==========

A and B together reach about 9.9 mW, which is the whole gap to 57.0 mW, so
they are tried first and judged after the clock tree, with the sign-off's
activity for that netlist. C and D follow if that falls short. The clock
tree's own buffers (4.5 mW) and the gates' internal power (2.2 mW) change
with the number of gate copies that the tree makes, and are judged with the
rest.
