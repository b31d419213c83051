Closure of revision A
=====================

Revision A was reworked before its clock tree, macros and pixel pins are
frozen for the ECO: a fixed outline, a clock trunk built by script, a cure
for the spine channel's overflow, the metrology unit held at the core
centre, a flow that times both modes at both corners with sign-off's wire
capacitance, and plain hand-off constraints. The layout that the flow of
commit f5c4096 builds (``closure-base``; the flow is unchanged at 9a1b452) is
the base from which revision B starts. A whole
sign-off run of it in the working tree (``closure-1``) gave::

    PASS  slack        30 of 30 items passed, 120 s
    PASS  clocks       16 of 16 items passed, 202 s
    PASS  lvs          12 of 12 items passed, 646 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clean-checkout run of ``make signoff`` on the same commit is recorded in
Sign-off from a clean checkout.

Outline
-------

The floorplan now takes the outline of the freeze as fixed figures (4,219
sites by 335 rows), and the floorplan target check holds the core, the die
and the ratio to them::

    PASS  outline                core 2025.12 x 1266.30 um, die 2045.28 x 1288.98 um, fixed at 2025.12 x 1266.30 and 2045.28 x 1288.98

With the failing case's five rows fewer it prints ``FAIL  outline ... fixed
at 2025.12 x 1247.40 and 2045.28 x 1270.08``. Sign-off's die area is
2,636,325 um2, inside the locked goal of 2,630,000 to 2,640,000 um2.

Clock structure
---------------

The stock tree had been built from the pin, and the SRAM clock pins moved
onto its nets afterwards. The trunk is now placed by script (three
``sg13g2_buf_16`` stages down the metrology column and a tap per band), the
tree builder balances all registers through it, and the SRAMs get branches
of their own from the centre. The attempts, with extracted skew on the final
layout unless marked:

========================  ==============================================  ==================
Build                     Change                                          pix_clk skew, slow
========================  ==============================================  ==================
``trial1``                builder given only the tap and gated nets       1.64 ns, estimated
``trial6``                builder run from the pin through the kept       0.43 ns, one SRAM
                          trunk, SRAM lead 0.25 ns                        19 ps late at fast
``trial5``                a tap for each quarter of the core              0.71 ns, estimated
``trial8``                padding stops at a fast-corner lead             0.53 ns
``trial9``                padding also stops at a skew cap                0.44 ns, one SRAM
                                                                          18 ps late at fast
``trial11``               repeaters every 300 um on the SRAM branches     0.455 ns
``closure-base``          gates moved to their registers, lead 0.15 ns,   0.466 ns
                          repeaters every 150 um
``second-placement``      the same flow, placement seed 2                 0.618 ns
========================  ==============================================  ==================

The SRAM branches first had long wires, which count for more at the fast
corner than the cells of the register tree, so an SRAM that led its
registers by 0.25 ns at the slow corner lagged them by 19 ps at the fast
one. Repeaters make the branches follow the tree across the corners. The
lead also counts in full against skew, so it was cut from 0.25 to 0.15 ns.
The base's clock check::

    clock: func slow pix_clk, 3547 sinks (16 macro pins), insertion 1.847 ns (limit 3.00) ok, skew 0.466 ns (limit 0.60) ok
    clock: func fast pix_clk, 3547 sinks (16 macro pins), insertion 0.770 ns (limit 3.00) ok, skew 0.172 ns (limit 0.60) ok
    clock check: func fast on extracted wires, 0 failures

Both modes give the same figures. The second placement misses the target:
its tree builder left 0.30 ns between registers (the registers behind the
kernel write gate, which spread over both bands, came last), where its bound
is 0.15 ns, and neither a round of tree balancing with a bound of 0.1 ns nor
gates held at their place when their registers spread wide changed that. The
item stays pending: the base meets 0.5 ns at every corner and mode, the
second placement does not, and the skew budget of the specification is shown
only for the base, whose tree is frozen.

Spine channel
-------------

The global route of the old base ended 7 tracks over the adjusted capacity
at the channel's mouths. The congestion report put the overflow at the
corners where the routes between the bands turn into the channel: beside
LB1's read port, beside LB3's, and in the 18 um step that the shorter height
tile HT3 leaves beside LB0. Most of the nets there belong to the line
buffers' read data and the window's sums, which cross from band to band.

================  =============================================  ==========
Build             Change                                         Overflow
================  =============================================  ==========
old base          channel held to half density                   7 tracks
``trial1``        metrology region in the channel, no density    18
                  limit
``trial2``        height tiles in line with the line buffers'    37
                  pin edges
``trial4``        mouths held to 50% over 40 um                  2
``trial6``        the channel above and below the region and     1
                  the mouths held to 40%
``trial7``        mouths 60 um deep                              9
``t13``           aligned height tiles with the density limits   3
``ex``            the metrology region exclusive                 10
``closure-base``  as ``trial6``                                  1
================  =============================================  ==========

The base keeps one track over on one gcell edge, in HT3's step at the
channel's south-west corner, where HT3's address pins end. The detailed
route closes there with no marker. The trial route of the base placement
with revision B's pin order (``make eco-trial-route``, the port buffers moved
to the new pins as the ECO moves them) ends 4 tracks over on 4 edges, the
step again and three gcells on the TopMetal1 straps that cross the
metrology region. Neither is zero, so both stay pending with these figures.

Metrology unit
--------------

``u_met_decoder`` is held by an inclusive region of 180 x 160 um at the core
centre on the column. The placement picture by unit (``make
unit-picture``):

.. image:: closure-units.png

::

    unit: u_met_decoder cells 240 bbox 1049.3 601.0 1284.0 1251.2 centre 1178.3 706.6

All 64 of its registers and named cells stand in the region. The gates of
its bounding box outside the region are those that the picture gives the
unit by their fan-out, the metrology pins' port buffers beside the north pin
gap among them. The worst
``met_t*`` setup slack against the 8.0 ns budget is 5.160 ns from the north
pins of revision A and 4.050 ns from the south pins in the trial route
(global routes), both at the slow corner.

Flow against sign-off
---------------------

Every stage from the clock tree on now times ``func`` and ``shift`` at both
corners with sign-off's wire capacitance. Worst slack in ns on the base:

==========  ===========  ===========  ==========  ==========
Scene       Setup, flow  Setup,       Hold, flow  Hold,
                         sign-off                 sign-off
==========  ===========  ===========  ==========  ==========
func slow   0.694        0.713        0.191       0.208
func fast   2.342        2.362        0.042       0.067
shift slow  3.050        3.114        0.191       0.208
shift fast  5.480        5.492        0.042       0.067
==========  ===========  ===========  ==========  ==========

The flow's final stage reads within 0.07 ns of sign-off on every scene, and
on the safe side. Through the stages, setup at the slow corner read 0.612 ns
after repair on the placement, 0.483 ns on the global routes and 0.694 ns
extracted, and hold at the fast corner 0.100, 0.100 and 0.042 ns. So the
margins are set to 0.3 ns of setup on the placement, which covers the drop
to the global routes, 0.1 ns on the global routes, which read pessimistic,
and 0.1 ns of hold, which covers the 0.06 ns that routing takes. The shift
mode's hold at ``scan_in`` is now repaired by the flow, and the fixed delay
cells are gone.

The old margins of 0.6 and 0.5 ns (``m6``, the same flow otherwise) cost
7,539 um2 of cell area (0.5%) and 0.77 mW of vectorless power (1.0%) for
0.10 ns more setup slack. Margins of 0.15 and 0.05 ns (``trial10``, an
earlier clock step) read -1.35 ns on the global routes, where the repair
could not recover, and still ended at 0.50 ns extracted.

Hand-off constraints
--------------------

``make handoff`` writes ``fdc_MODE_CORNER.sdc`` in plain SDC from the routed
database, the port delays resolved against the mean register arrival of the
corner (1.641 ns for ``pix_clk`` and 0.937 ns for ``met_clk`` at the slow
corner). A check by hand on the previous layout timed each port group with
the block's constraints and with the plain ones: inputs read up to 0.083 ns
looser and outputs within 0.05 ns, because the block's constraints derate the
arrival at the reference register and credit the tree that a port register
shares with it.

Not run or not met
------------------

- Skew on the second placement, 0.618 ns (pending).
- Global-route overflow, 1 track on the base and 4 on the south trial
  (pending).
- The plain constraints were compared with the block's by hand once, on the
  previous layout; no test compares them.
