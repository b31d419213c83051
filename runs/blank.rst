Release 1.3 by metal-only ECO
=============================

Release 1.3 clears the active ceiling at a metrology reset (interface,
Output ceiling and Resets) and is made on the 160 MHz grade's routed database
of release 1.2 by rewiring and spare cells alone (``make blank-eco``, notes in
``eco/blank/README.rst``). The figures below come from the edited layout of
commit c04fc3a and the whole sign-off run on it with ``--record``.

.. image:: blank-edit.png

The picture shows the area of the edit, 380 x 190 um east of the core's
centre, with the 52 rewired nets in green and the cells on them. The eight
spare inverters are the highlighted cells in four clusters. The long wires
to the south-west are the pending ceiling registers' outputs, which now
reach the next-state gates directly.

The edit
--------

The patched RTL changes the next state of the eight ``u_cfg.active_ceiling``
registers and nothing else (``blank-reference`` finds exactly those eight
inputs changed). In the grade's netlist each bit's next state comes from an
``sg13g2_a22oi_1`` with the pending and active bits inverted on its data
inputs. The stage takes those two inputs from the registers directly and
puts a spare inverter between the gate and the D pin:

==========================  ==================  ================  ==========  ==========
Register                    Gate                Spare             To gate,    To flop,
                                                                  um          um
==========================  ==================  ================  ==========  ==========
``active_ceiling[0]``       ``_27642_``         spare_output_0_u6    48.8        49.2
``active_ceiling[1]``       ``_27646_``         spare_output_1_u5   183.7       173.9
``active_ceiling[2]``       ``_27649_``         spare_control_5_u5  136.6       152.6
``active_ceiling[3]``       ``_27652_``         spare_lane1_0_u5    165.5       147.1
``active_ceiling[4]``       ``_27655_``         spare_output_0_u5    57.9        61.1
``active_ceiling[5]``       ``_27658_``         spare_output_1_u6   192.7       182.8
``active_ceiling[6]``       ``_27661_``         spare_control_5_u6  131.7       149.6
``active_ceiling[7]``       ``_27664_``         spare_lane1_0_u6    177.4       166.1
==========================  ==================  ================  ==========  ==========

Distances are Manhattan, centre to centre. Every spare is an
``sg13g2_inv_1``. No spare flop is used, so no cell joins a clock leaf or a
scan chain. After the edit 222 spare gates, the 115 tie cells and all 23
spare flops are free (floorplan check: ``in use 0 flops and 8 gates, unused
23 flops and 222 gates``).

Trials
------

==============================  ================================================  ===============================================
Trial                           Result                                            Cause and next step
==============================  ================================================  ===============================================
Nearest inverting spare, two-   route closed; 8 spares, six of them in            the router moved a 7.6 um Metal2 wire of
input gates with joined inputs  ``spare_output_0``; 54 nets changed               ``clknet_leaf_56_clock_band_south_net`` to
allowed, router free                                                              Metal4 and a segment of ``u_window.center[11]``
                                                                                  to reach the crowded spares' pins
Same, every other net held      the same two nets moved                           the router ignores dont touch when it rips up
dont touch during the route                                                       neighbours
Same, every other net's wire    1 Metal1 spacing marker between ``_01837_`` and   six joined two-input spares side by side leave
fixed during the route          ``_01849_`` at the spares; the stage now fails    their pins no way out with the wires around them
                                there                                             fixed
Inverters only, every other     route closed, 0 markers; exactly the 52 edited    kept (commit c04fc3a)
wire fixed                      nets changed
==============================  ================================================  ===============================================

A partial sign-off run on the first trial's layout passed every check that
had ended (frozen, rtl, slack, electrical, routing, lvs, ir among them)
before it was stopped for the next trial.

Frozen check and layers
-----------------------

Sign-off's frozen check against release 1.2's final DEF::

    PASS  frozen       6 of 6 items passed, 245 s
    base_layers 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 52

The stage's own wiring check (``scripts/touched_layers.py``) compares the
routes of every net of the two DEFs::

    touched layers: 52 nets differ, layers Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    touched layers: 0 special nets differ
    touched layers: PASS, only the edit's 52 nets differ

So the edit changes the masks of Metal1 to Metal5 and Via1 to Via4, and no
supply wire. ``make blank-touched-layers-fails`` moves one clock wire of the
edited DEF by a track, and the check then fails naming that net.

Timing
------

Sign-off's slack in ns, release 1.3 against release 1.2 (``fdc_160``, the
release clone of 37b63a7):

=====  ======  =============  =============  =============  =============
Mode   Corner  Setup, 1.3     Setup, 1.2     Hold, 1.3      Hold, 1.2
=====  ======  =============  =============  =============  =============
func   slow    +0.330         +0.330         +0.308         +0.308
func   typ     +1.587         +1.587         +0.201         +0.201
func   fast    +1.799         +1.799         +0.099         +0.099
shift  slow    +2.214         +2.230         +0.308         +0.308
shift  typ     +3.720         +3.729         +0.201         +0.201
shift  fast    +4.540         +4.545         +0.099         +0.099
=====  ======  =============  =============  =============  =============

The worst paths through the spares, in the stage's timing on extracted
wires (``edit_setup.rpt``, ``edit_hold.rpt``)::

    Startpoint: u_cmd_reset_sync.held$_DFF_P_
    Endpoint: u_cfg.active_ceiling[1]$_SDFFE_PP1P_
    ...  _27646_/Y (sg13g2_a22oi_1) 6.292, spare_output_1_u5/Y (sg13g2_inv_1) 6.702
                                         0.366   slack (MET)      func slow, setup
    Startpoint: u_cfg.active_ceiling[0]$_SDFFE_PP1P_
    Endpoint: u_cfg.active_ceiling[0]$_SDFFE_PP1P_
                         0.317   slack (MET)                       hold

The paths into the eight registers start at the reset synchronizer of the
command path and run through its scan bypass mux and the select terms. The
spare inverter and its wire add 0.41 ns to the furthest, which leaves
0.366 ns. Hold through the edit is 0.317 ns at its worst. The grade's worst
paths are elsewhere and keep their slack. Only shift mode at the slow corner
moves, by 16 ps, on a scan path past the rerouted nets.

Clock check (``make blank-clock-check``): ``pix_clk`` insertion 1.717 and
0.694 ns, skew 0.503 and 0.204 ns, register spread 0.236 and 0.090 ns at the
slow and fast corners, the same as release 1.2's.

Equivalence
-----------

=================================================  ============================================
Run                                                Result
=================================================  ============================================
Reference against the patched RTL (equivalence     EQUIVALENT, 237 s
checker, ``blank-reference-equivalence``)
Sign-off's equiv, release 1.2's unedited database  fails on exactly the eight
against the reference (``blank-equiv-unedited``)   ``u_cfg.active_ceiling`` next states
Sign-off's equiv, the edited database against the  PASS, 6 of 6 items, 132 s
reference
Sign-off's rtl, the edited netlist against the     PASS, 804 of 15,368 points on 20,000 random
patched RTL                                        cycles (lane products), as for release 1.2
Equivalence checker, the edited netlist against    no answer within the budget with registers
the patched RTL, registers free from a reset       free (1,429 s and 1,346 s, with the grade's
                                                   and the patched RTL's synthesis hints)
The same, registers paired one to one with copied  EQUIVALENT, 23 s
clock gates allowed (``blank-equivalence``)
=================================================  ============================================

The free-register claim is the one that release 1.1's edited netlists pass
under. On the edited grade the checker leaves the clock gates that the tree
copies per band unmatched and finds no relation between the registers in
time. Release 1.2's own routed netlist was never run through the checker,
so it is not known to behave otherwise. A third try with clock gates
taken as enables was stopped at 960 s with no answer. The paired claim
compares every register's next state from any state, with each copy of a
clock gate standing for the reference's gate, and is the stronger of the
two for registers; the verdict lines are kept with the tools' log excerpts
(``tools/logs/release_1_3_equivalence.txt``).

Hand-off
--------

``make blank-handoff`` writes the database, GDS, abstract, timing models at
both corners (each corner in a session of its own), netlist, SPEF at both
corners, plain SDC for each mode and corner and the pin-order file into
``build/fdc_160_1_3/eco/views``. The abstract against release 1.2's::

    $ diff handoff/grade_160/fdc.lef handoff/release_1_3/fdc.lef
    1c1
    < # fdc, revision B at 160 MHz: abstract, written by make views
    ---
    > # fdc, revision B at 160 MHz of release 1.3: abstract, written by make views

The pin-order file is revision B's, unchanged. The timing models' figures
differ from release 1.2's by 4.7 ps at most at the slow corner and 1.6 ps at
the fast one. The plain SDC check passes at every mode and corner.

Sign-off
--------

The whole run with ``--record`` on the layout of commit c04fc3a::

    PASS  frozen       6 of 6 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  slack        30 of 30 items passed, 111 s
    PASS  drc          3 of 3 items passed, 1871 s
    SIGNOFF PASS fdc_160_1_3: 31 passed; not applicable: levels, faults, record

Power on the workload is 87.4 mW (release 1.2: 87.5 mW), static drop
0.08%, and the bench gives 640.0 Mpixel/s and 522 cycles of latency.

Own scripts on the edited layout (``make blank-scripts``): clock check
pass, plain SDC check pass, floorplan check pass with the spares in use
counted apart, scan shift through all eight chains pass, four-state reset
pass with every active ceiling bit known (and its failing case, an edited
netlist whose bit 0 has lost its next state, fails), latency 522 cycles
pass, wiring check pass and its failing case fails, abstract equal to
release 1.2's but for the header line.

Not checked: density and fill (the top's, as for every release), and a
second placement, which a metal-only revision cannot have.
