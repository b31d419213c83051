Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a fresh clone of
commit 64ba777, with ``build/`` linked to an empty folder. It synthesized
the frozen RTL, ran the flow to GDS and the hand-off views of revision A,
the whole sign-off of ``signoff/fdc.toml`` and the project's own scripts on
revision A, then the ECO, revision B's views and the whole sign-off of
``signoff/fdc_eco.toml`` and the own scripts on revision B. Two other whole
sign-off runs went on beside it on the same machine, so its time is long:
1 h 48 min from 09:49 to 11:37, and ``make`` ended with exit 0.
``runs/signoff.csv`` is the record that it wrote.

Revision A
----------

The layout is the same as the one of the working tree's runs
(``closure-1``): the DEF, the netlist and the committed views of the two
builds compare equal byte for byte (the GDS files differ only in the time
that KLayout writes into them). Verdict and figures::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rebuilt      3 of 3 items passed
    SIGNOFF PASS fdc: 29 passed; not applicable: lock, frozen, levels, faults, record
    figures: bench_mpixel_per_s=560.07 synth_cells=29783 die_area_um2=2.6363e+06 core_area_um2=2.5644e+06 cell_area_um2=5.8475e+05 wire_length_um=2.4341e+06 power_mw=77.848 period_ns=7.142 setup_slack_ns=0.71347 hold_slack_ns=0.066605

The lock check has nothing to compare outside the project's own shared
folder, and the record check writes instead of comparing under ``--record``.
The own scripts::

    clock check: func slow on extracted wires, 0 failures
    clock check: func fast on extracted wires, 0 failures
    clock check: shift slow on extracted wires, 0 failures
    clock check: shift fast on extracted wires, 0 failures
    latency: PASS, 522 cycles over 3 stripes (limit 524)
    scan: PASS, 8 chains, synchronizer flops held at 0 for 64 shift cycles and unknown in capture
    reset: PASS, resets of 57.0 and 128.0 ns from an unknown start
    floorplan targets: all passed

Revision B
----------

The ECO ran on the clean build's base and changed the same 38 cells, and
revision B's DEF and netlist equal those of the working tree. Verdict::

    SIGNOFF PASS fdc_eco: 30 passed; not applicable: lock, levels, faults, record

The own scripts on revision B passed as on revision A (clock check in four
scenes, scan shift through eight chains, four-state reset, latency 522).

Release runs
------------

Both configurations were then run with ``--release`` on the layouts of the
working tree, which equal the clean build's. The record that they compared
with was revision A's of the earlier session and revision B's written by a
``--record`` run of the same layout::

    SIGNOFF PASS fdc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS fdc_eco: 32 passed; not applicable: levels, faults

Each release run took 18 minutes.

An earlier clean run on commit 9a1b452 passed revision A in the same way and
failed revision B's rebuilt check on one item: the committed abstract of
revision B was older than the ECO that had moved ``met_tdata[20]``'s port
buffer, because make had not seen the abstract's new date. Commit 64ba777
gives that rule a recipe and commits the abstract that the clean build
writes.
