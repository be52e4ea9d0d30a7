mutants-2: directed tests and proofs behind the three surviving mutants
=======================================================================

The sign-off command's mutation run leaves three mutants alive::

   survivor 15 (all): rtl/mld_sram_256x64.sv:12: u_tone_buffer.u_h1.write stuck at 1 at pin we_in of u_tone_buffer.u_y1.u_macro
   survivor 31 (all): rtl/mld_lane.sv:123: u_broadcast.g_copy[2].r11_low_copy_q[53] inverted in '!b[j]', in the logic of g_lane[2].u_lane.above_re
   survivor 94 (control): rtl/mld_min_tree.sv:93: u_min_tree.valid_q stuck at 1

Each got a directed test that tries the nearest case, and a proof on the RTL
itself (``make formal``, about 2.5 minutes, outside CI). None of the tests
kills its mutant, and the proofs show why. The design was not changed.

Directed tests
--------------

``test=channels`` now also plays the ``residuals`` case: lane-2 residuals of
-68,102 and +68,159 at R11 = 2,514 (the largest R11 at 256-QAM, with all
four serving words at -32,768), residuals between 65,536 and 12 R11 under
QPSK, residuals exactly at 10 R11 and 12 R11, full-scale parallel columns,
and radius 0, 1 and 0xFFFFF. The generator fails if a tone stops reaching its
intended residual or R11.

``test=backpressure`` now plays the ``spacing`` case twice. The first pass
gives ``llr_ready`` for one cycle in every 4 to 7, so tones issue 4 to 7
cycles apart and leave idle slots in the lanes right after a tone's last
slot. The second sends each segment at full rate and idles 0 to 12 cycles
after each segment end, and reads half 1 while half 0 is written on 196 more
cycles. The bench run grew from 15,360 to 22,540 cycles.

The mutation run on commit 8341636 (in CI) gives::

   PASS  mutants      2 of 2 items passed, 379 s

with the same three survivors.

Proofs
------

Survivor 15 (``formal/tone_buffer.sby``, smtbmc with Z3, k-induction). With
the enable stuck, every read of half 1 also writes the incoming sample into
the word being read. The proof, with a checker bound into
``mld_tone_buffer``, shows for every address of half 1 that a word is never
read before it is written after reset, that a word once read is not read
again until the writer has written it again, and that the writer and the
reader never use half 1 in the same cycle. Every extra write therefore lands
on a word whose contents are never read again. It assumes a reset in the
first cycle and ``test_mode`` low, with every stream and fill input and the
SRAM read data free. It rests on the macro returning the old word in the
cycle in which it writes, as the kit's simulation model does.

Survivor 31 (``formal/lane_level.ys``, Yosys SAT). The inversion feeds only
the generate term of threshold bit 16 of the compare against 10 R11. Two
copies of ``mld_lane`` are compared, one of which takes any value in place of
5 R11 on that compare. ``level_re`` is the same for every R11 up to 5,461,
every serving modulation and every residual of at least 65,536. Below
R11 = 6,553 the threshold has no bit at 16 or above, so the mutated compare
can differ only where the residual's bits 18 to 16 are 001, inside the proved
region. That last step is argued, not proved. R11 reaches at most 2,514 at
256-QAM by the reference model. The proof fails at R11 = 5,462.

Survivor 94 (``formal/min_tree.sby``, ABC PDR). The valid bit feeds only the
tree's clock gate enable. The proof compares ``mld_min_tree`` as built
against a copy whose gate is held open (its test enable high, which the gate
model ORs into the enable, as the stuck bit does), and shows that the minima
agree on every cycle two cycles after a valid input cycle, which is when the
LLR unit samples them. It does not prove the LLR unit's sampling cycle, which
the bit-exact bench runs cover, nor other lane counts than four.

Each proof was seen to fail once on a bad input: a reader that stops one
address late (``failed assertion ... step 17`` on the main property), minima
compared one cycle later (``engine_0 (abc pdr) returned FAIL``), and the R11
bound raised to 5,462 (``SAT proof finished - model found: FAIL!``).

Not checked
-----------

The gate and SRAM models of the proofs are stand-ins in ``formal/cells.sv``,
not the kit's models. The lane proof covers one step from a free register
state. The R11 bound of 2,514 rests on the reference model, not on a proof
over the QR.
