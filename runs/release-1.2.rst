Run release-1.2: release bars on the layout of release 1.2
==========================================================

The release bars had not been applied to release 1.2. This run applied them
to its layout, unchanged: the build folder held the layout of run
``route-6``, which equals that of ``signoff-12`` database for database, and
the configuration and limits were those of commit cef1d08. Nothing was
rebuilt. The command was::

    signoff run signoff/mld.toml --release -j 6 --out <own folder>

It took 34 minutes, beside a flow build and a testbench run on the machine's 15 cores, and
ended::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 12 locked files are missing or changed: signoff/mld.limits.toml
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL mld (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults

Every check but ``lock`` passed under the release bars, with the figures of
``runs/signoff.csv`` (``record`` within 2%). ``lock`` failed because the run
was made in the project folder after the locked limits had gained the logic
power goal of the next release, and the project's copy still held the limits
of release 1.2. With those limits there was no other difference: the
testbench and the case files equalled the locked ones. Right after this run
the limits were copied in, and ``signoff lock`` gave LOCK PASS.

``frozen`` (no ECO freezes anything), ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block inside) and ``faults`` (none listed)
had nothing to judge.
