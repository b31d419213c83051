Integration notes
=================

``fdc`` is delivered as one hardened block in IHP SG13G2, closed flat with
its twelve SRAMs inside. The die is 2045.28 x 1288.98 um, with the long edges
north and south, and the core stands 10.08 um in from the east and west edges
and 11.34 um in from the north and south edges. The block draws nothing on
TopMetal2, which belongs to the top. Two revisions are delivered. Revision A
is the routed base, with the metrology stream on the north edge. Revision B
is made from it by an ECO that moves the 35 metrology pins to the south edge
in the same order, for the top's revised floorplan, and changes nothing else
that the top sees. The figures below come from the layouts of commit 9a1b452
(run records Closure of revision A and Revision B by ECO).

Pins
----

Signal pins sit on the die edge. Buses run from bit 0 upward, west and east
edges from south to north, the north edge from west to east.

=======================  =====  ======  ======================  =====
Pins, revision A         Edge   Layer   Position (um)           Pitch
=======================  =====  ======  ======================  =====
``pix_in_valid``,        west   Metal3  y 578.34 to 706.86      3.78
``pix_in_sos``,
``pix_in_eos``,
``pix_in_data[31:0]``
``pix_out_valid``,       east   Metal3  y 578.34 to 706.86      3.78
``pix_out_sos``,
``pix_out_eos``,
``pix_out_data[31:0]``
``scan_in[7:0]``,        north  Metal2  x 1048.32 to 1236.48    3.36
``scan_en``,
``scan_mode``,
``pix_rst_n``,
``pix_clk``,
``met_clk``,
``met_rst_n``,
``met_tvalid``,
``met_tlast``,
``met_tready``,
``met_tdata[31:0]``,
``scan_out[7:0]``
=======================  =====  ======  ======================  =====

The pixel streams face each other across the spine (the rasterizer on the
west, the formatter on the east), and every north pin stands in the
metrology column's pin gap, in the order of the table. ``pix_clk`` is at
x = 1085.28 um and ``met_clk`` at x = 1088.64 um. The order of revision A is
``flow/pins/fdc.pins``.

In revision B the metrology stream stands in the south pin gap, the same x
range as the north one, and every other pin keeps its place:

=======================  =====  ======  ======================  =====
Pins, revision B         Edge   Layer   Position (um)           Pitch
=======================  =====  ======  ======================  =====
``met_tvalid``,          south  Metal2  x 1061.28 to 1224.48    4.80
``met_tlast``,
``met_tready``,
``met_tdata[31:0]``
=======================  =====  ======  ======================  =====

The remaining 22 north pins stay where revision A has them, with gaps where
the stream's pins were. The order of revision B is ``eco/pins/fdc.pins``,
and the abstract of each revision holds every pin's shape.

Supplies
--------

``VDD`` and ``VSS`` are TopMetal1 straps, 5 um wide, running north to south
over the whole core. The two nets alternate every 37.8 um, so each net has a
strap every 75.6 um (``VDD`` at x = 61.48 + k x 75.6 um). Every strap is a
block pin, and the top should join each one from TopMetal2.

The static drop analysis assumes that the top runs TopMetal2 straps east to
west over the block, ``VDD`` and ``VSS`` alternating, each net every 151.2 um
(``VDD`` at y = 37.8 um + k x 151.2 um, ``VSS`` 75.6 um above it), and feeds
each net at the crossings of its own straps with the block's pins (243
points for ``VDD``, 216 for ``VSS``). At the workload's power the block then
drops 0.70 mV on ``VDD`` and 0.85 mV on ``VSS`` (0.07% of 1.2 V, sign-off
run of revision A). The 2% limit of each rail is divided between the levels:
the block takes under 0.1%, so the top's grid and package may take up to
1.9% down to the block's pins. A top with a coarser strap pitch than the one
assumed here must add the difference to the block's figure.

Clocks and port budgets
-----------------------

Both clocks enter on the north edge, in both revisions, and are buffered
inside the block: ``pix_clk`` on a trunk down the metrology column to the
core centre, where it branches to the register trees and the SRAMs. The
top's tree must allow for the block's insertion delay, measured on the
extracted layout by ``flow/checks/clock_tree.tcl``:

=========  ========  ======  =============  =====  =============
Clock      Revision  Corner  Insertion, ns  Skew,  SRAM ahead,
                                            ns     ns
=========  ========  ======  =============  =====  =============
pix_clk    A         slow    1.847          0.466  0.06 to 0.24
pix_clk    A         fast    0.770          0.172  0.02 to 0.09
pix_clk    B         slow    1.854          0.468  0.06 to 0.24
pix_clk    B         fast    0.772          0.173  0.02 to 0.09
met_clk    A         slow    1.038          0.040
met_clk    A         fast    0.438          0.015
met_clk    B         slow    1.054          0.089
met_clk    B         fast    0.423          0.028
=========  ========  ======  =============  =====  =============

Skew counts every register and SRAM clock pin, and each SRAM is clocked
ahead of the registers that launch into it. The mean arrival of the
registers, which the port budgets count from, is 1.64 ns for ``pix_clk`` and
0.94 ns for ``met_clk`` at the slow corner, and 0.69 ns and 0.38 ns at the
fast one.

Port budgets count from that mean arrival, so the top's delay outside a port
is taken against it, not against the clock pin. Every port is timed with an
``sg13g2_buf_4`` driver and a 30 fF load. Both revisions carry the same
budgets:

================================  ====================  ====================
Ports                             Mode func             Mode shift (20 ns)
================================  ====================  ====================
``pix_in_*``, on ``pix_clk``      3.6 ns input delay    8.0 ns
``pix_out_*``, on ``pix_clk``     3.9 ns output delay   8.0 ns
``met_t*``, on ``met_clk``        8.0 ns in and out     8.0 ns
``pix_rst_n``, ``met_rst_n``      asynchronous, 7.0 ns  held high by the
                                  to the synchronizers  tester, constant in
                                                        the constraints
``scan_in``, ``scan_out``         bounded at 7.0 ns     8.0 ns
================================  ====================  ====================

These are the ECO's figures. Revision A is held to them as well, rather than
to the specification's own 2.9 ns on the pixel ports and 7.2 ns on the
metrology stream, so that the ECO needs no cell change for the budgets. The
metrology unit sits at the core centre, so the stream meets 8.0 ns from
either edge: its worst setup slack is 5.16 ns from the north pins of
revision A and 4.39 ns from the south pins of revision B at the slow corner.

Hand-off views
--------------

``make handoff`` writes revision A's views into ``build/fdc/views`` and
``make eco-handoff`` revision B's into ``build/eco/views``:

=============================  ==============================================
File                           Contents
=============================  ==============================================
``fdc.odb``                    Routed database
``fdc.gds``                    Layout, the kit's cell and SRAM layouts merged
``fdc.lef``                    Abstract: pins, obstructions over every used
                               layer
``fdc_slow.lib``               Timing model at 1.08 V, 125 C
``fdc_fast.lib``               Timing model at 1.32 V, -40 C
``fdc.v``                      Routed netlist, without fill cells
``fdc_slow.spef``,             Extracted parasitics of each corner
``fdc_fast.spef``
``fdc_MODE_CORNER.sdc``        Plain constraints of ``func`` and ``shift`` at
                               the slow and the fast corner
``fdc.pins``                   The revision's pin-order file
=============================  ==============================================

Each timing model is written in a session with only its own corner loaded,
and from constraints without the driving cells of the inputs, so that the
clock-to-output and the hold checks of the fast model are the fast corner's
own. Each SPEF is the kit's extraction with the capacitance of its corner
(1.12 times nominal at the slow corner, 0.88 at the fast one), as sign-off
extracts. The abstracts and timing models of both revisions are also
committed under ``handoff/``. Figures of the SRAMs rest on the kit's Liberty
views.

The plain constraints need no script: every port delay there is a number,
taken against the clock at its port. The block's constraints count each
budget from a register's clock arrival, which the derates make late for some
checks and early for others, so the plain file gives every port a late and
an early delay. An input's ``-max`` delay is the budget plus the late mean
register arrival of that corner, and its ``-min`` delay the budget plus the
early one. An output's ``-max`` delay is the budget less the early arrival,
and its ``-min`` delay the budget less the late one. Timed flat against the
block's own tree, they give the block's slack from every input to within
0.1 ps. To the outputs they are pessimistic by the clock reconvergence credit
that the block takes on the tree shared by the launching register and its
reference register, which a port delay can't carry. That is at most
103.5 ps at the slow corner (revision B, on ``pix_out_*``) and 39.0 ps at the
fast one.

Release 1.1
-----------

Release 1.1 adds the output ceiling (interface, Output ceiling) to both
revisions by a functional ECO on their release 1.0 databases. The top sees
no change of pins, outline, supplies, clocks or budgets, and the tables
above hold for it. Its views are committed under ``handoff/release_1_1``,
and ``make ceiling-handoff-a`` and ``ceiling-handoff-b`` write them, with
the plain constraints, into ``build/ceiling/a/views`` and
``build/ceiling/b/views``.

The metrology unit must know that type 0x06 is now the CEILING packet: a
release 1.0 unit that sends type 0x06 as an unused code sets a ceiling in
release 1.1. A stream without CEILING packets gives release 1.0's output.

The clock tree is release 1.0's with 24 more flops on existing ``pix_clk``
leaves, and the insertion delay moves by less than 0.03 ns:

=========  ========  ======  =============  =====
Clock      Revision  Corner  Insertion, ns  Skew,
                                            ns
=========  ========  ======  =============  =====
pix_clk    A         slow    1.873          0.485
pix_clk    A         fast    0.772          0.172
pix_clk    B         slow    1.875          0.485
pix_clk    B         fast    0.774          0.173
met_clk    A         slow    1.056          0.088
met_clk    A         fast    0.423          0.027
met_clk    B         slow    1.062          0.093
met_clk    B         fast    0.425          0.029
=========  ========  ======  =============  =====

The figures are the clock check's on the layouts of the release 1.1 run
record, which also gives the timing and cell counts against release 1.0.

160 MHz grade
-------------

The 160 MHz grade takes revision B's place in a top that clocks
``pix_clk`` at 6.25 ns (640 Mpixel/s). Its function, cycle timing and
latency are release 1.1's, and its outline, pins, pin order, supplies and
power grid are revision B's, so it drops into revision B's floorplan with
no change there. Its pin-order file is revision B's, unchanged. Its views
are committed under ``handoff/grade_160``, and ``make grade-handoff`` writes
them with the plain constraints into ``build/fdc_160/views``.

What differs from revision B:

- Clock. The grade has a tree of its own, built for 6.25 ns. The mean
  arrival of the registers, which the plain constraints count the port
  budgets from, is 1.50 ns
  for ``pix_clk`` and 1.13 ns for ``met_clk`` at the slow corner, and
  0.62 ns and 0.47 ns at the fast one (revision B: 1.65, 0.94, 0.69 and
  0.38 ns). Insertion is 1.717 and 0.694 ns for ``pix_clk``, skew 0.503 and
  0.204 ns, and each SRAM leads the registers that launch into it by 0.101
  to 0.280 ns at the slow corner.
- Budgets. The port budgets are revision B's absolute figures (3.6 ns in,
  3.9 ns out, 8.0 ns on the metrology stream), so the block keeps 2.45 ns of
  the pixel period in and 2.15 ns out after the 0.2 ns uncertainty. The resets and the scan ports are
  bounded at 6.0 ns, and the crossings too, since the FIFO's read pointer
  can step on consecutive 6.25 ns cycles.
- Timing models. ``fdc_slow.lib`` and ``fdc_fast.lib`` of the grade carry
  its own arcs and clock-to-output times and must replace revision B's; the
  plain constraints of the grade (``fdc_func_slow.sdc`` and the rest) give
  ``pix_clk`` at 6.25 ns.
- Power. The bench's workload takes 87.5 mW at 160 MHz, against 78.4 mW
  for revision B of release 1.1 at 140 MHz (sign-off's figures).
- Spare cells. 368 cells under ``spare_`` (23 scan flops, 230 gates and 115
  tie cells, specification, Spare cells) stand in the lanes', the control
  and the output regions for metal-only fixes. They have no pins at the
  block's edge and change nothing at the top.

Release 1.3
-----------

Release 1.3 is the 160 MHz grade with the output blanked after a metrology
reset (interface, Output ceiling and Resets). It replaces release 1.2 in the
same top with nothing changed at the pins. Its views are committed under
``handoff/release_1_3``, and ``make blank-handoff`` writes them with the
plain constraints, the netlist, the database, the GDS and the pin-order file
into ``build/fdc_160_1_3/eco/views``.

What changes for the top:

- Pins and views. The outline, every pin shape, the pin order and the
  supply pins are release 1.2's. The abstract equals release 1.2's but for
  its header line (``make blank-abstract-pins``), and the pin-order file is
  revision B's, unchanged. The figures of the timing models differ from release
  1.2's by 4.7 ps at most at the slow corner and 1.6 ps at the fast one.
- Behaviour. From a metrology reset, power-up included, every output pixel
  is 0 until the first complete stripe set becomes active at a stripe start,
  and that set lifts the blank with its own ceiling. A metrology unit that
  sends a complete set before the first stripe sees no difference. A pixel
  reset alone changes nothing here.
- Masks. The edit is metal-only. It rewires 52 signal nets on Metal1 to
  Metal5 and Via1 to Via4, so those nine masks change, and every base layer,
  Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 1.2's. No
  supply wire changes.
- Spares. Eight spare inverters are in use (two in each of the clusters
  ``spare_output_0``, ``spare_output_1``, ``spare_control_5`` and
  ``spare_lane1_0``). 222 spare gates, the 115 tie cells and all 23 spare
  flops are left for later fixes.
- Clock and timing. The clock tree is release 1.2's, cell for cell and wire
  for wire, and its insertion, skew and mean arrivals are unchanged, so the
  plain constraints give the same port budgets.

Release 1.4
-----------

Release 1.4 is revisions A and B with the output blanked after a metrology
reset, release 1.3's behaviour at 140 MHz (interface, Output ceiling and
Resets). Each revision replaces its release 1.1 in the same top with nothing
changed at the pins. Its views are committed under
``handoff/release_1_4/revision_a`` and ``revision_b``, and ``make
fdc14-handoff-a`` and ``fdc14-handoff-b`` write them with the plain
constraints, the netlist, the database, the GDS, the pin-order file, the
edit plan and the ECO script into ``build/fdc_1_4/eco/views`` and
``build/fdc_eco_1_4/eco/views``.

What changes for the top:

- Pins and views. The outline, every pin shape, the pin order and the
  supply pins are release 1.1's. Each abstract equals its release 1.1 one
  but for the header line (``make fdc14-abstract-pins-a`` and ``-b``), and
  the pin-order files are unchanged (``flow/pins/fdc.pins`` for A,
  ``eco/pins/fdc.pins`` for B).
- Behaviour. From a metrology reset, power-up included, every output pixel
  is 0 until the first complete stripe set becomes active at a stripe start,
  and that set lifts the blank with its own ceiling. A metrology unit that
  sends a complete set before the first stripe sees no difference. A pixel
  reset alone changes nothing here. Releases 1.0 and 1.1 of these revisions
  do not blank.
- Cells and masks. The edit is a functional ECO: in each revision three
  ``sg13g2_nor2_1`` become ``sg13g2_o21ai_1`` at new places over fill, five
  inverters are removed, and five more rewired; no cell is added and no flop
  changes. So the base layers change at those eight cells and the refilled
  gaps, and the 39 touched signal nets change Metal1 to Metal5 and Via1 to
  Via4. TopMetal1, TopVia2 and TopMetal2 are release 1.1's, and no supply
  wire changes.
- Clock and timing. The clock tree is release 1.1's, cell for cell and wire
  for wire. The touched nets kept their routes but near the edit, so the
  coupling to clock wires changes by 3 fF at most, and insertion and skew
  are release 1.1's (run record of release 1.4). The plain constraints give
  the same port budgets.

Release 1.5
-----------

Release 1.5 is revisions A and B of release 1.4 with the seven pixel scan
chains re-stitched to 507 or 508 flops each (specification, Release 1.5).
Each revision replaces its release 1.4 in the same top:

- Pins and function. Nothing changes at the pins: ports, positions, layers,
  pin order and abstract are release 1.4's (the abstract differs in its
  header line only). The function is release 1.4's, blank included.
- Scan. The chains keep their ports (``scan_in[i]`` to ``scan_out[i]``) and
  clocks, and chain 7 (``met_clk``) keeps its 649 flops in their order. The
  pixel chains 0 to 6 now hold 507, 508, 508, 508, 508, 508 and 508 flops
  (504, 504, 505, 506, 510, 512 and 514 in releases 1.1 to 1.4), in a new
  order: 31 flops moved between chains. The shift depth stays 649 cycles,
  set by chain 7. Test patterns are generated from the chain file of the
  hand-off, ``fdc.chains``: one line per chain with its ports, clock, length
  and whether it inverts, then its flops in order from ``scan_in``, written
  by the scan trace of the hand-off netlist that the scan shift simulation
  ran through all eight chains. Patterns of releases 1.1 to 1.4 do not
  apply to release 1.5.
- Cells and masks. No cell is added, removed, resized or moved, so the base
  layers are release 1.4's. The changed scan nets (93 in each revision)
  change Metal1 to Metal5 and Via1 to Via4; no supply or clock wire
  changes, and TopMetal1 and above are release 1.4's.
- Clock and timing. The clock tree is release 1.4's, cell for cell and wire
  for wire; the new links add coupling to some clock nets (5 fF at most,
  run record of release 1.5), and ``pix_clk`` insertion and skew at the
  slow corner stay release 1.4's. The plain constraints give the same port
  budgets.

Its views are committed under ``handoff/release_1_5/revision_a`` and
``revision_b``, and ``make fdc15-handoff-a`` and ``fdc15-handoff-b`` write
them with the plain constraints, the netlist, the database, the GDS, the
pin-order file, the chain file, the plan report and the ECO script into
``build/fdc_1_5/eco/views`` and ``build/fdc_eco_1_5/eco/views``.

Routing over the block
----------------------

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid, so the top must route nothing on those layers over the die. TopMetal2
is free for the top, and the top owns it. Metal fill and the density rules
were not checked on the block: the block's GDS has cell fill only, and the
top must fill every layer, the block's area included, and check density on
the whole chip. Where the top's TopMetal2 lines are wider than 5 um and
run side by side for more than 50 um, they need 5 um of space between them
(rule TM2.bR of the kit), power straps and rings included.
