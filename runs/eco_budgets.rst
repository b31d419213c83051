Revision B's port budgets in sign-off
=====================================

Revision B's four sign-off configurations (``fdc_eco``, ``fdc_eco_1_1``,
``fdc_eco_1_4``, ``fdc_eco_1_5``) include the specification's limits of
revision B from commit 7bf7cde on: revision A's limits with the ECO's port
budgets in mode func, ``pix_in_*`` 3.6 ns input delay, ``pix_out_*`` 3.9 ns
output delay and ``met_t*`` 8.0 ns in and out. Sign-off holds a port to a
``-max`` of at least the limit's figure, so a constraint of revision B that
set revision A's 2.9 / 2.9 / 7.2 ns used to pass; it now fails. No layout,
ECO, metal or constraint changed: the runs below are on revision B's
layouts rebuilt from committed files.

.. image:: eco-layout.png

The picture is revision B's routed layout of release 1.0 (run record
Revision B by ECO), the metrology pins on the south edge; the later
releases of revision B keep its outline, pins and clock tree.

The check fails on revision A's budgets
---------------------------------------

A copy of ``eco/constraints/func.sdc`` in the build folder, not committed,
with only the four ``-max`` figures set to revision A's::

    sed -e 's/-max 3\.6 \[get_ports {pix_in/-max 2.9 [get_ports {pix_in/' \
        -e 's/-max 3\.9 \[get_ports {pix_out/-max 2.9 [get_ports {pix_out/' \
        -e 's/-max 8\.0 \[get_ports {met_t/-max 7.2 [get_ports {met_t/' \
        -e 's/-max 8\.0 \[get_ports met_tready/-max 7.2 [get_ports met_tready/' \
        eco/constraints/func.sdc > build/bites/func.sdc

and a copy of ``signoff/fdc_eco.toml`` whose mode func reads it
(``build/bites/fdc_eco.toml``). ``signoff run build/bites/fdc_eco.toml
--only timing -j 3`` on revision B's release 1.0 layout at commit 7bf7cde
(exit 1)::

    FAIL  sdc          19 of 21 items passed, 169 s
            fail input_delay/func: met_tdata[0], met_tdata[10], met_tdata[11] and 31 more: [0, 7.2] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 8); pix_in_data[0], pix_in_data[10], pix_in_data[11] and 32 more: [0, 2.9] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.6)
            fail output_delay/func: met_tready: [0, 7.2] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 8); pix_out_data[0], pix_out_data[10], pix_out_data[11] and 32 more: [0, 2.9] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.9)
    SIGNOFF FAIL fdc_eco (not signed off): 7 passed; failed: sdc; not run: lock, design, ...

The same copy with the configuration including revision A's limits, as
every revision B configuration did before 7bf7cde (exit 0)::

    PASS  sdc          21 of 21 items passed, 170 s
    SIGNOFF PARTIAL fdc_eco (not signed off): 8 passed; not run: lock, design, ...

Every other timing item passed in both runs (parasitics, electrical,
corners, slack, clocks, constrained, exceptions).

Whole sign-off of revision B
----------------------------

The machine was new, with an empty build folder. At commit 7bf7cde,
``make -j4 signoff-eco-run signoff-ceiling-run-b signoff-fdc14-run-b
signoff-fdc15-run-b SIGNOFF_FLAGS="-j 3"`` rebuilt the base layout, the pin
ECO and the ECOs of releases 1.1, 1.4 and 1.5 of revision B from committed
files and ran the whole sign-off of each configuration (release 1.4's by its
own target): make exit 0 in 50 minutes.

::

    SIGNOFF PASS fdc_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fdc_eco_1_1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fdc_eco_1_4: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fdc_eco_1_5: 32 passed; not applicable: levels, faults

In each, the sdc check passed ``input_delay/func`` and ``output_delay/func``
at 3 corners against the new limits, the record check passed with 0
figures unlisted and every figure equal to ``runs/signoff.csv`` (so no
``--record`` was needed), and the rebuilt check found the committed
abstract and both Liberty views of each hand-off equal to the ones just
written, so the layouts are the ones that shipped. Setup and hold figures
are unchanged: ``fdc_eco`` +0.711 / +0.067 ns, ``fdc_eco_1_1`` +0.618 /
+0.067, ``fdc_eco_1_4`` +0.612 / +0.067, ``fdc_eco_1_5`` +0.613 / +0.067.

Port slacks
-----------

``make port-slacks-b`` (``tests/ports/port_slacks.py``) reads the
per-endpoint slack rows that each run's timing check wrote and gives the
worst slack of the paths from or to each port group in mode func. A row is
one endpoint's worst path; the pixel inputs and outputs and the metrology
output have one endpoint per port and all appear, and of the metrology
inputs the 552 endpoints (setup) and 358 to 414 (hold) whose worst path
starts at a metrology pin. The script fails on a missing file, an unparsed
row (a copy with one corrupted row: exit 1) or a group with no row (a copy
without ``met_tready``: exit 1).

Setup / hold slack in ns at the ECO's budgets:

===========  ======  ==============  ==============  ==============  ==============
Layout       Corner  ``pix_in_*``    ``pix_out_*``   ``met_t*`` in   ``met_tready``
===========  ======  ==============  ==============  ==============  ==============
1.0          slow    +1.622 / 0.378  +1.177 / 0.567  +4.329 / 0.317  +4.916 / 1.796
1.0          typ     +2.338 / 0.197  +1.931 / 0.317  +5.712 / 0.197  +6.146 / 1.018
1.0          fast    +2.731 / 0.102  +2.362 / 0.179  +6.509 / 0.121  +6.782 / 0.607
1.1          slow    +1.624 / 0.380  +1.134 / 0.571  +3.980 / 0.309  +4.869 / 1.804
1.1          typ     +2.339 / 0.198  +1.906 / 0.319  +5.528 / 0.194  +6.122 / 1.023
1.1          fast    +2.731 / 0.103  +2.348 / 0.180  +6.401 / 0.119  +6.767 / 0.609
1.4          slow    +1.624 / 0.380  +1.134 / 0.571  +3.981 / 0.308  +4.868 / 1.805
1.4          typ     +2.339 / 0.198  +1.906 / 0.319  +5.528 / 0.194  +6.121 / 1.024
1.4          fast    +2.731 / 0.103  +2.348 / 0.180  +6.402 / 0.119  +6.767 / 0.610
1.5          slow    +1.626 / 0.381  +1.135 / 0.571  +3.989 / 0.303  +4.861 / 1.812
1.5          typ     +2.340 / 0.198  +1.907 / 0.319  +5.533 / 0.191  +6.117 / 1.028
1.5          fast    +2.732 / 0.103  +2.348 / 0.180  +6.404 / 0.117  +6.765 / 0.612
===========  ======  ==============  ==============  ==============  ==============

The worst setup paths are ``pix_in_valid`` to ``u_stripe_ctrl.in_valid``,
``u_pixel_out.pix_out_data[21]`` to its pin, ``met_tdata[25]`` to
``u_met_decoder.words_left[0]`` and ``u_cdc_fifo.write_gray[1]`` to
``met_tready``. Every budget of revision B holds on every layout, so no
item goes to the pending list.

Release bars
------------

``signoff run signoff/fdc_eco_1_5.toml --release -j 3`` at commit a4b1a3a
(these records, with the limits of 7bf7cde) on the same layout::

    PASS  sdc          21 of 21 items passed, 1284 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdc_eco_1_5: 32 passed; not applicable: levels, faults

Landing check: ``.ci/run`` on a clean clone of a4b1a3a with an empty HOME,
exit 0 in 10 minutes.

Clean clone
-----------

A fresh clone of commit 0119a30 (these records and the README) with an
empty build folder ran ``make -j4 signoff SIGNOFF_FLAGS="-j 3"`` on an
otherwise quiet machine: make exit 0 in 122 minutes, every own script
passing (``own scripts: make exit 0``)::

    SIGNOFF PASS fdc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS fdc_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_160: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_1_1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_160_1_3: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_eco_1_1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_1_5: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS fdc_eco_1_5: 31 passed; not applicable: lock, levels, faults

The lock is not applicable outside the project's folder. The clone's DEFs of
the base, revision B's pin ECO, its release 1.1 and its release 1.5 (and
release 1.5's netlist) are byte for byte those of the runs above, its
checkout stayed clean, and its ``fdc_eco_1_5`` port slacks equal the table's.
``fdc_eco_1_4`` is not in ``make signoff`` (release 1.4 is superseded); it
ran above by its own target.
