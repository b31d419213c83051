Release 1.3: output blanked after a metrology reset
===================================================

Release 1.1 kept the active ceiling at 255 after a metrology reset, so a
stripe started before the next complete stripe set was exposed with the
reset set's class 0 and whatever kernel word bank 0 held. Release 1.3 clears
the active ceiling at a metrology reset instead. Every output pixel is then
0 until a complete set becomes active at a stripe start, and that set lifts
the blank with its own ceiling. The interface document gives the behaviour
and the window near a reset (sections Resets and Output ceiling), and the
specification the cases (section Release 1.3).

Release 1.3 is made only for the 160 MHz grade, by a metal-only ECO of its
release 1.2 routed database with the grade's spare cells. Revisions A and B
of release 1.1 have no spares and do not carry the change.

The RTL patch
-------------

``blank.patch`` changes the reset value of ``u_cfg.active_ceiling`` from
255 to 0 and nothing else. It applies over release 1.1's patched RTL, and
``make blank-rtl`` writes the result to ``build/fdc_160_1_3/rtl``. ``rtl/``
stays release 1.0's and ``eco/ceiling/ceiling.patch`` release 1.1's. The
eight registers keep their names, so the edited netlist matches the patched
RTL register for register.

The metal-only edit
-------------------

In the grade's netlist each active ceiling bit takes its next state from an
``sg13g2_a22oi_1``. Its data terms are the pending and the active bit, each
through an inverter of its own, and its select terms are ``swap`` and
``not swap``, both gated by the reset. In reset both select terms are low,
so the gate gives 1, which is the old reset value of 255.

``scripts/metal_eco.tcl`` turns that into the new next state without a new
cell. For each register that matches ``u_cfg.active_ceiling[*]`` it finds
the gate on the D pin by query and checks that exactly two of its inputs
come from inverters of register outputs. It then takes those two inputs from
the register outputs themselves. The gate now gives the inverse of
``rst_n & (swap ? pending : active)``, which is 0 in reset, and a spare
inverter between the gate and the D pin restores the polarity.

The spare is the nearest free ``sg13g2_inv_1``, or an ``sg13g2_nand2_1`` or
``sg13g2_nor2_1`` with both inputs joined, counted by the wire from the gate
to the spare and on to the flop. Pairs are taken shortest first over all
eight registers. No spare flop is needed, so the clock tree and the scan
chains are as released. The 16 inverters that fed the data terms keep their
inputs and lose their only load.

The stage then

1. checks that every cell, fill included, keeps its master, place,
   orientation and status,
2. removes the wires of each net whose connections changed (52 nets: the
   eight new next states and the eight gate outputs that now feed the
   spares, the 16 register outputs and the 16 inverter outputs, and four
   tie nets of the spares) and routes them
   globally and in detail with every other wire in place,
3. checks antennas and the wiring against the start, and writes the
   database, DEF, netlist and SPEF at both corners, with the timing of the
   start and of the edit and the paths through the spares.

No repair runs, because a metal-only edit can add or resize no cell. The
start is ``build/fdc_160/final/fdc.odb``, which ``make blank-eco`` first
rebuilds from the committed files through the grade's own flow.

Running it
----------

``eco/blank/blank.mk`` is included by the top Makefile.

==============================  ====================================================
Target                          What it does
==============================  ====================================================
``blank-rtl``                   Patched copy of the RTL
``blank-synth``                 Synthesis of the patched copy with the grade's
                                settings, for the equivalence reference
``function-blank``              Release 1.3's bench on the patched RTL
``blank-eco``                   The grade's final database, then the metal-only edit
                                and its GDS in ``build/fdc_160_1_3/eco``
``blank-handoff``               Views, plain constraints, netlist and database
``blank-abstract-pins``         The abstract against release 1.2's, header aside
``blank-reference``             Equivalence reference: the grade's synthesized
                                netlist with the changed cones of the patched RTL's
                                synthesis (``eco/blank/equivalence.mk``)
``blank-equivalence``           The edited netlist against the patched RTL, by the
                                project's equivalence checker, registers paired
``blank-equiv-unedited``        Sign-off's equiv of release 1.2's database against
                                the reference, which must differ in exactly the
                                eight changed next states
``blank-scripts``               The three above with the reference's own proof, the
                                wiring check's failing case, the abstract's pins,
                                clock check, plain SDC check, floorplan check, scan
                                shift, four-state reset and its failing case, pixel
                                latency
``signoff-blank``               Sign-off of release 1.3 and its own scripts
==============================  ====================================================
