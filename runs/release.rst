Release runs
============

A release names the commit of its clean-clone run. Each run below was made
from a fresh clone of that commit with an empty build folder, on the tree
as it stood, with the records of ``runs/signoff.csv`` committed before it.

Release 1.5 at commit 0befaf3
-----------------------------

Commit 0befaf3 holds release 1.5's record rows in ``runs/signoff.csv``
(from the ``--record`` runs on the re-stitched layouts of bf03201's stage)
with the run record and the README. At 0befaf3, in the project's folder,
``signoff run --release`` gave, for each revision (3 threads each, both
beside the first clone of 0befaf3, the last paragraph below)::

    PASS  frozen       5 of 5 items passed, 407 s
    PASS  equiv        6 of 6 items passed, 607 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdc_1_5: 32 passed; not applicable: levels, faults
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  frozen       5 of 5 items passed, 377 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdc_eco_1_5: 32 passed; not applicable: levels, faults

A fresh clone of 0befaf3 with an empty build folder then ran ``make -j4
signoff SIGNOFF_FLAGS="-j 3"`` from 17:40 on 2026-12-26. Beside it ran
only short runs of the re-stitch stage in the project's folder (2 threads,
about 6 minutes in all, in its first 20 minutes; 8 threads for 6 minutes
from 19:26) and, for its last 15 minutes, a landing check of a later
commit that stopped at its synthesis because it was started without the
machine's environment (a fault of that run, not of the design): every layout of the six releases from its
RTL, the ECOs, the grade, release 1.3's metal-only edit, release 1.4's
functional edits and release 1.5's re-stitch of both revisions, the
equivalence references, the whole sign-off of the eight configurations in
scope (release 1.4's two are superseded and not run), and then every own
script. It ended::

    SIGNOFF PASS fdc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS fdc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_1_1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_160_1_3: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_eco_1_1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_1_5: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_eco_1_5: 31 passed; not applicable: lock, levels, faults
    own scripts: make exit 0
    fdc: sign-off exit 0
    ...
    fdc_1_5: sign-off exit 0
    fdc_eco_1_5: sign-off exit 0
    make exit 0

It took 197 minutes (17:40:27 to 20:57:51). Every sign-off run passed and
every own script passed. Those of release 1.5, on both revisions: the
re-stitch stage's wiring check (``touched layers: PASS, only the edit's 93
nets differ``) and clock check with the 0.5 ns budget (0 failures at each
mode and corner), the chain files (chains 0 to 6 of 507, 508, 508, 508,
508, 508 and 508 flops on ``pix_clk``, chain 7 of 649 on ``met_clk``), the
cell count (``total 0 of 37536 base cells`` for A and ``0 of 37529`` for
B; cumulatively against release 1.0's revision A 374 and 408, 1.01% and
1.10%), the wiring check's failing case (a moved clock wire fails), the
clock check on the hand-off SPEF, the plain SDC check (``Verdict: PASS``),
scan shift of the hand-off netlist through all eight chains (``scan:
PASS``), the four-state reset and its failing case, the latency (522
cycles), the floorplan check (``chain_balance`` pixel chains differ by 1
flop at most, ``synchronizer_pairs`` each of 11 meta flops directly ahead
of the flop it feeds) and the equivalence checker against release 1.4's
patched RTL with registers free (equivalent on both); and once, the cell
count's failing case, release 1.4's reference proof (equivalent), the
planner's failing case and the floorplan check's failing case
(``synchronizer_pairs`` fails on the split pair). Sign-off's equiv of the
unedited databases against the references of releases 1.3 and 1.4 failed,
as those cases must, on exactly the eight ``u_cfg.active_ceiling`` next
states. The clone's final DEFs of releases 1.0, 1.1, 1.4 and 1.5 of both
revisions and of the grade and release 1.3, release 1.5's netlists and
chain files are byte for byte the project's build, and the clone's
checkout stayed clean, so the committed views of release 1.5 equal the
clone's. The clone's sign-off figures (setup slack in ``func`` at the slow
corner, the worst hold slack over modes and corners, workload power):

======================  ====================  ===============  ==============  ============
Configuration           Verdict               Setup slack      Hold slack      Power
======================  ====================  ===============  ==============  ============
``fdc`` (1.0, A)        PASS                  +0.713 ns        +0.067 ns       77.8 mW
``fdc_eco`` (1.0, B)    PASS                  +0.711 ns        +0.067 ns       78.0 mW
``fdc_1_1`` (1.1, A)    PASS                  +0.651 ns        +0.068 ns       78.2 mW
``fdc_eco_1_1`` (1.1,   PASS                  +0.618 ns        +0.067 ns       78.4 mW
B)
``fdc_160`` (1.2)       PASS                  +0.330 ns        +0.099 ns       87.5 mW
``fdc_160_1_3`` (1.3)   PASS                  +0.330 ns        +0.099 ns       87.4 mW
``fdc_1_5`` (1.5, A)    PASS, and --release   +0.646 ns        +0.066 ns       78.2 mW
``fdc_eco_1_5`` (1.5,   PASS, and --release   +0.613 ns        +0.067 ns       78.4 mW
B)
======================  ====================  ===============  ==============  ============

A first clone of 0befaf3, started at 13:14 on the same day, ran beside the
two ``--release`` runs above and a landing check, so that the machine
carried more threads than it has cores. Sign-off's routing check of the
grade's two configurations (``fdc_160``, ``fdc_160_1_3``) did not finish
tile 37 within 30 minutes under that load and failed; the check alone,
rerun in that clone's folder, passed both (218 s and 214 s). That clone was
ended unfinished at the session's stop, and gives no verdict; the second
clone above replaces it.

Release 1.4 at commit 6be4b47
-----------------------------

Commit 6be4b47 holds release 1.4's record rows in ``runs/signoff.csv``
(from the ``--record`` runs on the edited layouts of 1b53e33's stage) with
the run record and the README. At 6be4b47, in the project's folder,
``signoff run --release`` gave, for each revision::

    PASS  equiv        6 of 6 items passed, 157 s
    PASS  frozen       5 of 5 items passed, 233 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdc_1_4: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fdc_eco_1_4: 32 passed; not applicable: levels, faults

A fresh clone of 6be4b47 with an empty build folder then ran ``make -j4
signoff SIGNOFF_FLAGS="-j 3"``: every layout of the five releases from its
RTL, the ECOs, the grade, release 1.3's metal-only edit and release 1.4's
functional edits of both revisions, the equivalence references, the whole
sign-off of the eight configurations and then every own script. It
ended::

    SIGNOFF PASS fdc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS fdc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_1_1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_160_1_3: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_eco_1_1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_eco_1_4: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_1_4: 31 passed; not applicable: lock, levels, faults
    fdc14-floorplan-check-a failed
    fdc14-floorplan-check-b failed
    own scripts: make exit 2
    fdc: sign-off exit 0
    ...
    fdc_1_4: sign-off exit 0
    fdc_eco_1_4: sign-off exit 0
    make exit 2

It took 173 minutes. Every sign-off run passed, and every own script
passed but release 1.4's floorplan check, which fails its ``chain_balance``
item on both revisions (``pixel chains differ by 10 flops at most``), the
miss listed in the README and the run record of release 1.4: the chains are
release 1.1's, which the ceiling's ECO left 504 to 514 flops long. The
rest: the clock check at each mode and corner of the eight layouts (release
1.4: ``pix_clk`` insertion 1.873 and 1.875 ns, skew 0.485 and 0.484 ns at
the slow corner), the plain SDC check (``Verdict: PASS`` eight times), scan
shift through all eight chains (``scan: PASS`` eight times), the four-state
reset (``reset: PASS`` on the RTL and the eight routed netlists, releases
1.3 and 1.4 with every active ceiling bit known, and their failing cases),
the latency of 522 cycles on the eight benches, the floorplan targets of
revision A, the grade and release 1.3, the cell counts of releases 1.1 and
1.4 (release 1.4: 8 of 37,541 and 8 of 37,534) and the count's failing case,
the wiring checks of releases 1.3 and 1.4 (only the edit's 52 and 39 nets
differ) and their failing cases, release 1.4's planner and stage refusing
their bad inputs, and the equivalence checker on release 1.1's edited
netlists, release 1.3's reference and edited netlist, and release 1.4's
reference and both edited netlists (equivalent on all seven, release 1.4's
with registers free). Sign-off's equiv of release 1.2's and of both
revisions' release 1.1 unedited databases against the references of
releases 1.3 and 1.4 failed, as they must, on exactly the eight
``u_cfg.active_ceiling`` next states. The final DEFs of release 1.0's
revision A, release 1.1's revisions and release 1.4's revisions in the
clone are byte for byte those of the project's build, and the committed
views of release 1.4 equal the clone's.

======================  ====================  ===============  ==============  ============
Configuration           Verdict               Setup slack      Hold slack      Power
======================  ====================  ===============  ==============  ============
``fdc`` (1.0, A)        PASS                  +0.713 ns        +0.067 ns       77.8 mW
``fdc_eco`` (1.0, B)    PASS                  +0.711 ns        +0.067 ns       78.0 mW
``fdc_1_1`` (1.1, A)    PASS                  +0.651 ns        +0.068 ns       78.2 mW
``fdc_eco_1_1`` (1.1,   PASS                  +0.618 ns        +0.067 ns       78.4 mW
B)
``fdc_160`` (1.2)       PASS                  +0.330 ns        +0.099 ns       87.5 mW
``fdc_160_1_3`` (1.3)   PASS                  +0.330 ns        +0.099 ns       87.4 mW
``fdc_1_4`` (1.4, A)    PASS, and --release   +0.646 ns        +0.067 ns       78.2 mW
``fdc_eco_1_4`` (1.4,   PASS, and --release   +0.612 ns        +0.067 ns       78.4 mW
B)
======================  ====================  ===============  ==============  ============

Release 1.3 at commit 27bb049
-----------------------------

Commit 27bb049 holds release 1.3's record rows in ``runs/signoff.csv``
(from the ``--record`` run on the edited layout of c04fc3a) with the run
record and the README. At 27bb049, in the project's folder, ``signoff run
signoff/fdc_160_1_3.toml --release`` gave::

    PASS  frozen       6 of 6 items passed, 494 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdc_160_1_3: 32 passed; not applicable: levels, faults

A fresh clone of 27bb049 with an empty build folder then ran ``make -j4
signoff SIGNOFF_FLAGS="-j 3"``: every layout of the four releases from its
RTL, the ECOs, the grade and release 1.3's metal-only edit of it, the
equivalence references, the whole sign-off of the six configurations and
then every own script. It ended::

    SIGNOFF PASS fdc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS fdc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_1_1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_160_1_3: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_eco_1_1: 31 passed; not applicable: lock, levels, faults
    fdc: sign-off exit 0
    fdc_eco: sign-off exit 0
    fdc_1_1: sign-off exit 0
    fdc_eco_1_1: sign-off exit 0
    fdc_160: sign-off exit 0
    fdc_160_1_3: sign-off exit 0
    make exit 0

It took 116 minutes. Every own script passed in it: the clock check at each
mode and corner of the six layouts and on the grade's second placement
(release 1.3: pix_clk insertion 1.717 ns and skew 0.503 ns at the slow
corner, as release 1.2), the plain SDC check (``Verdict: PASS`` six times),
scan shift through all eight chains (``scan: PASS`` six times), the
four-state reset (``reset: PASS`` on the RTL and the six routed netlists,
release 1.3's with every active ceiling bit known, and its failing case),
the latency of 522 cycles on the six benches, the floorplan targets of
revision A, the grade and release 1.3 (8 spare gates in use), the cell
counts of release 1.1, release 1.3's wiring check (only the 52 edited nets
differ) and its failing case, and the equivalence checker on release 1.1's
edited netlists, release 1.3's reference and release 1.3's edited netlist
(equivalent on all four, ``tools/logs/release_1_3_equivalence.txt``).
Sign-off's equiv of release 1.2's unedited database against release 1.3's
reference failed, as it must, on exactly the eight ``u_cfg.active_ceiling``
next states. Release 1.1's two configurations now pass whole, with the
reference that closes their equivalence item. The final DEFs of revision
A, the grade and release 1.3 in the clone are byte for byte those of the
project's build.

======================  ====================  ===============  ==============  ============
Configuration           Verdict               Setup slack      Hold slack      Power
======================  ====================  ===============  ==============  ============
``fdc`` (1.0, A)        PASS                  +0.713 ns        +0.067 ns       77.8 mW
``fdc_eco`` (1.0, B)    PASS                  +0.711 ns        +0.067 ns       78.0 mW
``fdc_1_1`` (1.1, A)    PASS                  +0.651 ns        +0.068 ns       78.2 mW
``fdc_eco_1_1`` (1.1,   PASS                  +0.618 ns        +0.067 ns       78.4 mW
B)
``fdc_160`` (1.2)       PASS                  +0.330 ns        +0.099 ns       87.5 mW
``fdc_160_1_3`` (1.3)   PASS, and --release   +0.330 ns        +0.099 ns       87.4 mW
======================  ====================  ===============  ==============  ============

A first clone of 27bb049 was stopped ten minutes in, while it was still
building, to run it with three sign-off threads a run as release 1.2's
clone did, and the stop also ended the first release run; both were
started again from the beginning and gave the results above.

Release 1.2 at commit 37b63a7
-----------------------------

Commit 63899e9 committed the grade's record row in ``runs/signoff.csv``
(from the ``--record`` run on ``grade-final``), and commit 37b63a7 holds it
unchanged with the make rules that the clean clone needs. At 37b63a7, in
the project's folder, ``signoff run signoff/fdc_160.toml --release`` gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdc_160: 32 passed; not applicable: levels, faults

A fresh clone of 37b63a7 with an empty build folder then ran ``make -j4
signoff SIGNOFF_FLAGS="-j 3"``: every layout of the three releases from
its RTL, the ECOs, the grade, the whole sign-off of the five
configurations side by side and then every own script. The grade's and
revision A's final DEFs in the clone are byte for byte those of the
project's build. It ended::

    SIGNOFF PASS fdc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS fdc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF OPEN fdc_1_1 (not signed off): 30 passed; open: equiv; not applicable: lock, levels, faults
    SIGNOFF OPEN fdc_eco_1_1 (not signed off): 30 passed; open: equiv; not applicable: lock, levels, faults
    fdc: sign-off exit 0
    fdc_eco: sign-off exit 0
    fdc_1_1: sign-off exit 0
    fdc_eco_1_1: sign-off exit 0
    fdc_160: sign-off exit 0
    make exit 0

It took 114 minutes. Every own script passed in it: the clock check at each
mode and corner of the five layouts and on the grade's second placement
(pix_clk skew 0.503 and 0.496 ns at the slow corner, as in the project's
build), the plain SDC check (``Verdict: PASS`` five times), scan shift
through all eight chains (``scan: PASS`` five times), the four-state reset
(``reset: PASS`` on the RTL and the five routed netlists), the latency of
522 cycles on the five benches, the floorplan targets of revision A and of
the grade (54.14% at the floorplan), the cell counts of release 1.1, and
the equivalence checker on both edited netlists of release 1.1 (equivalent
on both, ``tools/logs/release_equivalence.txt``).

======================  ====================  ===============  ==============  ============
Configuration           Verdict               Setup slack      Hold slack      Power
======================  ====================  ===============  ==============  ============
``fdc`` (1.0, A)        PASS                  +0.713 ns        +0.067 ns       77.8 mW
``fdc_eco`` (1.0, B)    PASS                  +0.711 ns        +0.067 ns       78.0 mW
``fdc_1_1`` (1.1, A)    OPEN (equiv)          +0.651 ns        +0.068 ns       78.2 mW
``fdc_eco_1_1`` (1.1,   OPEN (equiv)          +0.618 ns        +0.067 ns       78.4 mW
B)
``fdc_160`` (1.2)       PASS, and --release   +0.330 ns        +0.099 ns       87.5 mW
======================  ====================  ===============  ==============  ============

A first clone of af54834 stopped early: under ``make -j4`` two of the
grade's own makes ran together on its build folder and both wiped its
synthesis folder, so the grade's sign-off never started and make stopped
the others. Commit 37b63a7 runs the grade's makes one at a time.

Releases 1.0 and 1.1 at commit 3123958
--------------------------------------

Commit 3123958 holds the records of both releases unchanged from 005d54a
(release 1.0's rows from the clean checkout of 64ba777, release 1.1's from
the ``--record`` runs on the ECO layouts), the locked limits of the 160 MHz
grade and the flow that built both releases. The clone ran ``make -j4
signoff SIGNOFF_FLAGS="-j 3"``, which builds revision A, revision B by its
ECO and both revisions of release 1.1 by their functional ECOs, runs the
whole sign-off of the four configurations and then every own script. It
took 70 minutes and ended::

    SIGNOFF PASS fdc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS fdc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF OPEN fdc_1_1 (not signed off): 30 passed; open: equiv; not applicable: lock, levels, faults
    SIGNOFF OPEN fdc_eco_1_1 (not signed off): 30 passed; open: equiv; not applicable: lock, levels, faults
    fdc: sign-off exit 0
    fdc_eco: sign-off exit 0
    fdc_1_1: sign-off exit 0
    fdc_eco_1_1: sign-off exit 0
    make exit 0

Every own script passed in it: the clock check at each mode and corner of
the four layouts, the plain SDC check (``Verdict: PASS`` four times), scan
shift through all eight chains and the four-state reset on each routed
netlist, the latency of 522 cycles on each bench, the floorplan targets of
revision A, the cell counts of release 1.1 (1.02% and 1.01%) and the
project's equivalence checker on both edited netlists of release 1.1, whose
verdict lines, one for each revision, both of equivalence, are kept with the
tools' log excerpts (``tools/logs/release_equivalence.txt``).

The two configurations of release 1.0 were then run with the release bars
in the same clone, ``signoff run signoff/fdc.toml --release`` and the same
for ``signoff/fdc_eco.toml``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdc: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdc_eco: 31 passed; not applicable: lock, levels, faults

The lock is not applicable in a clone outside the project's folder, which
has no locked copy beside it; in the project's folder it passes.

======================  ====================  ===============  ==============  ============
Configuration           Verdict               Setup slack      Hold slack      Power
======================  ====================  ===============  ==============  ============
``fdc`` (1.0, A)        PASS, and --release   +0.713 ns        +0.067 ns       77.8 mW
``fdc_eco`` (1.0, B)    PASS, and --release   +0.711 ns        +0.067 ns       78.0 mW
``fdc_1_1`` (1.1, A)    OPEN (equiv)          +0.651 ns        +0.068 ns       78.2 mW
``fdc_eco_1_1`` (1.1,   OPEN (equiv)          +0.618 ns        +0.067 ns       78.4 mW
B)
======================  ====================  ===============  ==============  ============

Release 1.1 is issued at 3123958 with its equivalence item open, as its two
'tool:' rows in ``signoff/pending`` say: sign-off's equivalence check leaves
15 register next states of lane 2's first product undecided against the
resynthesized netlist (tried again with sign-off 1.6d in this session, 625 s,
the same 15), the project's equivalence checker proves both edited netlists
equal to the patched RTL (above), and sign-off's RTL comparison passes.
``--release``, which allows nothing open, was not run on release 1.1.

Earlier release clones
----------------------

Release 1.0 was first released at 64ba777, but its release run of revision
B read record rows that only the next commit added. The clones of 005d54a
and c1802ae stopped on make rules (the own scripts started before the runs
they read, then a missing rule for the patched synthesis), and the clone of
5e540d7 gave SIGNOFF PASS with ``--release`` for both revisions of release
1.0 but did not build release 1.1, whose synthesis rule called itself
(fixed in 3fe64cb). The clone of 3123958 above replaces them.
