mutants-3: surviving mutants on the clock-gated lanes
=====================================================

The lanes gained per-stage datapath gates and gates for the counter residuals
and squares in commit cbf26e9. On commit a63d292 the sign-off command's
mutation run::

   signoff run signoff/mld.toml --only lock,design,bench,coverage,mutants -j 4 --out <own folder>

passes and leaves four mutants alive::

   PASS  mutants      2 of 2 items passed, 572 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 15 (all): rtl/mld_sram_256x64.sv:12: u_tone_buffer.u_h1.write stuck at 1 at pin we_in of u_tone_buffer.u_y1.u_macro
           note: survivor 30 (all): rtl/mld_lane.sv:123: u_broadcast.g_copy[2].r11_low_copy_q[53] inverted in '!b[j]', in the logic of g_lane[2].u_lane.above_re
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 94 (control): rtl/mld_min_tree.sv:93: u_min_tree.valid_q stuck at 1
           note: survivor 109 (control): rtl/mld_lane.sv:104: 'pair[j] & pair[24 + j]' stuck at 0 in '(pair[j] & pair[24 + j]) | (carry & (pair[j] ^ pair[24 + j]))', in the logic of g_lane[3].u_lane.within_radius

=======  ======  ==========  ======  ========================================
Draw     Caught  Equivalent  Alive   Caught by
=======  ======  ==========  ======  ========================================
all      28      2           2       the testbench
control  18      2           2       the testbench (17), the clock-enable
                                     bench (1, ``gating_radius``)
=======  ======  ==========  ======  ========================================

Survivors 15, 30 and 94 are the three of run ``mutants-2``, and survivor 109
is new. It is harmless, and ``make formal`` now holds a proof for it.

Survivors 15, 30 and 94
-----------------------

Survivor 30 is the former survivor 31 with the same change, since the
numbers follow the netlist. The tone buffer, the SRAM wrappers, the minimum
tree and the clock gate wrapper are unchanged since ``mutants-2``, so the
proofs of survivors 15 and 94 still cover them, and both pass again.

The proof of survivor 30 (``formal/lane_level.ys``) needed no change in what
it proves. Once ``opt`` has removed the registers outside the cone of the
level, two latches remain, as before. They are now the stage 1 datapath
gates (``g_data_gate[1]``) of both copies instead of the lane gates, because
``serving_re_q`` and ``smod_1_q`` load on ``data_clk[1]``. The script now
asserts those two gates by name, so that another gate in the cone stops it.
The proof stays one step from a free register state. The level is a function
of ``serving_re_q``, ``smod_1_q`` and ``r11_low`` alone, and a free state holds
every value that the stage 1 registers can take, including the values that
they keep while their gate is closed. The gating only narrows the states that
can be reached.

Survivor 109
------------

The mutation run builds its mutants on the Yosys netlist of the RTL. There,
the loop of ``sum_bit`` in the radius test unrolls into 21 generate terms
(j = 0 folds away, since ``pair[24]`` is 0), and the mutant clears only the
last of them, j = 21, in lane 3. The mutated netlist reads::

   assign _055209_ = ~ _069463_;
   assign _055210_ = _069362_[22:0] ^ _069362_[46:24];
   assign _055211_ = _055210_ ^ { 2'h3, _055209_ };
   assign _055313_ = _055211_[21] & _055217_[20];
   assign _071079_ = _055313_ & ~(_071124_[109]);
   assign _055317_ = _071079_ | _055316_;

Here ``_069362_`` is lane 3's ``partial_q``, ``_069463_`` the radius copy
that it reads, ``_055211_`` and ``_055217_`` the sum and majority rows of the
3:2 stage, and ``_055317_`` the carry into bit 22. The gate is therefore
``pair[21] & pair[45]``.

The test forms s + c + 2^22 - 1 - RADIUS on the stage 2 rows, where
s + c = PI before saturation, at most 2 × 1,046,529 = 2,093,058. The 22
square rows are each below 2^20, and every 3:2 level keeps its rows
non-negative with their total unchanged, so s and c both stay below 2^21.
Bit 21 of both rows is therefore 0, ``pair[21]`` is 1, and the cleared term
equals s[20] | c[20] (bits 20 and 21 of the constant row are 1). The term is
1 only when s or c reaches 2^20, that is only when PI is at least 1,048,576
and the partial metric saturates. There the mutant drops the carry into bit
22 and keeps a slot that the lane prunes at every radius below 1,048,575.
Cases near the radius never reach this, so no boundary test can kill it.

A slot kept this way reaches stage 4 with a partial metric of 1,048,575, so
its 16 metrics are 1,048,575, as they are for a pruned slot. It also opens the
stage 4 gates and loads stage 4, with the counter squares of the bits within
its own serving order. The next live slot loads again every register that its
serving bits read. Only the counter squares of bits above a later slot's
serving order can then hold other values than in the lane as built, and those
squares are stale in the lane as built as well. The LLR unit drops these bits
(``used`` in ``mld_llr``), so ``llr_data`` never differs. At the lane's
outputs the mutant can change only the metrics of bits above the serving
order.

``formal/within_radius.ys`` (Yosys SAT, one step from a free register state)
instantiates ``mld_lane`` and copies its radius test into the miter twice,
whole and with the generate term of position 21 at 0. It assumes that stage 2
holds the rows that stage 1 forms (``partial_q == partial``) and that neither
stage 1 residual is -1,024, with the radius free. Both assumptions follow from
the RTL: the stage 2 gate opens only for a slot that stage 1 loaded in the
cycle before (``data_enable[2]``), and stage 1 loads only the output of
``clip``, which never returns -1,024. It proves three properties:

* The whole copy equals ``within_radius`` on every such input, so the copy is
  the lane's own test.
* The mutated copy equals ``within_radius`` unless ``partial_sat`` is
  1,048,575, and then it can only keep a slot that the lane prunes.
* A stage 4 partial metric of 1,048,575 gives 1,048,575 on all of ``m0`` and
  ``m1``, live or not, whatever the squares and bits hold.

The clock-enable bench, with the mutated model of the same run, also passes
the four cases that the mutation run did not play on this mutant
(``gating_spacing``, ``gating_configs``, ``gating_reset``, ``gating_radius``).

Results
-------

``make formal BUILD=<own folder>`` took 1 minute 48 seconds:

=================  ========  ==================================================
Proof              Mutant    Result
=================  ========  ==================================================
``tone_buffer``    15        ``DONE (PASS, rc=0)``
``min_tree``       94        ``DONE (PASS, rc=0)``
``lane_level``     30        ``SAT proof finished - no model found: SUCCESS!``
``within_radius``  109       ``SAT proof finished - no model found: SUCCESS!``
=================  ========  ==================================================

Each SAT proof was seen to fail on a copy with a bad input, and ``make
formal`` on a copy of the tree with both bad inputs printed ``formal:
lane_level FAILED`` and ``formal: within_radius FAILED`` and stopped with an
error:

====================================  ==============================================
Bad input                             Counterexample (``model found: FAIL!``)
====================================  ==============================================
``lane_level``, R11 up to 5,462       R11 = 5,462, fold 65,538, SMOD 3, level 5
                                      against 4
``within_radius``, term 20 cleared    residuals -250 and 904 (PI = 879,716),
                                      RADIUS = 340,096, the lane prunes and the
                                      mutant keeps
``within_radius``, always equal       residuals -767 and -1,021 (PI = 1,630,730,
                                      saturated), RADIUS = 752,261, the lane
                                      prunes and the mutant keeps
====================================  ==============================================

The second copy clears the generate term of position 20 in place of 21, and
the third asserts the mutant equal to the lane without the saturated case.

Not checked
-----------

That a later live slot reloads every stage 4 register its serving bits read,
and that the LLR unit drops the other bits, is argued from the gate enables
and ``mld_llr``, not proved. Both lane proofs delete the gate latches and
cover one cycle from a free register state, so they say nothing about the
gate model.
