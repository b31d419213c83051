Release 1.4: the blank in revisions A and B
===========================================

Release 1.3 blanks the output of the 160 MHz grade after a metrology reset,
power-up included, so that no stripe is exposed with the unreset kernel
word. Release 1.4 brings the same change to revisions A and B, the 140 MHz
parts, by a functional ECO of each revision's release 1.1 routed database.
They have no spare cells. The interface document gives the behaviour
(sections Output ceiling and Resets), the specification the edit (section
Release 1.4), and the run record of release 1.4 the figures.

RTL and bench
-------------

The RTL is release 1.3's exactly: release 1.1's patched RTL with
``eco/blank/blank.patch`` over it. ``make fdc14-rtl`` writes it to
``build/fdc_1_4/rtl`` and ``make fdc14-synth`` synthesizes it there with
release 1.0's script, settings and constraints at 7.142 ns, apart from the
grade's build. ``design.json`` is release 1.4's design file: ``pix_clk`` at
7.142 ns, both bench defines (``FDC_CEILING``, ``FDC_BLANK``) and the base's
constraints, so the bench's blank and ceiling cases and its workload run at
140 MHz (``make function-fdc14``).

The edit
--------

Release 1.1's ceiling cells came from that release's own functional ECO, so
the eight active ceiling registers' next-state logic is read from each
start database, not assumed. ``scripts/plan_edit.py`` reads the netlist and
DEF written from the start and

1. traces the cone in front of each ``u_cfg.active_ceiling[*]`` D pin, and
   finds among the nets that all eight cones share the pair (run, swap) over
   which every cone reads only its own pending and active bit and gives
   release 1.1's next state, ``not run or (swap ? pending : active)``, on
   all 16 values;
2. tries edits of each cone, each checked on all 16 values against the new
   next state ``run and (swap ? pending : active)``:

   - with no new or resized cell, the gate on the D pin takes its data terms
     from the registers ahead of their inverters, one of those inverters
     moves between the gate and the D pin, and an inverter left with no load
     is removed;
   - with one resized cell, each gate that only this cone reads is given
     every combinational master of drive 1, its inputs drawn from its own
     inputs, the bit's registers and the nets that carry run, swap or their
     complements, within the library's fanout limit of 8;

3. takes the edit with the fewest new or resized cells, then the fewest
   removed, then one that fits at its place over fill, then the least added
   width and the shortest new connections;
4. places each resized cell at the nearest origin where it stands over fill
   alone and under no wire of a net that keeps its route, and names the
   fill cells to take out there.

It writes the plan as Tcl (``plan.tcl``) and a report per bit
(``plan.rpt``). ``scripts/functional_eco.tcl`` then, on the start database:

1. checks every connection that the plan names, before any change;
2. rewires, resizes (the cell is made again under its own name), places,
   takes out the named fill and removes cells left with no load, and drops
   nets left with no pin;
3. checks that every other logic cell keeps its master and place and that
   no cell was added;
4. routes each net whose connections changed or that reaches a resized
   cell, globally and in detail, with every other wire fixed. The touched
   nets keep their wires and the router goes on from what is left of them,
   so a long net keeps its route and only its ends near the edit change;
5. fails on any router marker or new wiring fault, checks antennas, fills
   the gaps, checks the placement and the supply connections;
6. writes the database, DEF, netlist and SPEF at both corners, with the
   timing of the start and of the edit, the paths through the edited cells
   and ``edit.rpt`` (each edited cell, its place and its distance to each
   load).

The wiring check of release 1.3 (``eco/blank/scripts/touched_layers.py``)
then compares the edited DEF with release 1.1's: only the edit's nets may
differ, and no special net.

No repair runs: the next-state paths start at the reset synchronizer, the
stripe controller and the pending ceiling, and keep their slack.

Running it
----------

``blank_ab.mk`` is included by the top Makefile. Targets per revision end
in ``-a`` or ``-b``.

================================  ====================================================
Target                            What it does
================================  ====================================================
``fdc14-rtl``, ``fdc14-synth``    Patched RTL and its synthesis at 7.142 ns
``function-fdc14``                The bench at 140 MHz on the patched RTL
``fdc14-eco-a``, ``-b``           Release 1.1's database of the revision, then the edit
``fdc14-handoff-a``, ``-b``       Views of the edited layout, one session per corner,
                                  netlist, GDS, database, pin order, plan and ECO
                                  script, plain SDC per mode and corner
``fdc14-reference``               Release 1.1's reference with the eight cones of the
                                  patched RTL's synthesis
``fdc14-reference-equivalence``   The reference against the patched RTL
``fdc14-equivalence-a``, ``-b``   The edited netlist against the patched RTL
                                  (``FDC14_EQUIV_REGISTERS=paired`` pairs registers)
``fdc14-equiv-unedited-a``, ``-b``  Sign-off's equiv of release 1.1's database against
                                  the reference must fail on the eight next states only
``fdc14-count-a``, ``-b``         Cells changed against release 1.1 (4%) and against
                                  release 1.0's revision A
``fdc14-wiring-fails-a``, ``-b``  The wiring check fails on a copy with one clock wire
                                  moved
``fdc14-scripts-a``, ``-b``       Every own script on the edited layout
``signoff-fdc14``                 Both revisions' sign-off runs and scripts
================================  ====================================================

The edit's build folders are ``build/fdc_1_4/eco`` (revision A) and
``build/fdc_eco_1_4/eco`` (revision B), each with the start's DEF and netlist
in ``start/``. Sign-off configurations: ``signoff/fdc_1_4.toml`` and
``signoff/fdc_eco_1_4.toml``.
