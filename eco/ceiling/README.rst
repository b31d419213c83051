Release 1.1: output ceiling
===========================

Release 1.1 adds a dose ceiling per stripe: a CEILING packet (type 0x06)
sets an 8-bit ceiling in the pending stripe set, the swap copies it to the
active set, and every output pixel of a stripe is clamped to the ceiling
that was active at the stripe's start. The interface document gives the
packet, the registers and the cases. The change is made by a functional ECO
on both revisions of release 1.0, so that their layouts, clock trees, pins
and constraints stay as released.

The RTL patch
-------------

``rtl/`` stays release 1.0's frozen RTL. ``ceiling.patch`` holds the change,
and ``make ceiling-rtl`` applies it to a copy in
``$(CEILING_BUILD)/rtl`` (default ``build/ceiling/rtl``). The testbench,
coverage, mutants and sign-off of release 1.1 read that copy
(``eco/ceiling/design.json``).

==================  ==========================================================
File                Change
==================  ==========================================================
``fdc_pkg.sv``      packet type ``PACKET_CEILING`` (0x06) and command kind
                    ``CMD_CEILING`` (6)
``met_decoder.sv``  CEILING has a capacity of one payload word, as FOCAL has
``cfg.sv``          pending ceiling (reset 255) loaded by a CEILING command;
                    active ceiling (reset 255) loaded at the swap
``pixel_out.sv``    the beat ceiling register, loaded from the active
                    ceiling in each output beat's completion cycle, and the
                    clamp of every lane in the output register
``fdc.sv``          the active ceiling and the completion event wired to
                    ``pixel_out``
==================  ==========================================================

The patch keeps the command FIFO's width, since the command kind already has
three bits. The active ceiling loads on the free clock with an enable and not
on the active set's gated clock, because the leaves below that clock gate
have no room for eight more flops in the released tree and the ECO adds no
clock buffer. The beat ceiling register sits in the output unit, so the
clamp reads it without a long wire. Why one register per stripe is enough,
rather than a copy that travels with each beat, is shown in the
specification (section Output ceiling).

The functional ECO
------------------

No tool computes a functional patch, so ``scripts/patch_cones.py`` derives
it from two netlists that the flow's own synthesis script writes with the
same settings: release 1.0's (``$(FDC_BUILD)/synth/fdc.v``) and the patched
RTL's (``$(CEILING_BUILD)/synth/fdc.v``, ``make ceiling-synth``).

1. Registers are paired by name. A register input has changed when its
   logic cone computes another function of the cone's boundary (registers,
   ports, macro and clock gate pins) on 2,048 random patterns. Synthesis
   restructures unchanged logic from one run to the next, so cones are
   compared by function and not by structure.
2. The patch is the new registers, the changed register inputs, and the
   gates of their cones in the new netlist. A cone stops at a net of the
   revision's database that has the same function, or its complement, which
   is then taken through an inverter. Those functions come from the
   database's own netlist, because the flow's repairs rewire inverters and
   buffers: a gate that keeps its synthesized name there need not drive the
   function that it drives in the synthesized netlist. A first ECO that
   trusted the names gave six registers a wrong next state, which sign-off's
   equivalence check found.
3. The script refuses a patch that removes a register, changes a macro or
   clock gate input, or changes an output port's cone.

On the 1.1 RTL it finds 24 new registers (``u_cfg.pending_ceiling``,
``u_cfg.active_ceiling``, ``u_pixel_out.beat_ceiling``), 33 changed inputs
(``u_met_decoder.words_left[0]`` and the 32 bits of
``u_pixel_out.pix_out_data``) and about 220 gates to copy.

``scripts/functional_eco.tcl`` then edits the revision's routed database:

1. times the start at every mode and corner on extracted wires
   (``base/``),
2. adds the registers as scan flops and the gates, under a ``ceiling_``
   prefix, and connects the changed pins,
3. places each new gate at the mean of the registers that it feeds and each
   new flop beside the cells on the deeper side of its logic,
4. connects each new flop to the nearest leaf net of ``pix_clk`` that clocks
   flops alone and has room under the leaf fanout of 8, and moves the flop
   among that leaf's sinks,
5. takes each input from the buffered copy of its signal that lies nearest,
   and gives a start net a ``sg13g2_buf_4`` beside its driver where its new
   loads lie more than 100 um away, so that the start's own paths keep
   their wire,
6. removes the gates that no longer drive anything,
7. stitches each new flop into the chain of its nearest ``pix_clk`` scan
   flop, just ahead of it,
8. legalizes the new cells with every other cell locked,
9. routes the changed nets globally and repairs slew, load, fanout, setup
   and hold with every net and cell off the patch held (dont touch),
10. legalizes the repair's cells, routes in detail, checks antennas and the
    wiring, fills, and writes the database, DEF, netlist and SPEF.

The stage then runs ``scripts/check_patch.py``, which evaluates every
register, macro and clock gate input and every output port of the edited
netlist and of the patched RTL's synthesized netlist on 10,240 random
patterns of their cone boundaries, at densities of ones from 0.1 to 0.9, and
fails the stage where one differs. It stands ahead of sign-off's
equivalence proof and takes about half a minute. ``make
ceiling-check-patch-fails`` runs it on release 1.0's own netlist, which must
fail with the output register's new flops missing and its data inputs
changed.

Revision B's ECO runs the same script on revision B's routed database with
revision B's constraints, and not the pin move on a patched revision A,
because each release 1.1 revision is then counted and frozen against its
own released database, and the pin move's repairs need not be redone.

Running it
----------

``eco/ceiling/ceiling.mk`` is included by the top Makefile.

===============================  ==================================================
Target                           What it does
===============================  ==================================================
``ceiling-rtl``                  Patched copy of the RTL
``ceiling-synth``                Synthesis of the patched copy
``ceiling-eco-a``, ``-b``        Functional ECO of revision A or B, with its GDS,
                                 in ``$(CEILING_BUILD)/a`` or ``/b``
``ceiling-count-a``, ``-b``      Standard cells added, removed, resized or moved
                                 against that revision's release 1.0 database, at
                                 most 4% of its placed standard cells
``ceiling-handoff-a``, ``-b``    Views, plain constraints and netlist
``ceiling-scripts-a``, ``-b``    Count, clock check, scan shift, four-state reset
                                 and pixel latency
``signoff-ceiling``              Sign-off of both revisions and their own scripts
===============================  ==================================================
