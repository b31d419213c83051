Revision B by ECO
=================

Revision B moves the 35 metrology pins (``met_tvalid``, ``met_tlast``,
``met_tready``, ``met_tdata[31:0]``) from the north pin gap to the south pin
gap, in the same order, by ``make eco`` at commit 9a1b452 on the routed base
(run record Closure of revision A). The clock tree, the macros, the pixel
pins, the other north pins and the outline are unchanged, and no register is
added to the metrology handshake. No RTL change was needed: the metrology
paths keep over 4 ns of slack from the south edge, so ``eco/`` holds no
patch and revision B's netlist is the base's with its port buffers moved.

.. image:: eco-layout.png

What moved
----------

The pins stand on Metal2 at a pitch of 4.80 um from x = 1061.28 to
1224.48 um on the south edge, centred in the gap between kernel bank 0 with
height tile 1 and kernel bank 1. The ECO then finds, for each moved pin, the
chain of buffers that the flow had put between the pin and its logic for the
north edge. A first version left them in place, and the trial route showed
the new nets running up to the north edge and back down to the metrology
unit at the centre. Removing the whole chains instead failed sign-off's
electrical check, which wants a buffer between every port and its logic::

    FAIL  electrical   18 of 19 items passed, 78 s
    port_buffers: 28 ports meet logic with no buffer or pad between: met_tdata[0], met_tdata[10], ...

So the buffer on each port stays and moves beside its new pin, and only the
buffers behind it go:

==================================  ==============================
Change                              Cells
==================================  ==============================
Port buffers moved to the new pins  35
Buffers of the north route removed  3
Cells added                         0
Cells resized                       0
Total                               38 of 37,177 (0.10%)
Allowance, 4%                       1,487
==================================  ==============================

``make eco-count`` prints::

    cell_changes: added 0 removed 3 resized 0 moved 35 total 38 of 37177 base cells (0.10%) allowance 1487 (4%) PASS

At first ``met_tdata[20]``'s port buffer stayed at the north edge, because
an antenna diode on the same net made it look like a net with two loads.
Diodes no longer count as loads of the chain. The moved pins' nets broke no
slew, load or fanout limit and no path failed on the global routes, so no
repair ran. An earlier gate that also repaired paths under the flow's 0.1 ns
hold margin added 33 cells and resized 4 across the base, for a path with
0.061 ns of hold, and was narrowed to paths that fail. The ECO rerouted 70
nets and took 25 s in the router. The detailed route closed with no marker
and no antenna fault.

Timing before and after
-----------------------

Worst slack in ns, the flow's extraction at sign-off's corner capacitance.
The metrology columns are the paths through the 35 moved pins, against their
8.0 ns budgets, from the north pins in revision A and the south pins in
revision B.

==========  =======  =======  ======  ======  =========  =========  =========  =========
Scene       Setup A  Setup B  Hold A  Hold B  Metrology  Metrology  Metrology  Metrology
                                              setup A    setup B    hold A     hold B
==========  =======  =======  ======  ======  =========  =========  =========  =========
func slow   0.694    0.692    0.191   0.190   5.160      4.388      0.289      0.279
func fast   2.342    2.351    0.042   0.041   6.755      6.550      0.085      0.093
shift slow  3.050    3.046    0.191   0.190   9.160      8.388      0.289      0.279
shift fast  5.480    5.479    0.042   0.041   10.755     10.550      0.085      0.093
==========  =======  =======  ======  ======  =========  =========  =========  =========

The metrology unit sits at the core centre, so the stream loses only
0.77 ns from the south edge. The clock check on revision B::

    clock: func slow pix_clk, 3547 sinks (16 macro pins), insertion 1.854 ns (limit 3.00) ok, skew 0.468 ns (limit 0.60) ok
    clock: func fast pix_clk, 3547 sinks (16 macro pins), insertion 0.772 ns (limit 3.00) ok, skew 0.173 ns (limit 0.60) ok

The router moved wires of neighbouring nets, the clock nets among them, to
make way, which moved ``pix_clk``'s slow skew by 2 ps and ``met_clk``'s from
0.040 to 0.089 ns. Scan shift through all eight chains of revision B's
netlist and the four-state reset simulation pass::

    scan: PASS, 8 chains, synchronizer flops held at 0 for 64 shift cycles and unknown in capture
    reset: PASS, resets of 57.0 and 128.0 ns from an unknown start

Sign-off
--------

The whole sign-off of revision B and its figures are in the record Sign-off
from a clean checkout, next to revision A's.
