Tozeur-FDC specification
========================

Tozeur-FDC is the focus-map dose compensator of a laser direct-write exposure
head. It sits between the rasterizer on the west and the mirror-array
formatter on the east, and sharpens each gray pixel against the measured
height of the substrate. Every pixel gets a height by bilinear interpolation
of a metrology grid, the height minus the focal plane selects one of 64 focus
classes, and the class selects a radially symmetric 5x5 deconvolution kernel
that is applied to the pixel's neighbourhood. The block is ``fdc``, built in
IHP SG13G2 at 140 MHz and closed flat as one level with twelve SRAM macros.

What the block does at its ports, cycle by cycle, is in the interface
document (Tozeur-FDC interface). This document covers how it is built: the
units, the pipeline, the memories, the clocks and resets, the floorplan and
the budgets.

Size parameter
--------------

``LANES`` is the number of pixels per clock. A row is always 256 beats.

==================================  ==============  ==============
Item                                LANES = 4       LANES = 3
==================================  ==============  ==============
Row width                           1,024 pixels    768 pixels
Pixel bus                           32 bits         24 bits
Throughput at 140 MHz               560 Mpixel/s    420 Mpixel/s
Kernel SRAMs, 256x64 single port    4               3
Line buffers, 256x32 two port       4               4
Height tiles, 256x16 single port    4               4
==================================  ==============  ==============

``LANES`` is 4, the planned value, which the specification's throughput of
560 Mpixel/s needs. The run records give the cell counts of the first
synthesis on which the choice was checked.

Units
-----

=================  ======  ===================================================================
Unit               Clock   Contents
=================  ======  ===================================================================
``stripe_ctrl``    pix     input register, stripe state (idle, stripe, flush), beat and row
                           counters, completion events and the 513-cycle flush
``line_buffer``    pix     four 256x32 two-port SRAMs in rotation, read ahead of the events
``window``         pix     5 rows by 10 columns of pixels, edge replication, the six
                           symmetric pre-add sums for each lane
``height_store``   pix     four 256x16 SRAMs as two banks of an upper and a lower grid row
``classifier``     pix     bilinear height, defocus, scale, round and clamp to a class, run
                           ahead of the events
``kernel_store``   pix     one 256x64 SRAM per lane, reads for the lanes and writes from cfg
``lane``           pix     six multiplies, sum, round and clamp, one per lane
``met_decoder``    met     AXI4-Stream slave, header decode, kernel word assembly
``cdc_fifo``       both    8 commands in flip-flops, Gray pointers through two-flop
                           synchronizers
``cfg``            pix     pending and active stripe sets and the write scheduler
=================  ======  ===================================================================

Pipeline and latency
--------------------

Output beat (r, c) needs input pixels up to two rows down and two columns to
the east, which belong to beat (r+2, c+1). We call the cycle in which that
beat is on the input pins the completion cycle. The last column of a row needs
nothing from the next beat, because the east edge is replicated, so its
completion cycle is simply the cycle after beat (r+2, 255). This keeps the
last beat of each row on time when the rasterizer leaves idle cycles between
rows.

From the completion cycle the beat takes nine stages:

=====  ==================================================  =====================
Stage  Work                                                Unit
=====  ==================================================  =====================
1      input register at the west pins                     ``stripe_ctrl``
2      window register, kernel SRAM address registers      ``window``, ``kernel_store``
3      pre-add sums, kernel SRAM read                      ``window``, ``kernel_store``
4      transport to the far lanes, coefficient capture     ``lane``, ``kernel_store``
5      six multiplies                                      ``lane``
6      sum of six products                                 ``lane``
7      round and clamp                                     ``lane``
8      transport to the east                               ``lane``
9      ceiling clamp (release 1.1), output register at     ``pixel_out``
       the east pins
=====  ==================================================  =====================

With a continuous stream, beat (r+2, c+1) comes 2 x 256 + 1 = 513 cycles
after beat (r, c), so the latency from pin to pin is 513 + 9 = 522 cycles.
The formatter allows two rows plus 12 cycles, 524, so 2 cycles are left.
The latency with idle cycles is given in the interface document, Output timing
and latency.

The front end (stages 1 and 2, the line buffers and the classifier) moves on
completion events, one per output beat. The lanes (stages 3 to 9) run every
cycle with a valid bit beside the data. Each lane's kernel address is set up
with the window register, so the coefficients and the pixels stay aligned
across idle cycles and after the last beat of a stripe (plan review R2).

Line-buffer data and heights depend only on the position of the output beat,
which is known ahead. They are read a few events ahead of use and wait in
small queues, so the SRAM reads and the classifier's multiplies take extra
register stages at no cost in latency. The classifier runs at most 16 events
ahead.

Flush
~~~~~

After the eos beat the block makes 2 x 256 + 1 = 513 completion events, one a
cycle, which stand in for the two rows below the stripe and the east edge of
the last row. A flush of only 512 would never complete the last beat and its
``pix_out_eos`` (plan review R1). The next stripe may start in the 513th
cycle after the eos beat, where its first event merges with the last flush
event.

Window
~~~~~~

Output beat ``c`` of ``LANES`` pixels needs columns ``4c - 2`` to
``4c + 5``, which are the last two pixels of beat ``c - 1``, beat ``c`` and
the first two of beat ``c + 1``. Because the window shifts one beat at a time,
it stores 2 + 4 + 4 = 10 columns, ``2 * LANES + 2`` in general, and not the 8
that one output needs (plan review R9). Edge replication clamps rows to the
stripe and columns to the row.

Memories
--------

The macros are the kit's ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (236.8 x
118.8 um), ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.5 x 118.8 um) and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.8 x 137.0 um), together about
0.87 mm2. All their pins are on one long edge and they block Metal1 to
Metal4. Each stands behind a wrapper that ties the BIST inputs off and the
delay selects ``A_DLY`` and ``B_DLY`` to 1.

The read data appears 5.0 to 5.6 ns after the clock edge at the slow corner,
the two-port macro being the slowest. Of the 7.142 ns period, the 5% late
derate, the 0.2 ns setup uncertainty and a scan flop's setup of about 0.4 ns
leave about 0.9 ns, so every SRAM output is captured by a flop right at the
macro with no logic before it. Enable and write-enable pins are driven
straight from flip-flops with a synchronous reset, so that no reset moves
them between clock edges.

The hold requirement on SRAM inputs is up to 1.16 ns at the slow corner and
0.44 ns at the fast one. To avoid about 1,200 delay cells, each macro's clock
pin must arrive no later than the flops that launch into it, and preferably
about 0.15 ns earlier, as the clock tree sets it, which also helps the read
path. The skew limit of
0.6 ns counts every clock sink, macros included.

Kernel store
~~~~~~~~~~~~

Each lane has its own copy of the four banks of 64 kernels, because every lane
may need a different kernel in every cycle. A kernel write goes to all copies
in one cycle in which no lane reads. Reads happen for every output beat, so
writes find free cycles only in the first 513 events of a stripe, in idle
cycles and between stripes. A 64-kernel reload needs 129 metrology words, or
289 pixel cycles, which fits in the first 513 events of a stripe (plan review
R3 and the second review's first case).

Clocks, resets and modes
------------------------

==========  =================  ===================================
Clock       Mode ``func``      Mode ``shift``
==========  =================  ===================================
pix_clk     7.142 ns           20 ns
met_clk     16 ns, async       20 ns, no path between the domains
==========  =================  ===================================

Uncertainty is 0.2 ns for setup and 50 ps for hold in both modes, with 5%
derates on cells and nets, early and late. In ``shift`` the tester drives both
clocks and holds ``scan_en`` and ``scan_mode`` at 1. In ``func`` both are 0.
Seven scan chains are on ``pix_clk`` and chain 7 is on ``met_clk``, so no
chain mixes clocks and no lockup latch is needed.

Each reset is taken through two flip-flops of its clock on both edges and then
acts synchronously. An asynchronous assertion could otherwise clear some flops
of a running domain between edges while their neighbours still sample the old
state, which loses a command or moves an SRAM address inside its hold window
(second review, second case). The cost is that a reset needs its clock to run.
``pix_rst_n`` resets the pixel datapath only. ``met_rst_n`` resets the command
path, including its pixel-clock part (FIFO read side and ``cfg``), which takes
the reset through a synchronizer of its own in ``pix_clk``. A pixel reset alone
therefore loses no metrology command (plan review R5). In ``scan_mode`` every
reset synchronizer is bypassed, the cross-domain copy included, so that all
resets come from pins that the tester holds inactive during shift (plan review
R6).

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper with ``scan_en`` on the
test enable. They gate the front end by completion event, the lanes' stages by
valid, and the configuration and write-data registers by write. Each gate's
enable also opens while its domain is in reset, so the synchronous reset
reaches the registers behind it.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must be held for 8 cycles of its own clock: 3 cycles for the
synchronizer to assert, one edge for the deepest register to clear, and 4
cycles of margin. For ``met_rst_n`` the pixel-clock copy asserts within 3 pixel
cycles, well inside the 8 metrology cycles, so both sides of the FIFO are in
reset together for at least 5 metrology cycles.

Floorplan
---------

The die is a 1.6:1 rectangle with its long edges north and south. The
outline was fixed at the RTL freeze, where 54% starting utilization (the
standard-cell area of the scan-inserted netlist plus the macro area, over the
core area) gave a core of 4,219 sites by 335 rows, 2025.12 x 1266.30 um, and a
die of 2045.28 x 1288.98 um (2.636 mm2). The floorplan takes these figures as
they stand, and the floorplan target check holds the die, the core and the
ratio to them.

The macros stand in three rows. The kernel banks and two height tiles form
rows N and S on the core's north and south edges, and the line buffers with
the other two height tiles form a spine in the middle, back to back. Macros
are placed only in R0 and MX, so their pins always face a logic band. Between
the rows lie two logic bands, N and S. The input registers sit at the west
end of the spine and the output registers at its east end, where both bands
meet. The placer puts the window, which feeds all four lanes, in band S next
to the channel, and the classifier, the FIFO and ``cfg`` in band N west of
the column, and it spreads the lanes over both bands as the window's buses
pull them (run record Closure of revision A shows the placement by unit).

::

          north pin gap: met_t*, clocks, resets, scan_*
   +-----------------------------------------------------------------+
   | KB2 (R0)          | HT0 | pin gap |          KB3 (R0)            |  row N
   |   lane 2 (band N)     classifier, metrology unit    lane 3       |
   |win| LB2 (MX)      | HT2 | channel | LB3 (MX)             | out |  |  spine
   |   | LB0 (R0)      | HT3 | channel | LB1 (R0)             |     |  |
   |   lane 0 (band S)     FIFO read side, cfg           lane 1       |
   | KB0 (MX)          | HT1 | pin gap |          KB1 (MX)            |  row S
   +-----------------------------------------------------------------+

The pin gaps in rows N and S and the channel in the spine line up as one
metrology column, and the metrology unit (``met_decoder``) sits on it halfway
between the north and south edges, so its paths are about equally long
whether its pins are on the north edge or, after the planned ECO, on the
south edge. An inclusive region of 180 x 160 um at the core centre holds its
registers and their input logic there. Only Metal5 crosses the macros, so
vertical routes use the gaps, which get soft blockages to keep logic out of
their mouths. The north pin gap holds 57 pins and is at least 150 um wide.

Every bus between the bands crosses the spine, most of them in the channel:
the read data of the north-facing line buffers on its way to the window, and
the window's sums on their way to the lanes of band N. The routes turn at the
channel's mouths, next to the read ports of LB1 and LB3 and in the step that
the shorter height tile HT3 leaves beside LB0, and that is where the global
route ran short of tracks. The channel above and below the metrology region,
and 40 um into each band round both mouths, is therefore held to 40% cell
density, so that the cells leave the turning routes their tracks. The region
itself carries no density limit, because the detailed placer reads such a
limit as a blockage for the region's members.

Power grid
----------

Metal1 rails feed the rows. TopMetal1 straps run north to south over the whole
core and are the block's supply pins, which the top reaches from TopMetal2.
Metal5 straps run east to west over each macro row to catch the SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and climb to TopMetal1. No
signal or supply is drawn on TopMetal2. The static drop limit is 2% on each
rail, with the supply fed where the top's TopMetal2 straps cross the
TopMetal1 pins, at the pitch that the integration notes state.

Clock tree
----------

``pix_clk`` enters in the north pin gap and runs down the metrology column to
the core centre on a placed trunk of three ``sg13g2_buf_16`` stages, at most
300 um apart. At the centre the trunk feeds one tap for each logic band,
placed on the column halfway up the band, and one branch buffer for each
macro row. Every clock gate is first moved to the centre of the registers
that it clocks, because the placer puts a gate beside the logic of its
enable, which for a line buffer's read slots lies across the spine from the
registers. The tree builder then grows the register trees below the two
taps, with leaves of at most eight sinks, and it balances every register and
clock gate of both bands, the branches behind the gates included, through
the trunk. The trunk and the taps are kept as they are placed (design review
C1).

The SRAM clock pins are held off the clock while the builder runs. Each SRAM
then gets an ``sg13g2_buf_8`` beside its clock pins, fed from its row's
branch buffer through repeaters at most 150 um apart, so that the branch is
made of cells like the register tree and follows it across the corners. The
SRAM inputs need up to 1.16 ns of hold at the slow corner. A lead of the SRAM
clock on the registers that launch into it takes part of that off the hold
buffers, but it counts in full against the skew limit, so the lead is kept
small. Each SRAM buffer gets buffers in front of it until it leads the
earliest launching register by about 0.15 ns at the slow corner, unless its
lead on the latest register would then pass 0.40 ns or its lead at the fast
corner fall under 0.09 ns, all on estimated wires. An SRAM clock must never
arrive after the registers that launch into it. ``met_clk`` serves only the
metrology unit and the write side of the FIFO, and gets the builder's own
tree from its pin. Insertion delay stays at or below 3.0 ns and skew at or
below 0.6 ns, in both modes at every corner.

Skew is measured over the registers and the SRAM clock pins of each clock,
midway between the early and the late arrival, so the SRAM lead is part of
it. The budget of 0.5 ns keeps 0.1 ns of the 0.6 ns limit for the ECO and for
the spread between placements:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Share
     - Budget
     - Set by
   * - Register spread
     - 0.25 ns
     - the tree builder, bound to 0.15 ns on its own estimate, with the gated branches and the far ends of the bands
   * - SRAM lead on the registers
     - 0.20 ns
     - the branch step's lead of 0.15 ns on the earliest launching register, which routing moves by up to 0.05 ns
   * - Routing and extraction
     - 0.05 ns
     - the final layout against the tree step
   * - Total
     - 0.50 ns
     -
   * - Reserve to the limit
     - 0.10 ns
     - the ECO and the spread between placements

On the base layout the extracted skew is 0.466 ns at the slow corner and
0.172 ns at the fast one (run record Closure of revision A). A second
placement of the same netlist, drawn with another seed, came out at
0.618 ns at the slow corner, because its tree builder left 0.30 ns between
registers where its bound is 0.15 ns. That placement would miss the limit,
so the budget is shown to hold only for the base, whose tree the ECO
freezes.

Timing budgets
--------------

=======================  ====================================  =========================================
Path                     Budget                                Left for the block at 7.142 ns (16 ns)
=======================  ====================================  =========================================
pixel in, west           2.9 ns input delay (3.6 after ECO)    4.04 ns (3.34 ns)
pixel out, east          2.9 ns output delay (3.9 after ECO)   4.04 ns (3.04 ns)
metrology stream         7.2 ns in and out (8.0 after ECO)     8.6 ns (7.8 ns)
SRAM read to capture     5.0 to 5.6 ns clock to output         about 0.9 ns after derate and setup
=======================  ====================================  =========================================

Port budgets count from the mean clock arrival at the registers, so the
block's own insertion delay is not taken from them. Pixel ports are registered
next to their pins with no logic between. The base layout is constrained with
the ECO's figures (3.6, 3.9 and 8.0 ns) so that revision B needs no cell
changes for them. In ``shift`` every port has 8.0 ns of input and output delay
on the 20 ns clock. Every port is driven by ``sg13g2_buf_4`` and loaded with
30 fF.

RTL freeze
----------

The RTL is frozen at commit 31c597c, the first commit of the integrated top.
Every run of the testbench, the coverage and mutant checks, gate simulation
and both equivalence checks passed on it, and no later run called for an RTL
change. Any later change needs a reason from a report, a review or a failing
test, and gets the same review as the plan (see the design review).

At 54% starting utilization the frozen netlist (29,795 synthesized cells,
513,281 um2 of standard cells with every flop counted as its scan twin, and
870,297 um2 of macros) gives a core of 2025.12 x 1266.30 um (53.95%). With the
ring of 10.08 um on the east and west sides and 11.34 um on the north and
south sides, the die is 2045.28 x 1288.98 um, or 2.636 mm2.

Release 1.1: output ceiling
---------------------------

Release 1.1 clamps every output pixel to a ceiling that comes with the
stripe set (see the interface document, Output ceiling). The change is small
and late, so it is made as a patch of the frozen RTL and a functional ECO on
both revisions' routed databases (the ECO's own notes give the method).

The pending and active ceilings join the stripe set in ``cfg``, 8 bits each
with a reset value of 255. The active ceiling loads on the free clock with
an enable rather than on the active set's gated clock, because the ECO adds
no clock buffer and the leaves below that gate are full.

Each output beat takes its ceiling in its completion cycle ``E``, the cycle
in which it also starts its kernel read, from the active set into the beat
ceiling register in ``pixel_out``. The register loads only on completions of
output beats. Stage 9 compares each lane's pixel with it and the output
register takes the smaller value. The beat reaches that compare in cycle
``E + 8``.

One register serves every beat in flight, and does not have to travel with
the beat, because no two stripes' beats are ever between completion and
clamp at the same time. The last completion of stripe N comes no later than
the cycle in which stripe N+1 starts and its set swaps in, and the register
takes the active ceiling before the swap acts, so it keeps stripe N's
ceiling. The first completion of stripe N+1 comes at least 513 cycles after
its start, since rows 0 and 1 give no output, which is far more than the 8
cycles that stripe N's last beats need to reach the clamp. Stripe N's beats
are therefore clamped to its own ceiling, and the next stripe's beats to
theirs.

A metrology reset sets the active ceiling to 255 at once, and the register
takes it at the next completion. The beats still on their way to the clamp,
completed up to 8 cycles before, then leave with 255 too, though their
kernel word came from the old set. The interface leaves the set free for
every beat completed before 16 completion cycles and 32 cycles have passed
after the reset, and it says that the class and the ceiling are chosen
separately there. The testbench's metrology case shows such beats (design
review, output ceiling). A pixel reset clears the register to 255 with the
rest of the datapath, and no beat is in flight after it.

The compare and select add about 0.7 ns at the slow corner between the stage
8 register and the output register, a path that had more than 2 ns to spare.
The ECO's timing and counts are in the run record of release 1.1.

160 MHz grade
-------------

The 160 MHz grade is revision B with ``pix_clk`` at 6.25 ns. It keeps the
function, the cycle timing, the outline, the macro places, the pins and their
order, and the port budgets as absolute figures (3.6 ns in, 3.9 ns out,
8.0 ns on the metrology stream). Every ``set_max_delay`` is at most 6.0 ns,
and the clock limits stay at 3.0 ns of insertion and 0.6 ns of skew.

Timing plan
~~~~~~~~~~~

What bounds the period is the SRAM read. Every other path is logic that
synthesis and repair can speed up, but the macros' clock to output is fixed.
The figures below are read from the kit's Liberty at the slow corner
(1.08 V, 125 C) and interpolated at the slews and loads of the routed layout
of release 1.1. The SRAM clock pins see 0.036 to 0.044 ns of slew at the slow
corner and 0.016 to 0.019 ns at the fast one, and the flops' clock pins about
0.06 ns.

A capture flop placed at the read pins loads each output with about 3 fF
(the D pin's 2.6 fF and a short wire). The line buffers and height tiles
feed three slot registers from each output, about 11 fF. On release 1.1 each
output sees 6 to 11 fF, mostly the input of a buffer placed to drive a long
wire.

=================================  ======================  ===============  ===============
Read port, slow corner             Table range             At 3 fF          At 11 fF
=================================  ======================  ===============  ===============
kernel bank, 256x64 (``A_DOUT``)   5.04 to 5.46 ns         5.18 ns          5.20 ns
line buffer, 256x32 (``B_DOUT``)   5.15 to 5.57 ns         5.28 ns          5.31 ns
height tile, 256x16 (``A_DOUT``)   4.88 to 5.30 ns         5.02 ns          5.04 ns
=================================  ======================  ===============  ===============

The figures are the slower of rise and fall, before the 5% late derate.
The output slew is 0.06 to 0.09 ns. The table ranges are wide because they
run up to 0.6 ns of clock slew and 64 fF of load. At the layout's clock slew
the read lies about 0.05 ns above the table's fastest rise.

The three macro types share their input checks, apart from the data pins of
the height tile. At the layout's input slews (0.07 to 0.32 ns at the slow
corner, 0.03 to 0.10 ns at the fast one) they are:

========================  ==================  ==================  ==================  ==================
Pins                      Setup, slow         Hold, slow          Setup, fast         Hold, fast
========================  ==================  ==================  ==================  ==================
address                   -0.71 to -0.34 ns   0.45 to 0.82 ns     -0.24 to -0.13 ns   0.21 to 0.35 ns
data, 256x64 and 256x32   -0.89 to -0.55 ns   0.66 to 1.00 ns     -0.29 to -0.19 ns   0.29 to 0.40 ns
data, 256x16              -0.58 to -0.30 ns   0.40 to 0.69 ns     -0.17 to -0.10 ns   0.19 to 0.28 ns
write and chip enable     0.34 to 0.69 ns     0.11 to 0.35 ns     0.13 to 0.26 ns     0.09 to 0.19 ns
========================  ==================  ==================  ==================  ==================

Address and data are therefore hold-bound and the enables are setup-bound.
Setup into the macros has 0.56 ns or more to spare at 6.25 ns on release
1.1, where the worst path is a line-buffer data bit behind two hold buffers.
The hold slack into the macros does not depend on the period, and it is
0.191 ns at the slow corner and 0.041 ns at the fast one.

The capture flop is ``sg13g2_sdfrbpq_1``. With a short wire from the read
pin its D slew is about 0.07 ns and its setup is 0.33 to 0.35 ns at the slow
corner. With 0.6 ns at D it is 0.50 ns. Release 1.1 has such captures. Its
worst kernel-bank bit, ``A_DOUT[58]`` of the bank of lane 2, drives an
``sg13g2_buf_2`` that has 0.19 pF to drive (0.52 ns and 0.08 ns of wire,
derated), and the flop then needs 0.50 ns of setup. Against a flop at the pin
this bit loses 0.74 ns, the worst line-buffer bit 0.38 ns and the worst
height-tile bit 0.58 ns.

The read must therefore lose no wire on its way to the capture flops, and
its SRAM's clock must lead them by what the rest needs. At the slow corner
with the 5% late derate, the read takes the derated clock to output, 0.01 ns
of wire, 0.35 ns of setup, 0.2 ns of uncertainty and about 0.11 ns of clock
derate. That last figure is 5% of the SRAM's and the flop's clock arrivals
(1.30 to 1.52 ns and 1.57 to 1.79 ns), less the 0.05 ns that the shared
trunk gives back. The lead each type needs on its capture flops is the sum
less 6.25 ns:

===========  ===================  ==============================  ===================================
Macro        Derated read         Lead needed, flops at the pins  Lead needed, release 1.1's worst bit
===========  ===================  ==============================  ===================================
kernel bank  5.44 ns (3 fF)       none (0.14 ns to spare)         0.60 ns
line buffer  5.57 ns (11 fF)      none (0.01 ns to spare)         0.37 ns
height tile  5.30 ns (11 fF)      none (0.28 ns to spare)         0.30 ns
===========  ===================  ==============================  ===================================

The line buffer sets the period. Its read needs 6.24 ns without a lead, so
at 6.25 ns its margin is the lead itself. On release 1.1 the capture flops
arrive 0.12 to 0.41 ns after their SRAM at the slow corner, and the
launching registers 0.06 to 0.24 ns after it.

The grade closes the reads in three ways. The slot registers of each line
buffer and height tile stand in a band 30 um deep in front of the SRAM's
read pins (Floorplan below), so the read has no long wire. The kernel words
stay beside their lanes, because behind a kernel bank the wire would land
in the multiply, which has only 0.10 ns at 6.25 ns, while the kernel read
itself has 0.14 ns to spare with a short wire. And the clock step holds each
SRAM at least 0.1 ns ahead of every register that captures its read, by the
register's early arrival against the SRAM's late one, so that the derates
are counted. The first layout at 6.25 ns, without these, had its line buffers
only 0.058 ns ahead of their capture registers, and their reads met by
0.024 ns on the flow's extraction. The run record of the grade gives
each step's effect.

Skew budget
~~~~~~~~~~~

The 0.6 ns limit is split as follows, each share measured on the final
layout at the slow corner:

=========================  =======  ===========================================================
Share                      Budget   Reason at 6.25 ns
=========================  =======  ===========================================================
SRAM lead                  0.20 ns  the SRAMs ahead of the earliest register, for the hold of
                                    their inputs and for their reads
Register spread            0.25 ns  the tree builder's share, as in release 1.0
Routing and extraction     0.05 ns  the final layout against the tree step
Reserve                    0.10 ns  the spread between placements
Total                      0.60 ns
=========================  =======  ===========================================================

The clock check of the grade holds the registers' spread to 0.30 ns (the
builder's share and routing's), leaving out the few capture registers that
the clock step holds back behind their SRAM, and the whole skew, SRAM pins
and held-back registers included, to the 0.6 ns limit. The reserve is
kept. On the grade's layout the spread is 0.236 ns and the whole skew
0.503 ns at the slow corner, 3 ps into the reserve, and on a second
placement of the same netlist 0.184 ns and 0.496 ns (run record of the
grade).

Clock tree
~~~~~~~~~~

The grade's tree is release 1.0's structure (trunk, band taps, the tree
builder below them, SRAM branches from the centre) with three changes, each
set in the grade's own settings:

- A clock gate whose registers lie in both bands gets a copy for the band
  with fewer of them. On release 1.0's second placement the 60 registers
  behind the kernel write gate (44 north, 16 south) got a tree across the
  spine, which came out 0.3 ns later than the rest, and that was the whole
  miss of the second placement. With the copies, the builder's spread on
  that placement of release 1.0's netlist fell from 0.297 to 0.147 ns at
  the tree step.
- The registers that capture an SRAM's read are held back, one pad buffer
  at a time in front of their gate's clock pin, until the SRAM leads them by
  0.1 ns after the derates.
- The SRAM branches have a repeater every 300 um in place of every 150 um.
  The line buffers west of the metrology column had five repeaters on
  their branch and were clocked 0.13 ns after those east of it.

Insertion delay is 1.717 ns at the slow corner and 0.694 ns at the fast
one, within the 3.0 ns limit.

Floorplan
~~~~~~~~~

The die, the core, the macro places and the pins are release 1.0's and
revision B's. The floorplan places the pins of revision A and then moves
the metrology stream to the south pin gap with revision B's own pin step,
so that every pin stands where revision B has it.

In front of each line buffer's and height tile's read pins, past the macro's
10 um halo, an inclusive region 30 um deep and as wide as the read pins plus
20 um on each side holds that SRAM's slot registers (96 for a line buffer,
48 for a height tile). Other cells may share it. The mouths of the spine
channel are held to 30% cell density, against release 1.0's 40%, because
two of the three global-route edges over capacity of the grade's first
routes lay there.

The grade's starting utilization is its own netlist's at release 1.0's
core. Synthesis of release 1.1's RTL at 6.25 ns gives 518,171 um2 of cells
with every flop counted as its scan twin, against 513,281 um2 for release
1.0 at 7.142 ns, so with the 870,297 um2 of macros the core of 2025.12 x
1266.30 um starts at 54.14% (release 1.0: 53.95%). The floorplan check holds
the grade to 54.14% within 0.5 points, with the spares counted apart
(they add 0.17 points at placement).

Spare cells
~~~~~~~~~~~

The grade carries 368 spare cells for metal-only fixes, about 1% of its
37,000 placed cells, all named under ``spare_``. They stand in 23 clusters,
3 in each lane's region, 7 in the control region (stripe control, cfg,
classifier and kernel store) and 4 in the output region, each at the
centroid of a share of its region's registers. A cluster holds:

=====================  =====  =============================================
Cell                   Count  Use
=====================  =====  =============================================
``sg13g2_sdfrbpq_1``   1      a missed register, with scan
``sg13g2_nand2_1``     2      a lost or wrong term
``sg13g2_nor2_1``      2      a lost or wrong term
``sg13g2_inv_1``       2      a polarity
``sg13g2_buf_2``       1      drive
``sg13g2_a21oi_1``     1      an and-or term
``sg13g2_o21ai_1``     1      an or-and term
``sg13g2_mux2_1``      1      a select
tie cells              5      inputs held
=====================  =====  =============================================

Every input is tied, through tie cells of the cluster (a flop has its own
tie-low for ``CLK``, ``D``, ``SCD`` and ``SCE`` and a tie-high for
``RESET_B``), and the outputs are open. The gates are dont_touch, the flops
are not, since the tree builder stops on a dont_touch flop. With its clock
tied low a spare flop is no sink of any tree and lies on no timing path.
The floorplan check and the scan-chain trace count the spares apart and
print their number.

A metal fix that uses a spare flop cuts its clock from the tie cell and
joins it to a leaf net of ``pix_clk`` in its cluster's band that has fewer
than 8 sinks, so that the leaf stays within the fanout limit, and the fix is
then timed with the leaf's new load. It also joins the flop to a chain of
its clock: the chain is cut between two neighbouring flops of a pixel chain
near the spare, the first one's ``Q`` goes to the spare's ``SCD``, the
spare's ``Q`` to the second one's ``SCD``, and ``SCE`` to ``scan_en``. The
chain then grows by one flop, and the scan shift of the fixed netlist must
be run again. The spares all lie in pixel-clock regions, so a fix in the
metrology unit takes its gates from the nearest control cluster.

Path classes at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~

The figures are the worst setup slack of each class at the slow corner in
``func``, read off release 1.1's revision B, a layout made for 7.142 ns and
re-timed at 6.25 ns with every ``set_max_delay`` at 6.0 ns. A logic class
near zero had been repaired only to 7.142 ns and will be repaired again in
the grade's own layout. Hold does not depend on the period and stays as in
release 1.1.

===============================================  ==================  ================
Class                                            Worst slack         At 7.142 ns
===============================================  ==================  ================
kernel bank read to capture                      -0.200 ns           0.692 ns
line buffer read to capture                      -0.170 ns           0.722 ns
height tile read to capture                      -0.099 ns           0.793 ns
into the SRAMs (address, data, enables)          0.561 ns            1.453 ns
kernel word to multiply                          0.100 ns            0.992 ns
pre-add sums to multiply                         0.070 ns            0.962 ns
sum of products                                  -0.008 ns           0.884 ns
round and clamp                                  1.816 ns            2.708 ns
classifier to kernel address                     3.721 ns            4.613 ns
classifier, inside (height and scale products)   0.085 ns            0.977 ns
line-buffer capture to window                    1.607 ns            2.499 ns
window to pre-add                                0.058 ns            0.950 ns
ceiling clamp to output register                 0.826 ns            1.718 ns
row counter to pending ceiling                   -0.255 ns           0.637 ns
pixel in (3.6 ns budget)                         0.721 ns            1.613 ns
pixel out (3.9 ns budget)                        0.276 ns            1.168 ns
metrology in and out (8.0 ns on 16 ns)           4.041 ns            4.041 ns
resets and scan ports                            4.190 ns            5.190 ns
crossings, ``met_clk`` to ``pix_clk``            1.571 ns            2.571 ns
crossings, ``pix_clk`` to ``met_clk``            4.917 ns            5.917 ns
===============================================  ==================  ================

The worst path of all is a ceiling path of release 1.1 (``row`` of the
stripe control to ``pending_ceiling`` of ``cfg``), which runs through an
``sg13g2_inv_1`` of the ECO with 0.12 pF to drive. It and the lanes'
multiplies and sums are logic that the grade's synthesis at 6.25 ns
resizes. The SRAM reads are not, and the floorplan above is what closes
them.

On the grade's own layout (run ``grade-final`` of the run record, the
flow's extraction at the slow corner) the classes stand as follows:

===============================================  ==================
Class                                            Worst slack
===============================================  ==================
line buffer read to capture                      0.304 ns
kernel bank read to capture                      0.328 ns
line-buffer slot select to window                0.351 ns
height tile read to capture                      0.505 ns
pre-add sums to multiply                         0.546 ns
kernel word to multiply                          0.588 ns
classifier, scale product                        0.610 ns
window to pre-add                                0.621 ns
sum of products                                  0.745 ns
===============================================  ==================

Every other class of ``pix_clk`` has more than 0.75 ns.

Release 1.3
-----------

Release 1.1 resets the active ceiling to 255. After a metrology reset, at
power-up as well, the pixel side then goes on with class 0, kernel address 0
of bank 0 and ceiling 255 until a complete stripe set becomes active. The
kernel SRAMs are not reset, so after power-up that word is random, and after
a reset in operation it is whatever bank 0 held. A stripe started in that
window is exposed with a dose that nobody planned.

Release 1.3 resets the active ceiling to 0 and leaves the pending ceiling at
255 (see the interface document, Output ceiling and Resets). Every output
pixel is then 0 from the reset until a complete set becomes active at a
stripe start, and that set lifts the blank with its own ceiling. Nothing else
changes: the pixel latency stays 522 cycles, the packet format is release
1.1's, and each beat is still clamped to the ceiling of its own stripe's set.
A pixel reset alone does not touch the active ceiling, so it neither blanks
nor lifts.

The blank takes no new path. The active ceiling reaches each beat through the
beat ceiling register of ``pixel_out`` at the beat's completion, as in release
1.1, and 0 through the clamp gives 0 whatever kernel word the beat read. The
cases work out as follows (cycles counted as ``pix_clk`` edges after the fall
of ``met_rst_n``, the reset reaching the pixel side at edge 3):

=====================  ==========================================================================
Case                   Output
=====================  ==========================================================================
power-up               both resets are held together, so the active ceiling is 0 from the first
                       edge that the pixel side runs. Stripes sent before the first complete set
                       are 0, random kernel words included
mid-stripe             the beat ceiling register takes 0 at the first completion at edge 3 or
                       later. Beats completed from edge 3 on leave as 0. A beat completed at
                       edges -3 to 2 is still on its way to the clamp when a later completion
                       loads 0, so it leaves as 0 if one of the six beats behind it is completed
                       from edge 3 on, and with its own set otherwise. Idle input cycles decide
                       which
at a swap              the swap acts at the edge after the start. Where that is edge 3 or later,
                       the reset has cleared the pending set and the stripe takes the reset set.
                       Where it is earlier, the new set swaps in and is cleared at edge 3. The
                       stripe's first completion comes 513 cycles after its start, so either way
                       every pixel of the stripe is 0
where the blank lifts  the first start with a complete set copies the pending ceiling (255 unless
                       a CEILING packet came after the reset). The blanked stripe's last beats are
                       completed no later than that start and leave as 0, and the new stripe's
                       beats take the new ceiling, as release 1.1's stripe boundary does
=====================  ==========================================================================

The blank cases of the testbench (see its notes, section Blank) run each of
these. The mid-stripe case puts the reset at every cycle from 10 before to 8
after a gap of six idle input cycles, with ceiling 60 in bank 1 and
pass-through words in bank 0, so that release 1.1's output would differ from
release 1.3's there (design review, Release 1.3).

Metal-only edit
~~~~~~~~~~~~~~~

The grade's base layers count as taped out, so release 1.3 is made on the
routed database of release 1.2 by rewiring and spare cells alone. Every cell
keeps its master and place, fill included, and the clock tree, the ports,
pins and outline, the power grid and everything above Metal5 stay as
released.

Each active ceiling bit takes its next state from an ``sg13g2_a22oi_1``
whose data terms are the inverted pending and active bits and whose select
terms are ``swap`` and ``not swap``, both low in reset. The gate therefore
gives 1 in reset, which was release 1.1's 255. Taking the two data terms from
the registers directly makes the gate give the inverse of the release 1.3
next state, and one spare inverter between the gate and the D pin restores
it. That is eight spare inverters and 16 rewired gate inputs, with no spare
flop, so the chains and the clock tree are untouched.

The spares are the nearest free ``sg13g2_inv_1`` cells, two in each of four
clusters (output region 0 and 1, control region 5, lane 1). The furthest
lies 193 um from its gate. At 6.25 ns that costs little: the next-state
paths come from the reset synchronizer and the pending register and had
more than 0.3 ns to spare, and the timing after the edit is in the run
record. The two-input spares were tried as inverters too, which brings six
of them into one cluster. The router could reach their joined pins only by
moving wires of the released layout, a clock net among them, so only
inverters are used and every other wire is fixed while the edited nets are
routed.

After the edit 222 spare gates and all 23 spare flops are free. The 16
inverters that fed the data terms keep their inputs and drive nothing.

Release 1.4
-----------

Release 1.4 brings release 1.3's blank to revisions A and B, the 140 MHz
parts that the formatter and the top are built around. Its RTL is release
1.3's exactly, release 1.1's with the active ceiling reset to 0, so the
behaviour and the cases are those of section Release 1.3, at 140 MHz: pixel
latency 522 cycles, the packet format of release 1.1 and the interface's
window near a reset. The bench runs its blank and ceiling cases and its
workload from release 1.4's own design file at 7.142 ns, and the patched RTL
is synthesized with the base's settings and constraints in a build folder of
its own, apart from the grade's.

Which parts blank after a metrology reset:

============================  =====================================================
Part                          Blank after a metrology reset
============================  =====================================================
revisions A and B             from release 1.4; releases 1.0 and 1.1 do not
160 MHz grade                 from release 1.3; release 1.2 does not
============================  =====================================================

Functional edit
~~~~~~~~~~~~~~~

Revisions A and B have no spare cells, so each is edited from its own
release 1.1 routed database (revision B is not remade from A). Release
1.1's ceiling cells came from that release's own functional ECO, so the
eight next-state cones are read from the database. In both revisions five
bits take their next state from an ``sg13g2_a22oi_1`` whose data terms come
through inverters of the pending and active bits, and three from an
``sg13g2_a21oi_1`` whose hold term is an ``sg13g2_nor2_1`` of the active bit
and ``not hold``. Release 1.1's next state is ``not run or (swap ? pending
: active)``, with ``run`` the pixel side's view of the metrology reset
(high when not in reset) and ``swap`` the stripe-start swap; release 1.4's
is ``run and (swap ? pending : active)``.

* For the five and-or-invert bits the edit needs no new cell: the gate takes
  its data terms from the registers ahead of the inverters, which makes it
  give the inverse of the new next state, and one of the two inverters moves
  between the gate and the D pin. The other is left with no load and is
  removed.
* For the three other bits the ``sg13g2_nor2_1`` becomes an
  ``sg13g2_o21ai_1`` of ``not hold``, the active bit and a buffered copy of
  ``run``, which is 1 in reset and the inverted active bit when holding, so
  the ``sg13g2_a21oi_1`` gives 0 in reset. The wider cell goes to the
  nearest place over fill under which no wire of another net runs, and the
  fill there is taken out.

That is eight changed cells a revision: three resized, five removed, none
added, and no flop, so no clock leaf, sink or scan chain changes. Every
other logic cell keeps its master and place; fill is taken out where a
resized cell goes and the gaps are refilled. The edited nets are routed with
every other wire fixed, and keep their own wires, which the router changes
only near the edit. Routed anew from nothing, the long nets of the active and
pending bits took tracks beside clock wires and added up to 30 fF of
coupling to a leaf net of ``pix_clk`` (run record of release 1.4).
The wiring check of release 1.3 compares each edited layout with its
release 1.1 DEF.

Timing is the base's at 7.142 ns, revision B at its ECO budgets. The
next-state paths start at the reset synchronizer, the stripe controller and
the pending ceiling, with more than 1.9 ns of setup slack at the slow
corner, so no repair runs. The run record of release 1.4 gives the figures
of both revisions before and after the edit.

Release 1.5
-----------

Release 1.5 re-stitches the seven ``pix_clk`` scan chains of revisions A and
B so that they end within 2 flops of each other again, the flow's own
stitch target, with no change of function. Release 1.1's functional ECO
joined each of its 24 new flops to the nearest pixel chain, so from release
1.1 to release 1.4 the pixel chains held 504, 504, 505, 506, 510, 512 and
514 flops (3,555 in all) and the floorplan check failed its
``chain_balance`` item on those layouts. Release 1.4's RTL, patched RTL,
design file, bench, coverage and mutants stay exactly; only the scan data
connections change.

Test depth. Chain 7 (``met_clk``) holds 649 flops and sets the shift cycles
of every pattern: the depth is 649 cycles before this release (pixel chains
up to 514) and after it (507 or 508). Balancing saves no shift cycle. What
the release restores is the flow's stitch target on the layouts that ship,
with equal pixel chains for the top's pattern generation, which release
1.4's changed next-state logic makes run anew in any case. The base's
allocation of seven pixel chains and one metrology chain (six and two would
give a depth of 589) is a matter for a later layout, since it re-stitches
every chain; it is listed as a weakness.

The chains after the re-stitch:

* pixel chains 0 to 6 hold 507, 508, 508, 508, 508, 508 and 508 flops;
  chain 7 keeps its 649 flops and their order;
* every scan flop is on exactly one chain of its own clock, the scan ports
  and their order are unchanged, and the chain ends (the flops on the scan
  ports) stay;
* scan data goes from a flop's ``Q`` to the next flop's ``SCD``, as the
  flow stitches;
* each synchronizer's first stage (a flop named ``meta``) stays directly
  ahead of the flop that it feeds, so that its ``Q`` drives no other scan
  wire. Eleven such pairs stand on the chains: the three reset
  synchronizers and the eight bits of the command FIFO's two pointer
  synchronizers.

Re-stitch
~~~~~~~~~

Each revision is edited from its own release 1.4 routed database (revision B
is not remade from A) by one scripted stage, the same for both. It reads the
chains from the database by query, from each ``scan_in`` port through each
flop's ``Q`` to the next flop's ``SCD``, through the buffers, delay cells
and inverter pairs of the flow's repair. A move takes a unit (one flop, or a
synchronizer pair as one) out of its chain, joining the flop before it to
the flop after it, and puts it between two neighbouring flops of another
pixel chain. Each changed net keeps its functional loads and its count of
``SCD`` loads. A unit moves only where both of its links are direct (no
repair cell between the flops), a chain's first and last flops never move,
and a link between a pair's two stages never takes a unit.

The planner moves flops from chains over 508 to chains under 507, then
under 508, one at a time, each along the path of fewest moves between
neighbouring chains and then of the shortest new links. Two chains are
neighbours where a move between them makes no new link longer than 100 um,
about the 90th percentile of the flow's own links in the pixel chains. The
flow stitched the chains by position from west to east, so the surplus of
the eastern chains 4 to 6 passes the middle chains on its way to the
western chains 0 to 2: more flops move than the 12 of the surplus, each
over a short link. A new link may not pass the clock leaf of a ``pix_clk``
sink that arrives within 30 ps of the latest sink at the slow corner, since
a new wire beside such a leaf widens the skew, of which release 1.4 leaves
15 ps of the 0.5 ns budget. A planner that cannot bring the pixel chains
within the bound says so and fails.

The changed nets are routed with every other wire fixed, keeping their own
wires, as in releases 1.3 and 1.4, and release 1.3's wiring check compares
each edited layout with its release 1.4 DEF. A new link that misses hold in
``shift`` gets a delay cell over fill: the fill under the nearest free
stretch clear of other nets' Metal1 wiring is taken out, the delay cell
drives the receiving ``SCD`` from the link's net, its nets are routed with
every other wire fixed, the gaps are refilled, and a link still missing
hold fails the stage. Nothing else is added, removed, resized or moved. At
release 1.5's commit the stage placed no delay cell and failed on such a
link instead; no link of either revision needed one, and the delay-cell
step, added after that commit, leaves both layouts as they were.

Timing is the base's at 7.142 ns, revision B at its ECO budgets, with each
new link's setup and hold slack in ``shift`` at both corners reported. The
clock check runs on both edited layouts with the 0.5 ns budget as its skew
limit, and the coupling that the new links add to every clock net is
reported; a move set that takes skew over 0.5 ns at either corner fails the
stage. The run record of release 1.5 gives the moves and the figures.

Rule from here on: a later ECO that adds a flop to a pixel chain keeps the
pixel chains within 2 flops of each other and never lengthens the longest
chain, and its floorplan check (``chain_balance``) says so.
