Well spacing between SRAMs
==========================

The first full sign-off run (on ``tree-bound``) failed DRC on three well
rules of the kit, all between SRAMs that stood side by side or back to
back::

    fail rule/NBL.c: 14 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (794.72, 1194.03) in fdc ...
    fail rule/NBL.d: 18 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (794.72, 1194.03) in fdc ...
    fail rule/NW.b1: 582 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (794.69, 679.27) in fdc, (1021.72, 642.13) in fdc ...

x = 794.7 um is the edge between each kernel bank and its height tile in
rows N and S, and between the west line buffers and the spine height tiles;
y = 642.1 um is the spine's middle, where the lower spine macros stood 0.42 um
below the upper ones. The SRAMs' wells and buried layers reach their edges,
which the router's checker does not see, so only the kit's deck found it.

The macros now stand 3.78 um apart in the spine and 3.84 um apart side by
side (``macro_spacing``, ``macro_spacing_x``). In the first layout with the
spacing (``well-spacing``) one height tile found no net with room up its own
branch and arrived 28 ps after its registers, so the SRAM clock buffers are
now fed from the nearest ``pix_clk`` net with room in their arrival window
(``sram-nearest-net``).

============================  ==========  ============  ================
Figure                        tree-bound  well-spacing  sram-nearest-net
============================  ==========  ============  ================
DRC markers (kit's deck)      614         not run       none
Setup WNS slow, ns            0.277       0.445         0.317
Hold WNS fast, ns             0.074       0.018         0.040
pix_clk skew slow, ns         0.583       0.480         0.546
Least SRAM advance slow, ns   0.08        -0.028        0.126
Overflow, tracks              1           6             12
============================  ==========  ============  ================
