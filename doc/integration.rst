Integration notes
=================

``fdc`` is delivered as one hardened block in IHP SG13G2, closed flat with
its twelve SRAMs inside. The die is 2045.28 x 1288.98 um, with the long edges
north and south, and the core stands 10.08 um in from the east and west edges
and 11.34 um in from the north and south edges. The block draws nothing on
TopMetal2, which belongs to the top. The figures below are those of the
routed base revision (revision A); the ECO revision moves only the metrology
stream to the south edge.

Pins
----

Signal pins sit on the die edge. Buses run from bit 0 upward, west and east
edges from south to north, the north edge from west to east.

=======================  =====  ======  ======================  =====
Pins                     Edge   Layer   Position (um)           Pitch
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
x = 1085.28 um and ``met_clk`` at x = 1088.64 um. The exact placement of
every pin is in ``flow/pins/fdc.pins`` and in the abstract.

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
drops 0.66 mV on ``VDD`` and 0.56 mV on ``VSS`` (0.05% of 1.2 V). The 2%
limit of each rail is divided between the levels, so a top with a coarser
strap pitch must add its own drop to these figures.

Clocks and port budgets
-----------------------

Both clocks enter on the north edge and are buffered inside the block. The
top's tree must allow for the block's insertion delay, measured on the
extracted layout by ``flow/checks/clock_tree.tcl``:

=========  ======  =============  =====  =============
Clock      Corner  Insertion, ns  Skew,  SRAM ahead,
                                  ns     ns
=========  ======  =============  =====  =============
pix_clk    slow    1.88           0.51   0.09 to 0.36
pix_clk    fast    0.81           0.24   0.02 to 0.17
met_clk    slow    0.88           0.03
met_clk    fast    0.37           0.01
=========  ======  =============  =====  =============

Skew counts every register and SRAM clock pin, and each SRAM is clocked
ahead of the registers that launch into it.

Port budgets count from the mean clock arrival of the block's registers, so
the top's delay outside a port is taken against that arrival, not against
the clock pin. Every port is timed with an ``sg13g2_buf_4`` driver and a
30 fF load.

================================  ====================  ====================
Ports                             Mode func             Mode shift (20 ns)
================================  ====================  ====================
``pix_in_*``, on ``pix_clk``      3.6 ns input delay    8.0 ns
``pix_out_*``, on ``pix_clk``     3.9 ns output delay   8.0 ns
``met_t*``, on ``met_clk``        8.0 ns in and out     8.0 ns
``pix_rst_n``, ``met_rst_n``      asynchronous, 7.0 ns  8.0 ns, on the
                                  to the synchronizers  clock they reset
``scan_in``, ``scan_out``         bounded at 7.0 ns     8.0 ns
================================  ====================  ====================

The base layout is held to the ECO's pixel budgets (3.6 ns in, 3.9 ns out)
and to the ECO's 8.0 ns on the metrology stream, which leaves room for the
route from either edge. The specification's own budgets are 2.9 ns and
7.2 ns.

Hand-off views
--------------

``make handoff`` writes these into ``build/fdc/views``:

====================  =====================================================
File                  Contents
====================  =====================================================
``fdc.gds``           Layout, the kit's cell and SRAM layouts merged in
``fdc.lef``           Abstract: pins, obstructions over every used layer
``fdc_slow.lib``      Timing model at 1.08 V, 125 C
``fdc_fast.lib``      Timing model at 1.32 V, -40 C
``fdc.v``             Routed netlist, without fill cells
``fdc_slow.spef``,    Extracted parasitics, one per corner
``fdc_fast.spef``
``fdc_func.sdc``,     Constraints of each mode
``fdc_shift.sdc``
====================  =====================================================

Each timing model is written in a session with only its own corner loaded,
and from constraints without the driving cells of the inputs, so that the
clock-to-output and the hold checks of the fast model are the fast corner's
own. The kit's extraction rules carry one nominal model, so both SPEF files
hold the same parasitics. Figures of the SRAMs rest on the kit's Liberty
views.

Routing over the block
----------------------

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid, so the top must route nothing on those layers over the die. TopMetal2
is free for the top. Where the top's TopMetal2 lines are wider than 5 um and
run side by side for more than 50 um, they need 5 um of space between them
(rule TM2.bR of the kit), power straps and rings included.
