Revision B
==========

Revision B of ``fdc`` takes the 35 metrology pins (``met_tvalid``,
``met_tlast``, ``met_tready`` and ``met_tdata[31:0]``) from the north pin gap
to the south pin gap, in the same order from west to east. Everything else
stays as revision A has it: the other pins, the outline, the macros, the
clock trees and the logic. No register is added to the metrology handshake.
Revision B is made by an ECO on revision A's routed database, not by a new
run of the flow, so that the layout changes as little as possible.

The south pin gap lies between kernel bank 0 and height tile 1 on its west
and kernel bank 1 on its east, in the same x range as the north pin gap. The
ECO finds its edges from the macros in the database. The pins take the north
pins' rule: Metal2, at most 4.8 um apart, on the track grid and centred in
the gap. With 35 pins that gives a pitch of 4.8 um, from 1061.28 to
1224.48 um on the present base.

What the ECO does
-----------------

``eco/scripts/eco.tcl`` reads the base with the flow's own ``load.tcl`` and
settings, and then

1. times the base at every mode and corner on freshly extracted wires
   (reports in ``base/``),
2. removes the fill and opens an incremental global route,
3. places the pins of the ``south`` line of ``eco/pins/fdc.pins`` and checks
   that every other pin still lies on the side that the file gives it,
4. moves each moved pin's port buffer beside its new place and removes the
   buffers that the flow had strung behind it toward the north edge, which
   would otherwise take the new route back up and down again
   (``eco/scripts/south_pins.tcl``),
5. reads revision B's constraints, removes the wires of the moved pins' nets
   and routes them globally from the new pins, so that the repair sees their
   new length, and repairs slew, load and fanout only if a moved pin's net
   breaks a limit, and setup or hold only if a path through a moved pin
   fails on the global routes,
6. legalizes with every unchanged cell locked, so that only new, resized and
   moved port buffers move, removes the wires of every net whose cells or connections
   changed, and ends the incremental global route,
7. routes in detail, checks antennas and the wiring, fills with
   ``sg13g2_fill_1`` to ``fill_8`` and connects the supplies,
8. writes the database, DEF, netlist and SPEF, and times revision B as the
   final stage does.

The repairs are held to what the move breaks because a repair works on the
whole design. An ungated ``repair_design`` added 6 buffers and resized 14
cells on nets that the move had not touched, and a hold repair started by a
moved path that only fell under the flow's 0.1 ns margin added 33 cells and
resized 4 across the base.

The router's own steps stand in ``tools/eco_hooks.tcl``, read through
``ECO_TOOL_HOOKS``. The wiring check fails the ECO if the detailed route
leaves more wiring faults than the base had.

Running it
----------

``eco/eco.mk`` is included by the top Makefile after ``flow/flow.mk``.

=====================  ==================================================
Target                 What it does
=====================  ==================================================
``eco``                Database, DEF, netlist, SPEF and GDS of revision B
                       in ``$(ECO_BUILD)`` (default ``build/eco``)
``eco-count``          Standard cells added, removed, resized or moved
                       against 4% of the base's placed standard cells
``eco-count-fails``    The same count on ``tests/cases/eco``, which must
                       fail
``eco-trial-route``    The base placement routed globally with the
                       metrology pins south, for overflow and slack
``eco-handoff``        Revision B's views, plain constraints and pin order
                       in ``$(ECO_BUILD)/views``
``eco-clock-check``    The clock check on revision B
=====================  ==================================================

The base is ``$(ECO_BASE)``, by default ``$(FDC_BUILD)/final/fdc.odb``, with
its DEF beside it. The ECO copies that DEF to ``$(ECO_BUILD)/start/fdc.def``,
the start against which the count and sign-off's frozen check compare. A
content stamp in ``$(ECO_BUILD)/stamps`` redoes the ECO only when a script,
setting, constraint or the base changes. For example::

    make eco eco-count ECO_BUILD=build/eco-dev ECO_BASE=build/eco-dev/base/fdc.odb

Sign-off of revision B is ``signoff/fdc_eco.toml``. It includes the
specification's locked limits of revision B, which are revision A's with the
ECO's port budgets in mode func: 3.6 ns input delay on ``pix_in_*``, 3.9 ns
output delay on ``pix_out_*`` and 8.0 ns on ``met_t*``, each the least that
the constraints may set. The configurations of revision B's later releases
(``fdc_eco_1_1``, ``fdc_eco_1_4``, ``fdc_eco_1_5``) include the same limits.
Macros, crossings and power feed points are revision A's. Its
``[frozen]`` table keeps ports, clock tree, logic, pins, pin order and
outline against the start DEF. The metrology pins are excepted, and so is
``scan_out[0]``, since the pin before it on the north edge is now
``met_rst_n`` although it stays in place. A goal holds the cells changed to
4% of the base's placed standard cells. The build folders are ``[vars]``, so
a run on another build gives ``-D eco_build=... -D synth=...``.

Cell count
----------

``eco/checks/cell_changes.py`` compares the components of the two DEFs by
name. A cell is resized when its master changes and moved when its place or
orientation changes. It leaves out fill and decap cells (``CORE SPACER``),
antenna diodes, taps and end caps, since they carry no logic and every fill
step places them anew, and macros, which are no standard cells. It prints
one line and exits 1 above the allowance, and 2 when it can't read an input.
On ``tests/cases/eco`` (200 standard cells, of which 12 moved, and 20 fill
cells moved as well) it fails as it should::

    cell_changes: added 0 removed 0 resized 0 moved 12 total 12 of 200 base cells (6.00%) allowance 8 (4%) FAIL

Figures
-------

The figures of revision B on the base of commit 9a1b452 are in the run
record Revision B by ECO, with the timing before and after per mode and
corner.

Plain constraints check
-----------------------

``make eco-handoff-sdc-check`` runs the check of the plain constraints (Layout
flow, section Plain constraints check) on revision B: ``$(ECO_DB)`` with the
plain SDC and SPEF of ``$(ECO_VIEWS)``, against revision B's own
``eco/constraints/MODE.sdc`` with ``flow/constraints/crossings.sdc``. It
writes ``$(ECO_BUILD)/checks/handoff_sdc/handoff_sdc.rpt`` and holds every
figure to the same limits. That section tables the differences of both
revisions.

Later revisions of the released databases live beside this folder: the
output ceiling of release 1.1 in ``eco/ceiling/`` and the blank of release
1.3, a metal-only ECO of the 160 MHz grade, in ``eco/blank/``.
