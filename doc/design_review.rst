Rumba-MLD design review
=======================

The plan was reviewed before design work against the requirements alone, by
reviewers who had no part in writing it. Each finding was shown with a
concrete failing case, and the plan was changed as the table states. Testbench
runs are named by their ``test=`` plusarg, and flow runs by their record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tone with every component at -32768, or with the sample and both
       columns parallel at full scale, gives r11, z1 and r12 near 65,536, which
       no 16-bit factor word holds.
     - serious
     - The QR writes all eight factor words at half the input scale, rounded
       half away from zero and saturated, with R11 and R22 unsigned.
     - ``test=channels`` with the all -32768, full-scale parallel and
       collinear tones, checked bit for bit
   * - 2
     - Carriers of different modulation alternate every symbol. With one set
       copied at every block, software must rewrite it inside a 204-tone
       window, and two writes can straddle a block.
     - serious
     - Four atomic 32-bit sets, chosen per segment with ``tone_set`` and
       copied at the segment's first tone.
     - ``test=workload`` (three carriers with their own sets),
       ``test=midwrite``
   * - 3
     - A reset of one instance's ``cfg_clk`` domain alone leaves the instance
       above waiting for a read forever, and dropping requests during the
       reset can pair a stale response with a new request.
     - serious
     - ``cfg_rst_n`` is one net for the column and its master, and no request
       is accepted and dropped.
     - ``test=reset_cfg``, with the master and the south model reset too and
       an access in the first cycle after
   * - 4
     - With a synchronous second synchronizer stage, ``tone_ready`` and the
       AXI readies stay high for one or two edges after the reset falls, and
       a transfer taken then is lost.
     - serious
     - Every ready and valid pin comes straight from a flop beside the pin,
       which is cleared one edge before the logic behind it is reset, so no
       port takes a transfer while that logic is in reset. The synchronizer
       itself was changed by case (a) below.
     - ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both``, with
       the reset asserted in each cycle of a transfer
   * - 5
     - A one-cycle ``clk`` event on an edge between ``cfg_clk`` edges is never
       seen by the ``cfg_clk`` domain, and a ``cfg_clk`` strobe acts on two
       ``clk`` edges.
     - serious
     - A phase flag in the ``clk`` domain. Events are held to an aligned edge,
       strobes act on an aligned edge, a set wins over a clear, and counters
       are read through a captured copy.
     - ``test=events``, with events on both phases and a clear on the edge of
       a set, counts checked exactly
   * - 6
     - A block shorter than the QR's fill latency leaves the demapper idle,
       and at 6 lanes the QR's interval equals T.
     - minor
     - The plan derives the shortest half that keeps full rate. 6 lanes need a
       QR at interval 1 or factor writes that follow the demapper's reads.
     - ``test=short`` and ``test=workload``. 6 lanes are not built.
   * - 7
     - The interrupt stays high after its clear has completed, because the
       clear needs one ``cfg_clk`` cycle per instance to leave the column.
     - minor
     - The interface states the deassertion latency and the read-back that
       software makes before it ends the interrupt.
     - ``test=irq``, which measures the latency against the stated figure
   * - 8
     - A stage between floorplan regions designed for 25 levels misses by
       about 76 ps once clock skew and the long wire are counted.
     - serious
     - About 22 levels (670 ps) for stages between regions, with a register at
       each end of the route.
     - Run ``place-1`` at SS, with scan flops, clock gates, OCV, uncertainty
       and ideal clocks. Its WNS of -2.2 ps is within the 45 ps (5% of the
       period) allowed before RTL freeze.
   * - 9
     - Each abutted copy may use 1,151 ps inside an ``n_`` or ``s_`` path, so
       a pair needs 2,329 ps of a 1,808 ps period. The further claim that
       insertion delay eats the port budget was not accepted, since budgets
       count from the mean clock arrival.
     - serious
     - The inside part of every ``n_`` and ``s_`` path is at most 630 ps,
       counted from the mean arrival with the register's own arrival.
       Registers sit at each edge, and the feed-through is buffered over
       logic.
     - ``scripts/port_inside.tcl`` on the placed and the signed-off
       database
   * - 10
     - One clock tap at the lane centroid makes the route to the northwest
       sinks about 420 µm, against 350 ps of insertion.
     - serious
     - A trunk with two delay-matched taps, east and west, and insertion
       estimated along the longest route.
     - Clock tree run, not yet done, which will measure insertion and skew
       over all register and macro clock pins at SS and FF
   * - 11
     - The 90 ps window for ``cfg_clk`` port registers constrains nothing
       against the 80 ps skew limit.
     - minor
     - Covered by finding 9, whose check counts each port register's own
       arrival.
     - ``scripts/port_inside.tcl``, as finding 9

A second review of the plan found three more cases. Their fixes changed the
reset synchronizer, the block framing and the copy of the configuration, and
the plan carries them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - a
     - An asynchronous assertion of ``rst_n`` passes through the pin gates and
       drops ``llr_valid`` or ``tone_ready`` of a running neighbour in the
       middle of a cycle. The neighbour's flop can see a runt pulse or go
       metastable, and static timing does not check the assertion.
     - serious
     - No synchronizer flop has an asynchronous reset, so assertion and
       release are synchronized and the pins change only after a clock edge.
       Both are delayed by three cycles, so a reset of the minimum length
       still holds the logic in reset on 4 edges.
     - A bench assertion in every run that handshake pins change only on
       their clock's rising edge, seen to fail on a copy whose synchronizer
       output follows the raw reset (run ``reset-pins``). Also
       ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both`` at the
       minimum length, and ``scripts/reset_xcheck.tcl``
   * - b
     - Allocations of 276 tones split 256 + 20, with one block per half, make
       the halves alternate. After the 60 cycles of a 20-tone half, the
       demapper waits for the QR's 512 cycles of the next 256 tones, about
       4.64 cycles a tone against 4.018.
     - serious
     - A half holds several segments, with a table of 8 end addresses and
       configurations. It closes when full, at its eighth segment end, or
       after a segment end while the QR is idle.
     - ``test=short`` with 276-tone allocations. A 96-tone half before a
       256-tone half left a gap of 277 cycles, which gives L_qr = 53 cycles,
       and every full half ran at 3.00 cycles a tone. Also ``test=workload``.
   * - c
     - A configuration write in the middle of a carrier changes its modulation
       partway through, because the set is copied at every 256-tone block.
     - serious
     - The set is copied at a segment's first tone only and kept across
       halves.
     - ``test=midwrite``

After the first routed pass, the changed clock tree, reset synchronizer,
floorplan and power grid were reviewed the same way, from the requirements,
this plan and the interface alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - d
     - The H-tree sends every sink through about 345 µm of trunk, and a
       sixth's far corner lies about 89 µm beyond its tap. With the gate stage
       and the padding to the latest leaf, nothing shows that insertion fits in
       350 ps at SS. The ``cfg_clk`` north trunk is about as long.
     - serious
     - Not fixed. The tree is measured instead: the latest leaf group before
       padding fell from 503 ps (two taps, ``cts-1``) to 402 ps, and the
       limit stays missed and listed in ``signoff/pending``.
     - ``scripts/clock_check.tcl`` after the tree and on the final database
   * - e
     - Copy A's ``s_`` output flop and copy B's ``n_`` input flop face each
       other through abutted pins. If their clocks differ by up to the 80 ps
       skew limit, hold at B needs 88 ps of data delay.
     - serious
     - Not a fault of the pair as built. Both copies time their ports against
       the mean clock arrival with ``-min 0`` on every ``n_`` and ``s_`` input
       and output, so each copy's hold holds with the neighbour's clock to
       output taken as zero, and the sign-off command keeps every port register
       within 5% of the period or 30 ps of the mean arrival.
     - Hold in every mode at SS, TT and FF, and the port register check of
       ``signoff``
   * - f
     - K-means does not cap a group, so a dense region gives groups of about
       45 registers for a size of 32, and the slowest group sets the padding
       of every sink.
     - minor
     - A group of more than 40 registers is split again, and one that
       k-means cannot divide is cut at its median x, so every gate drives at
       most 40 registers without a tree. On the second placement the balanced
       arrivals moved from 391 to 417 ps to 382 to 410 ps (run ``cts-3``).
     - ``scripts/clock_check.tcl``
   * - g
     - A ``cfg_rst_n`` of 10 cycles in the middle of LAST beats holds
       ``aligned`` at 0, so ``pending`` keeps every event of the reset and sets
       IRQ_STATUS after the release.
     - serious
     - Not a fault of the RTL. While the ``cfg_clk`` domain is in reset,
       ``cfg_running`` is 0 and ``pending`` is loaded in every cycle. The plan
       now says so.
     - ``test=reset_cfg``, with a reset of at least 10 ``cfg_clk`` cycles
       during LAST beats
   * - h
     - Units are not fenced, so a QR stage designed to the 25-level budget of
       one region can launch under one tap and capture under another, with up
       to 80 ps of skew.
     - serious
     - Not fixed by fences. Every path is timed with the built tree, so such a
       stage shows up as a setup miss, and the tree keeps the skew well under
       80 ps.
     - Setup at SS on the final database
   * - i
     - The static estimate of 2.7% is over the 2% limit, and the bump rows of
       one rail lie 45 µm from the south rows that draw the most current.
     - serious
     - The drop is measured by ``signoff`` with the bump feed points and the
       workload's power, and a miss is listed in ``signoff/pending``.
     - ``signoff`` check ``ir``
