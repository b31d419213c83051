First route to GDS
==================

The first run through the new stages (``make final``) reached a routed
database, but the detailed route did not close and the global route ended
over its adjusted capacity.

Cause
-----

Every one of the 404 router markers lay on one line, y = 642.52 to
642.60 um, between the two spine height tiles::

    violation type: Metal Spacing
      srcs: inst:u_height_store.g_bank\[1\].u_lower.u_macro inst:u_height_store.g_bank\[1\].u_upper.u_macro
      bbox = (794.8800, 642.5200) - (1031.6800, 642.6000) on Layer Metal2

The lower spine macros had their origins rounded down to the track pitch, so
their upper edges stopped 0.08 um short of the upper macros, and the sliver
between the two obstructions broke metal spacing on Metal1 to Metal4.

The global route left 2,214 tracks over the adjusted capacity on 1,428 gcell
edges, all at the spine, with free tracks under every one of them. The
adjustments (0.65 on Metal2, 0.5 on Metal3) were set for router speed, and
the detailed route takes only 21 s here.

Fix
---

The lower spine macros now stand one track pitch (0.42 um) further down
(``macro_spacing``), and the adjustments are 0.5 on Metal2 and 0.3 on
Metal3.

=====================  ===========  =============
Figure                 first-route  spine-spacing
=====================  ===========  =============
Router markers         404          0
Overflow, tracks       2,214        197
Setup WNS slow, ns     0.445        0.637
Hold WNS, ns (fast)    0.086        0.046
=====================  ===========  =============

The clock check then failed at the slow corner (pix_clk skew 0.820 ns, see
``sram-clock.rst``). DRC and LVS were not run on these layouts.
