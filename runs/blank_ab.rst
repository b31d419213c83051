Release 1.4 by functional ECO of revisions A and B
==================================================

Release 1.4 clears the active ceiling at a metrology reset in revisions A
and B (interface, Output ceiling and Resets), by a functional ECO of each
revision's release 1.1 routed database (``make fdc14-eco-a`` and
``fdc14-eco-b``, notes in ``eco/blank_ab/README.rst``). The figures below
come from the edited layouts of commit 1b53e33's stage, which the later
commits up to the record leave unchanged, and the whole sign-off runs on
them with ``--record``.

.. image:: blank_ab-edit.png

The picture shows revision A around the edit, 477 x 344 um north-east of
the core's centre, with the 39 touched nets in green and the edited cells
highlighted: the cluster of bits 0 to 4 in the middle, bits 5 and 6 at the
bottom right and bit 7 at the top left. The long green wires are the
pending and active bits' nets to the output unit and the shared select
nets, which keep their routes but for their ends at the edit. Revision B's
edit is the same cell for cell.

The edit
--------

The patched RTL changes the next state of the eight ``u_cfg.active_ceiling``
registers and nothing else (``fdc14-reference`` finds exactly those eight
inputs changed). The planner read each revision's release 1.1 netlist and
found the same structure in both: 43 nets shared by all eight cones, of
which ``_01473_`` (run, the pixel side's view of the metrology reset) and
``_01478_`` (swap) give release 1.1's next state in every cone. Release
1.1's own ECO built bits 0, 2, 3, 5 and 6 as an ``sg13g2_a22oi_1`` with
inverted data terms, and bits 1, 4 and 7 as an ``sg13g2_a21oi_1`` whose hold
term is an ``sg13g2_nor2_1`` of the active bit and ``not hold``.

Edit per bit, the same in both revisions (``plan.rpt``, ``edit.rpt``;
places in um, distances Manhattan from the cell's centre to each load's):

=====  ==============================================  ===================================  ====================
Bit    Edit                                            Cell: place, distance to load        Removed
=====  ==============================================  ===================================  ====================
0      a22oi ``ceiling__26875_`` takes A2, B1 from     ``ceiling__26872_`` (1249.92,        ``ceiling__26871_``
       the registers' buffers; inverter moved          952.56), 20.9 to D                   (1243.68, 956.34)
       between gate and D
1      ``ceiling__26877_`` nor2_1 to o21ai_1 (not      (1232.16, 963.90), moved 14.82,      none
       hold, active, run copy ``_net_18``)             16.7 to the a21oi
2      as bit 0, ``ceiling__26881_``                   ``ceiling__26879_`` (1250.40,        ``ceiling__26880_``
                                                       963.90), 17.2 to D                   (1252.32, 952.56)
3      as bit 0, ``ceiling__26884_``                   ``ceiling__26882_`` (1239.36,        ``ceiling__26883_``
                                                       948.78), 35.6 to D                   (1253.76, 960.12)
4      ``ceiling__26886_`` nor2_1 to o21ai_1           (1259.52, 971.46), moved 15.78,      none
                                                       41.0 to the a21oi
5      as bit 0, ``ceiling__26890_``                   ``ceiling__26888_`` (1340.16,        ``ceiling__26889_``
                                                       805.14), 9.5 to D                    (1346.40, 805.14)
6      as bit 0, ``ceiling__26893_``                   ``ceiling__26892_`` (1333.92,        ``ceiling__26891_``
                                                       801.36), 25.4 to D                   (1341.60, 797.58)
7      ``ceiling__26895_`` nor2_1 to o21ai_1 (run      (924.48, 1081.08), moved 11.04,      none
       copy ``net10653``)                              19.2 to the a21oi
=====  ==============================================  ===================================  ====================

For the and-or-invert bits the planner found two edits with no new or
resized cell (either inverter may move) and one resize to
``sg13g2_a221oi_1``; it took the inverter whose new wires are shorter. For
the other three it found three resizes and took the narrowest
(``sg13g2_o21ai_1``, one site wider than the nor2). No new or resized cell
fits at its own place, so each goes to the nearest place over fill where no
other net's wire crosses it, and the fill there (five cells) is taken out;
18 fill cells fill the gaps after the route. No flop changes, so no clock
leaf, sink or chain changes.

Changed cells (``make fdc14-count-a``, ``-b``; ``cell_changes.py`` counts a
resized cell once, moved or not):

================================  ==========================  ==========================
Against                           Revision A                  Revision B
================================  ==========================  ==========================
release 1.1 (4% allowance)        8 of 37,541 (0.02%): 5      8 of 37,534 (0.02%): 5
                                  removed, 3 resized          removed, 3 resized
release 1.0's revision A          374 of 37,177 (1.01%)       408 of 37,177 (1.10%), pin
(cumulative)                      ceiling and blank           ECO, ceiling and blank
sign-off's ``eco_cell_share``     0.00029 (11: 5 removed,     0.00029 (the same)
                                  3 resized, the same 3
                                  counted as moved)
================================  ==========================  ==========================

The cumulative figure against release 1.0 is lower than release 1.1's (379
for A) because five of the removed inverters were release 1.1's own.

Trials
------

===============================  ================================================  ==============================================
Trial                            Result                                            Cause and next step
===============================  ================================================  ==============================================
Resized cells at the nearest     3 Metal2 shorts at the moved cells, between       fixed wires of other nets run over the fill
place over fill, touched nets'   ``_18561_`` and ``ceiling_isolation_net_61``,     where the wider cells went, across their pins;
wires removed and routed anew    ``_25862_`` and ``net10653``,                     the planner now takes the nearest place that
                                 ``u_cfg.active_ceiling[0]`` and                   no other net's wire crosses
                                 ``ceiling_isolation_net_18``; the stage failed
Places under no other wire,      route closed, 0 markers, wiring check pass; but   the long nets of the active and pending bits
touched wires removed            revision B's ``func`` setup at slow fell from     were routed anew and took tracks beside the
                                 +0.637 to +0.564 ns (flow's timing): the launch   ``pix_clk`` trunk: ``ceiling_isolation_net_59``
                                 clock of ``u_stripe_ctrl.row[2]`` came 28 ps      ran beside ``clknet_leaf_7_clock_band_south_net``
                                 later                                             (+41 fF coupling, +30 fF on the net) and
                                                                                   ``clock_trunk_2_net`` (+18 fF)
The same on revision B, every    the same route, the same coupling                 the wider spacing of fixed nets does not bind
clock net at two and at three                                                      the router's new wires; dropped
times the spacing during the
route
Touched nets keep their wires    route closed, 0 markers, 0 wiring faults, 0       kept (commit 1b53e33): the router goes on from
                                 antenna violations; clock nets gain 2.9 fF of     what is left of each wire, so the long nets
                                 coupling at most; setup +0.631 (B), +0.666 (A)    keep their routes
===============================  ================================================  ==============================================

The sign-off runs of the second trial's layouts were stopped for the kept
layouts after their equiv, antenna, routing and grid items (and revision
B's frozen item) had passed.

Frozen check and wiring
-----------------------

Sign-off's frozen check against each revision's release 1.1 final DEF, with
no ``except``::

    PASS  frozen       5 of 5 items passed      (both revisions)
    ports 0 changes, clock_tree 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added 0, cells_removed 5, cells_resized 3, cells_moved 3, nets_rerouted 39

The wiring check of release 1.3 against release 1.1's DEF, on both::

    touched layers: 39 nets differ, layers Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    touched layers: 0 special nets differ
    touched layers: PASS, only the edit's 39 nets differ

The 39 nets are the 29 whose connections changed or that reach a resized
cell, and the 10 that the edit left with no pin. ``make
fdc14-wiring-fails-a`` (and ``-b``) move one clock wire of the edited DEF by
a track, and the check then fails naming ``clknet_0__00580_``.

Timing
------

Sign-off's slack in ns, release 1.4 against release 1.1 (the whole runs of
``fdc_1_1`` and ``fdc_eco_1_1`` on the same release 1.1 layouts); revision B
at its ECO budgets:

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  A setup 1.4      B setup 1.4      A hold 1.4       B hold 1.4
               (1.1)            (1.1)            (1.1)            (1.1)
=====  ======  ===============  ===============  ===============  ===============
func   slow    +0.646 (+0.651)  +0.612 (+0.618)  +0.210 (+0.210)  +0.209 (+0.209)
func   typ     +1.902 (+1.902)  +1.906 (+1.906)  +0.125 (+0.125)  +0.124 (+0.124)
func   fast    +2.346 (+2.346)  +2.348 (+2.348)  +0.067 (+0.068)  +0.067 (+0.067)
shift  slow    +2.606 (+2.619)  +2.590 (+2.596)  +0.210 (+0.210)  +0.209 (+0.209)
shift  typ     +4.376 (+4.383)  +4.366 (+4.370)  +0.125 (+0.125)  +0.124 (+0.124)
shift  fast    +5.340 (+5.344)  +5.335 (+5.337)  +0.067 (+0.068)  +0.067 (+0.067)
=====  ======  ===============  ===============  ===============  ===============

The worst path of both revisions is release 1.1's, from
``u_stripe_ctrl.row[2]`` to ``u_cfg.pending_ceiling[3]``; it loses 5 and 6
ps where its net ``ceiling__01582_`` passes bit 7's edited cells (about
1 fF more coupling in the flow's extraction). The worst paths through
the edit, in the stage's timing on extracted wires (``edit_setup.rpt``,
``edit_hold.rpt``)::

    A: u_stripe_ctrl.state[1] to u_cfg.active_ceiling[2]   1.962   slack (MET)   func slow, setup
    B: u_stripe_ctrl.state[1] to u_cfg.active_ceiling[2]   1.946   slack (MET)   func slow, setup
    A: u_cfg.pending_ceiling[0] to u_cfg.active_ceiling[0]  0.292   slack (MET)   hold
    B: u_cfg.pending_ceiling[0] to u_cfg.active_ceiling[0]  0.295   slack (MET)   hold

Clock check (``make fdc14-clock-check-a``, ``-b``), both modes alike:

=========  ========  ======  ==================  ==================
Clock      Revision  Corner  Release 1.1,        Release 1.4,
                             insertion / skew    insertion / skew
=========  ========  ======  ==================  ==================
pix_clk    A         slow    1.873 / 0.485       1.873 / 0.485
pix_clk    A         fast    0.772 / 0.172       0.772 / 0.172
pix_clk    B         slow    1.875 / 0.485       1.875 / 0.484
pix_clk    B         fast    0.774 / 0.173       0.774 / 0.173
met_clk    A         slow    1.056 / 0.088       1.056 / 0.089
met_clk    B         slow    1.062 / 0.093       1.062 / 0.094
=========  ========  ======  ==================  ==================

Sign-off's clock figures are release 1.1's to the picosecond: mean
``pix_clk`` arrival 1.697 ns (A) and 1.701 ns (B) at slow, register skew
0.253 and 0.251 ns, port skew 0.115 and 0.116 ns.

Equivalence
-----------

=================================================  ============================================
Run                                                Result
=================================================  ============================================
Reference against the patched RTL (equivalence     EQUIVALENT, registers free from a reset,
checker, ``fdc14-reference-equivalence``)          266 s on 3 threads
Sign-off's equiv, each revision's unedited         fails on exactly the eight
release 1.1 database against the reference         ``u_cfg.active_ceiling`` next states, both
(``fdc14-equiv-unedited-a``, ``-b``)               revisions
Sign-off's equiv, the edited databases against     PASS, 6 of 6 items, every register's next
the reference                                      state, clock and reset proved, both
Sign-off's rtl, the edited netlists against the    PASS, 7 of 7 items (807 of 15,368 points of
patched RTL                                        the lane products on 20,000 random cycles)
Equivalence checker, each edited netlist against   EQUIVALENT for both, registers free from a
the patched RTL (``fdc14-equivalence-a``, ``-b``)  reset, 301 s and 305 s on 3 threads
=================================================  ============================================

The verdict lines are kept with the tools' log excerpts
(``tools/logs/release_1_4_equivalence.txt``).

Hand-off
--------

``make fdc14-handoff-a`` and ``-b`` write the database, GDS, abstract,
timing models at both corners (each corner in a session of its own),
netlist, SPEF at both corners, plain SDC for each mode and corner, the
pin-order file, the edit plan and the ECO script into
``build/fdc_1_4/eco/views`` and ``build/fdc_eco_1_4/eco/views``. The
abstracts against release 1.1's (``make fdc14-abstract-pins-a``, ``-b``)::

    $ diff <(tail -n +2 handoff/release_1_1/revision_a/fdc.lef) <(tail -n +2 handoff/release_1_4/revision_a/fdc.lef) | wc -l
    0
    (revision B: 0)

The plain SDC check passes at every mode and corner on both.

Sign-off
--------

The whole runs with ``--record`` on the kept layouts::

    PASS  frozen       5 of 5 items passed, 516 s
    PASS  equiv        6 of 6 items passed, 997 s
    PASS  slack        30 of 30 items passed, 1511 s
    PASS  drc          3 of 3 items passed, 2291 s
    SIGNOFF PASS fdc_1_4: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS fdc_eco_1_4: 31 passed; not applicable: levels, faults, record

Power on the workload is 78.2 mW (A) and 78.4 mW (B), as release 1.1's;
static drop 0.072% and 0.073% on the worse rail (VSS), against the same
feed points as release 1.1 (``signoff/fdc_power.toml``: 0.072% and 0.073%).
The bench gives 560.07 Mpixel/s at 7.142 ns and 522 cycles of latency;
coverage of the patched RTL 99.34% of lines and 98.86% of branches;
sign-off's mutants 30 of 30 and 17 of 20 control mutants, the three
survivors being release 1.1's.

Own scripts on both edited layouts (``make fdc14-scripts``): clock check
pass, plain SDC check pass, scan shift through all eight chains pass,
four-state reset pass with every active ceiling bit known (its failing
case, an edited netlist whose bit 0 has lost its next state, fails),
latency 522 cycles pass, cell count pass (and its failing case fails),
wiring check pass and its failing case fails, abstract equal to release
1.1's but for the header line, the planner refuses the edited database, the
stage refuses a plan whose connections the database lacks, and the
equivalence runs above. The floorplan check fails one item on both
revisions::

    FAIL  chain_balance          pixel chains differ by 10 flops at most

The pixel chains hold 504 to 514 flops. Release 1.1's ECO stitched its 24
new flops into the nearest pixel chains, which left them 10 flops apart
against the flow's bound of 2; release 1.1's own layouts fail the same item
(the check was not among release 1.1's scripts), and release 1.4 changes no
chain. The miss stays listed; rebalancing would change the chains that the
tester's patterns of release 1.1 use.
