Release runs of commit 5e540d7
==============================

Commit 005d54a committed the records of both releases in
``runs/signoff.csv``, and commit 5e540d7 holds them unchanged:
release 1.0's rows as the clean checkout of 64ba777 wrote them, and release
1.1's rows from the ``--record`` runs on the ECO layouts (run record Release
1.1 by functional ECO). The release runs were made from a fresh clone with
an empty build folder, by ``make -j4 signoff SIGNOFF_FLAGS="--release -j
4"``, which builds both revisions of both releases and runs each
configuration's sign-off with the release bars.

Three clones were needed:

1. The first, of 005d54a, started the project's own scripts beside the
   sign-off runs under ``make -j4``, before the runs and the hand-off that
   they read existed, and they failed at once. ``make signoff`` now calls
   the runs and then the scripts in two steps (commit c1802ae).
2. The second, of c1802ae, found no rule for the patched RTL's synthesized
   netlist, which the ECO stage reads; the working tree had it from an
   earlier ``make ceiling-synth``. Commit 5e540d7 gave it a file rule.
3. The third, of 5e540d7, built release 1.0 from scratch and ran its two
   release runs, but the new rule called itself in the synthesis make of
   the patched RTL, and release 1.1 was not built. Commit 3fe64cb keeps the
   rule out of that make; a clean clone of it synthesizes the patched RTL
   once. A fourth clone of 3fe64cb was not run in this session.

Release 1.0, third clone
------------------------

``make -j4 signoff`` on the clone of 5e540d7 rebuilt the flow, both
revisions and release 1.1's ECOs up to the patched synthesis, and gave,
after 1,212 s::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS fdc_eco: 31 passed; not applicable: lock, levels, faults
    make signoff exit 2

Setup slack is +0.713 ns on revision A and +0.711 ns on revision B, hold
+0.067 ns on both, as in the records. The lock is not applicable in a clone
outside the project's folder, which has no locked copy beside it. The make
failed on release 1.1 alone, so the own scripts of release 1.0 were then
run in the same clone with ``make -k signoff-scripts
signoff-eco-scripts``, exit 0: the clock check at every mode and corner,
the plain SDC check (PASS on both revisions), scan shift through all eight
chains, the four-state reset (RTL and netlist), the latency of 522 cycles
and the floorplan targets, on both revisions where they apply. Both releases'
verdicts then stand as::

    release 1.0, revision A   SIGNOFF PASS with --release, own scripts pass
    release 1.0, revision B   SIGNOFF PASS with --release, own scripts pass
    release 1.1, revision A   SIGNOFF OPEN (equiv), not run with --release
    release 1.1, revision B   SIGNOFF OPEN (equiv), not run with --release

Release 1.1
-----------

Not run with the release bars from a clean clone. Its whole runs with
``--record`` on the ECO layouts gave SIGNOFF OPEN with 30 checks passed and
equivalence open, and ``--release`` allows nothing open, so release 1.1
stays not signed off on that item (``signoff/pending``).
