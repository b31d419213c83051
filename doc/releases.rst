Releases of fdc
===============

This document holds each release's own figures and story, as each release
recorded them, oldest first: the targets and results of release 1.0, the
output ceiling of release 1.1, the 160 MHz grade (release 1.2), the blank of
release 1.3 on the grade and of release 1.4 on revisions A and B, and the
balanced scan chains of release 1.5. The README gives the parts that ship
now. Figures name the run that made them; the run records hold the runs.

Release 1.0: targets and results of revisions A and B
-----------------------------------------------------

Timing is sign-off's, on extracted parasitics, with 5% OCV and the 0.2 ns
setup and 50 ps hold uncertainty, in both modes at every corner. The figures
of both revisions come from the whole sign-off runs and the project's own
scripts of ``make signoff`` on the release clone of commit 37b63a7, a fresh
clone with an empty build folder (run record of the releases, Release
1.2), except where the last column names another run record. The
first clean checkout (64ba777, run record of the first clean sign-off) gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A
     - Revision B
     - Run
   * - Pixel clock, 7.142 ns (140 MHz)
     - setup slack 0 or more
     - +0.713 ns
     - +0.711 ns
     - release clone
   * - Hold
     - slack 0 or more
     - +0.067 ns
     - +0.067 ns
     - release clone
   * - Metrology clock, 16 ns; scan shift, 20 ns
     - met
     - met, in the slack above
     - met, in the slack above
     - release clone
   * - Pixel in, west
     - 2.9 ns input delay (3.6 after ECO)
     - constrained and met at 3.6 ns
     - constrained and met at 3.6 ns
     - release clone
   * - Pixel out, east
     - 2.9 ns output delay (3.9 after ECO)
     - constrained and met at 3.9 ns
     - constrained and met at 3.9 ns
     - release clone
   * - Metrology stream
     - 7.2 ns in and out (8.0 after ECO)
     - met at 8.0 ns, 5.16 ns of slack from the north
     - met at 8.0 ns, 4.39 ns of slack from the south
     - eco (flow's extraction)
   * - Throughput
     - 560 Mpixel/s
     - 560.07 Mpixel/s (bench workload)
     - same RTL
     - release clone
   * - Pixel latency
     - two rows plus 12 cycles (524)
     - 522 cycles
     - 522 cycles
     - release clone
   * - Clock insertion delay
     - 3.0 ns or less
     - pix_clk 1.847 / 0.770 ns (slow / fast)
     - 1.854 / 0.772 ns
     - release clone, own clock check
   * - Clock skew, SRAMs included
     - 0.6 ns, 0.5 ns kept as the budget
     - pix_clk 0.466 / 0.172 ns
     - 0.468 / 0.173 ns
     - release clone, own clock check
   * - Cells
     - about 32,000 placed (limit's ceiling 64,000)
     - 29,795 synthesized, 37,182 placed
     - 37,179 placed
     - release clone
   * - ECO changes
     - at most 4% of standard cells
     - not applicable: revision A is the base
     - 38 of 37,177 (0.10%)
     - release clone
   * - Outline
     - 1.6:1, fixed at the freeze
     - die 2045.28 x 1288.98 um (2.636 mm2), core 1.599:1
     - unchanged
     - release clone
   * - Global-route overflow
     - none
     - 1 track on 1 gcell edge (pending)
     - 4 tracks in the south-pin trial (pending)
     - closure-base, eco
   * - Layers
     - signals Metal1 to Metal5, nothing on TopMetal2
     - held
     - held
     - release clone
   * - Static IR drop
     - 2% per rail
     - 0.07%
     - 0.07%
     - release clone
   * - DRC and LVS
     - no marker, no waiver
     - pass
     - pass
     - release clone
   * - Power (workload)
     - none
     - 77.8 mW
     - 78.0 mW
     - release clone
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed; release run SIGNOFF PASS
     - SIGNOFF PASS, 31 passed; release run SIGNOFF PASS, 32 passed
     - release clone, release

Release 1.1
-----------

Release 1.1 clamps every output pixel to a ceiling that the new CEILING
packet (type 0x06) sets in each stripe set (interface, Output
ceiling). The RTL change is a patch of the frozen RTL (``eco/ceiling/``),
and each revision gets it by a functional ECO on its release 1.0 database
(run record of release 1.1). Figures from the whole sign-off runs and
the project's own scripts on the ECO layouts of commit ddb12d7:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A, 1.1
     - Revision B, 1.1
   * - Setup slack, every mode and corner
     - 0 or more
     - +0.651 ns (1.0: +0.713)
     - +0.618 ns (1.0: +0.711)
   * - Hold slack
     - 0 or more
     - +0.068 ns (1.0: +0.067)
     - +0.067 ns (1.0: +0.067)
   * - pix_clk insertion, slow / fast
     - 3.0 ns or less
     - 1.873 / 0.772 ns
     - 1.875 / 0.774 ns
   * - pix_clk skew, slow / fast
     - 0.6 ns, 0.5 ns kept
     - 0.485 / 0.172 ns
     - 0.485 / 0.173 ns
   * - Cells changed against release 1.0
     - at most 4%
     - 379 of 37,177 (1.02%)
     - 375 of 37,174 (1.01%)
   * - Pixel latency
     - 524 cycles
     - 522 cycles
     - 522 cycles
   * - Coverage of the patched RTL
     - 99% lines, 98% branches
     - 99.3%, 98.9%
     - same RTL
   * - Power (workload)
     - none
     - 78.2 mW
     - 78.4 mW
   * - Equivalence with the resynthesized netlist
     - proved
     - 15 registers undecided, now closed against the reference (below)
     - the same
   * - Sign-off
     - SIGNOFF PASS
     - every check but equivalence passed
     - every check but equivalence passed

Release 1.1 was issued with one item open: sign-off's equivalence check left
15 register next states of lane 2's first product, a multiplier that the
patch does not touch, undecided between the edited netlists and the
resynthesized patched netlist (run record of release 1.1). The item is closed by a
new reference for ``equiv``, release 1.0's own synthesized netlist with only
the ceiling's 24 new registers and 33 changed register inputs taken from the
patched RTL's synthesis (``make ceiling-reference``, design review, Release
1.3, B3). The project's equivalence checker proves that reference equal to
the patched RTL, and sign-off's equiv of both edited revisions against it
decides every point and passes (20 s each, where the resynthesis left 15
undecided after 625 s). ``signoff/fdc_1_1.toml`` and ``signoff/fdc_eco_1_1.toml``
compare with it from release 1.3 on, and in the release clone of 27bb049
both pass whole (SIGNOFF PASS, 31 passed, Releases table).

160 MHz grade
-------------

The grade is ``signoff/fdc_160.toml``: release 1.1's RTL through the flow's
own stages with the grade's settings and constraints (``grade_160/``), at
``pix_clk`` 6.25 ns with every bound at 6.0 ns, in revision B's outline with
its pins and pin order (run record of the grade, specification
section 160 MHz grade). Figures of the whole sign-off run with ``--record``
on the layout of commit 85d9210 (``grade-final`` in the run record of the grade) and
the project's own scripts on it:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Grade
   * - Setup at the slow corner, both modes
     - slack 0 or more at 6.25 ns
     - +0.330 ns (func slow; shift slow +2.230 ns)
   * - Hold at both corners, both modes
     - slack 0 or more
     - +0.099 ns (fast corner, both modes)
   * - Bounds (crossings, resets, scan)
     - every set_max_delay at most 6.0 ns
     - 6.0 ns
   * - Throughput
     - 640 Mpixel/s
     - 640.0 Mpixel/s (bench workload at 6.25 ns)
   * - Pixel latency
     - 522 cycles, as the bench holds it
     - 522 cycles
   * - pix_clk insertion, slow / fast
     - 3.0 ns or less
     - 1.717 / 0.694 ns
   * - pix_clk skew, SRAMs included, slow / fast
     - 0.6 ns or less
     - 0.503 / 0.204 ns; second placement 0.496 / 0.216 ns
   * - Register spread, slow
     - 0.25 ns, 0.30 ns with routing
     - 0.236 ns; second placement 0.184 ns
   * - Global-route overflow
     - none
     - 1 track on 1 gcell edge (pending), detailed route clean
   * - Outline, pins, pin order
     - revision B's
     - held (sign-off's frozen check against revision B)
   * - Utilization at the floorplan
     - the grade's own 54.14%
     - 54.14%, spares apart
   * - Spare cells
     - about 1%
     - 368 (23 scan flops, 230 gates, 115 tie cells)
   * - Static IR drop
     - 2% per rail
     - 0.08%
   * - Power (workload)
     - none
     - 87.5 mW at 160 MHz (revision B, release 1.1: 78.4 mW at 140 MHz)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed; own scripts pass; ``--release`` at 27bb049 SIGNOFF PASS, 32 passed; release clone of 27bb049 SIGNOFF PASS, 31 passed

Release 1.3
-----------

Release 1.3 clears the active ceiling at a metrology reset, power-up
included, so every output pixel is 0 until a complete stripe set becomes
active at a stripe start (the interface, Output ceiling and Resets;
specification section Release 1.3). The RTL change is a patch over release
1.1's (``eco/blank/``), and the 160 MHz grade gets it by a metal-only ECO of
its release 1.2 routed database: rewiring and eight spare inverters, no cell
added, removed, resized or moved (run record of release 1.3). Only the
grade carries the fix in release 1.3. Revisions A and B have no spare cells
and get it by a functional ECO in release 1.4 (below). Figures of the whole sign-off
run of ``signoff/fdc_160_1_3.toml`` with ``--record`` on the edited layout of
commit c04fc3a, and of the project's own scripts on it:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3 (release 1.2)
   * - Setup, func, slow / typ / fast
     - slack 0 or more at 6.25 ns
     - +0.330 / +1.587 / +1.799 ns (+0.330 / +1.587 / +1.799)
   * - Setup, shift, slow / typ / fast
     - slack 0 or more
     - +2.214 / +3.720 / +4.540 ns (+2.230 / +3.729 / +4.545)
   * - Hold, both modes, slow / typ / fast
     - slack 0 or more
     - +0.308 / +0.201 / +0.099 ns (unchanged)
   * - Worst path through the edit
     - slack 0 or more
     - setup +0.366 ns, hold +0.317 ns (flow's timing on extracted wires)
   * - pix_clk insertion, skew, slow / fast
     - 3.0 ns, 0.6 ns
     - 1.717 / 0.694 ns, 0.503 / 0.204 ns (unchanged)
   * - Frozen against release 1.2
     - base layers, clock tree, ports, pins, pin order, outline
     - 0 changes each; 0 cells added, removed, resized or moved; 52 nets rerouted
   * - Layers touched
     - none above Metal5, no supply wire
     - Metal1 to Metal5, Via1 to Via4; 0 special nets
   * - Spare cells
     - used as needed
     - 8 inverters in use; 222 gates, 115 tie cells and 23 flops left
   * - Equivalence
     - proved
     - sign-off's ``equiv`` against the reference PASS, and of the unedited release 1.2 database fails on exactly the 8 changed next states; the project's equivalence checker proves the reference and the edited netlist equal to the patched RTL
   * - Abstract and pins
     - release 1.2's
     - identical but for the header line
   * - Pixel latency, throughput
     - 522 cycles, 640 Mpixel/s
     - 522 cycles, 640.0 Mpixel/s
   * - Coverage of the patched RTL
     - 99% lines, 98% branches
     - 99.34%, 98.86%
   * - Power (workload), static IR drop
     - none, 2%
     - 87.4 mW (87.5), 0.08%
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed; own scripts pass; ``--release`` at 27bb049 SIGNOFF PASS, 32 passed; release clone of 27bb049 SIGNOFF PASS, 31 passed

Release 1.4
-----------

Release 1.4 is release 1.3's RTL in revisions A and B: a metrology reset,
power-up included, blanks the output until a complete stripe set becomes
active (the interface, Output ceiling and Resets; specification
section Release 1.4). Each revision gets it by a functional ECO of its own
release 1.1 routed database (``eco/blank_ab/``, run record
of release 1.4): in each, five inverters are removed and five more
rewired, and three ``sg13g2_nor2_1`` become ``sg13g2_o21ai_1`` at new places
over fill; no cell is added and no flop changes. Figures of the whole
sign-off runs of ``signoff/fdc_1_4.toml`` and ``signoff/fdc_eco_1_4.toml`` with
``--record`` on the edited layouts of commit 1b53e33's stage, and of the
project's own scripts on them:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A (release 1.1)
     - Revision B (release 1.1)
   * - Setup, func, slow / typ / fast
     - slack 0 or more at 7.142 ns
     - +0.646 / +1.902 / +2.346 ns (+0.651 / +1.902 / +2.346)
     - +0.612 / +1.906 / +2.348 ns (+0.618 / +1.906 / +2.348)
   * - Setup, shift, slow / typ / fast
     - slack 0 or more
     - +2.606 / +4.376 / +5.340 ns (+2.619 / +4.383 / +5.344)
     - +2.590 / +4.366 / +5.335 ns (+2.596 / +4.370 / +5.337)
   * - Hold, both modes, slow / typ / fast
     - slack 0 or more
     - +0.210 / +0.125 / +0.067 ns (unchanged)
     - +0.209 / +0.124 / +0.067 ns (unchanged)
   * - Worst path through the edit
     - slack 0 or more
     - setup +1.962 ns, hold +0.292 ns
     - setup +1.946 ns, hold +0.295 ns (flow's timing on extracted wires)
   * - pix_clk insertion, skew, slow / fast
     - 3.0 ns, 0.6 ns (0.5 ns budget)
     - 1.873 / 0.772 ns, 0.485 / 0.172 ns (unchanged)
     - 1.875 / 0.774 ns, 0.484 / 0.173 ns (1.875 / 0.774, 0.485 / 0.173)
   * - Changed cells against release 1.1
     - at most 4%
     - 8 of 37,541 (0.02%): 5 removed, 3 resized; sign-off's share 0.029%
     - 8 of 37,534 (0.02%); 0.029%
   * - Changed cells against release 1.0's revision A
     - reported
     - 374 (1.01%): ceiling and blank
     - 408 (1.10%): pin ECO, ceiling and blank
   * - Frozen against release 1.1
     - ports, clock tree, pins, pin order, outline
     - 0 changes each, no ``except``; 39 nets rerouted
     - the same
   * - Wiring against release 1.1's DEF
     - only the edit's nets
     - 39 nets, Metal1 to Metal5 and Via1 to Via4; 0 special nets
     - the same
   * - Equivalence
     - proved
     - sign-off's ``equiv`` against the reference PASS, and of the unedited database fails on exactly the 8 changed next states; the project's equivalence checker proves the reference and the edited netlist equal to the patched RTL with registers free from a reset
     - the same
   * - Abstract and pins
     - release 1.1's
     - identical but for the header line
     - identical but for the header line
   * - Pixel latency, throughput
     - 522 cycles, 560 Mpixel/s
     - 522 cycles, 560.07 Mpixel/s at 7.142 ns
     - the same
   * - Coverage of the patched RTL
     - 99% lines, 98% branches
     - 99.34%, 98.86%
     - the same RTL
   * - Power (workload), static IR drop
     - none, 2%
     - 78.2 mW, 0.072% (78.2 mW, 0.072%)
     - 78.4 mW, 0.073% (78.4 mW, 0.073%)
   * - Floorplan check
     - every item
     - fails ``chain_balance`` (pixel chains 504 to 514 flops, bound 2), as release 1.1's layout does; release 1.4 changes no chain
     - the same
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

Which parts blank after a metrology reset:

.. list-table::
   :header-rows: 1

   * - Part
     - Blanks from
     - Does not blank
   * - Revisions A and B (140 MHz)
     - release 1.4
     - releases 1.0 and 1.1
   * - 160 MHz grade of revision B
     - release 1.3
     - release 1.2

Release 1.5
-----------

Release 1.5 re-stitches the seven pixel scan chains of revisions A and B to
507 or 508 flops each, from 504 to 514, by an ECO of each revision's release
1.4 routed database (``eco/restitch/``, run record of release 1.5,
specification section Release 1.5); the function is release 1.4's. In each
revision 31 flops move between neighbouring chains and 93 scan nets are
rerouted with every other wire fixed; no cell is added, removed, resized or
moved. Figures of the whole sign-off runs of ``signoff/fdc_1_5.toml`` and
``signoff/fdc_eco_1_5.toml`` with ``--record`` on the layouts of commit
bf03201's stage, and of the project's own scripts on them:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A (release 1.4)
     - Revision B (release 1.4)
   * - Setup, func, slow / typ / fast
     - slack 0 or more at 7.142 ns
     - +0.646 / +1.903 / +2.346 ns (+0.646 / +1.902 / +2.346)
     - +0.613 / +1.907 / +2.348 ns (+0.612 / +1.906 / +2.348)
   * - Setup, shift, slow / typ / fast
     - slack 0 or more
     - +2.606 / +4.376 / +5.340 ns (unchanged)
     - +2.590 / +4.366 / +5.335 ns (unchanged)
   * - Hold, both modes, slow / typ / fast
     - slack 0 or more
     - +0.210 / +0.125 / +0.066 ns (+0.210 / +0.125 / +0.067)
     - +0.209 / +0.124 / +0.067 ns (unchanged)
   * - New scan links, hold in shift, fast / slow
     - slack 0 or more
     - +0.115 / +0.354 ns at worst, 93 links of 5.2 to 96.8 um
     - +0.114 / +0.354 ns at worst
   * - pix_clk insertion, skew, slow / fast
     - 3.0 ns, 0.5 ns budget
     - 1.873 / 0.772 ns, 0.485 / 0.172 ns (unchanged)
     - 1.875 / 0.773 ns, 0.484 / 0.173 ns (1.875 / 0.774, 0.484 / 0.173)
   * - Clock coupling added by the new links
     - reported
     - +3.7 fF at most (``clknet_0__00591_``), none on the guarded leaves
     - +5.1 fF at most (``clknet_leaf_2_met_clk``), none on the guarded leaves
   * - Pixel scan chains
     - within 2 flops
     - 507, 508, 508, 508, 508, 508, 508 (504 to 514); chain 7 649, depth 649 cycles before and after
     - the same
   * - Changed cells against release 1.4
     - at most 4%
     - 0 of 37,536; sign-off's share 0
     - 0 of 37,529; 0
   * - Changed cells against release 1.0's revision A
     - reported
     - 374 (1.01%), as release 1.4
     - 408 (1.10%), as release 1.4
   * - Frozen against release 1.4
     - ports, clock tree, pins, pin order, outline
     - 0 changes each, no ``except``; 93 nets rerouted
     - the same
   * - Wiring against release 1.4's DEF
     - only the edit's nets
     - 93 nets, Metal1 to Metal5 and Via1 to Via4; 0 special nets
     - the same
   * - Equivalence
     - proved
     - sign-off's ``equiv`` against release 1.4's reference and ``rtl`` PASS; the project's equivalence checker: EQUIVALENT with registers free from a reset
     - the same
   * - Abstract and pins
     - release 1.4's
     - identical but for the header line
     - identical but for the header line
   * - Pixel latency, throughput
     - 522 cycles, 560 Mpixel/s
     - 522 cycles, 560.07 Mpixel/s
     - the same
   * - Power (workload), static IR drop
     - none, 2%
     - 78.2 mW, 0.072% (78.2 mW, 0.072%)
     - 78.4 mW, 0.072% (78.4 mW, 0.073%)
   * - Floorplan check
     - every item
     - pass, ``chain_balance`` (1 flop apart) and ``synchronizer_pairs`` (11 pairs) included
     - the same
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed


Clean clones
------------

Each release names the commit of the fresh clone whose ``make signoff``
built it with an empty build folder (run record of the releases):

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Clean-clone verdicts
   * - 1.0, revisions A and B
     - 3123958
     - SIGNOFF PASS for ``fdc`` (30 passed) and ``fdc_eco`` (31 passed), with ``--release`` too; every own script passes
   * - 1.1, revisions A and B
     - 3123958
     - SIGNOFF OPEN for ``fdc_1_1`` and ``fdc_eco_1_1`` (30 passed, equivalence open); every own script passes, the equivalence checker proves both equal. In the clone of 27bb049, with the reference, SIGNOFF PASS for both (31 passed)
   * - 1.2, the 160 MHz grade
     - 37b63a7
     - SIGNOFF PASS for ``fdc_160`` (31 passed), and with ``--release`` at 37b63a7 (32 passed); every own script passes; releases 1.0 and 1.1 as above in the same clone
   * - 1.3, the grade with the blank
     - 27bb049
     - SIGNOFF PASS for ``fdc_160_1_3`` (31 passed), and with ``--release`` at 27bb049 (32 passed); every own script passes; in the same clone SIGNOFF PASS for ``fdc``, ``fdc_eco``, ``fdc_1_1``, ``fdc_eco_1_1`` and ``fdc_160``
   * - 1.4, revisions A and B with the blank
     - 6be4b47
     - SIGNOFF PASS for ``fdc_1_4`` and ``fdc_eco_1_4`` (31 passed each), and with ``--release`` at 6be4b47 (32 passed each); every own script passes but the floorplan check's ``chain_balance`` on both (listed, inherited from release 1.1), so ``make exit 2``; in the same clone SIGNOFF PASS for the six other configurations
   * - 1.5, revisions A and B with balanced pixel scan chains
     - 0befaf3
     - SIGNOFF PASS for ``fdc_1_5`` and ``fdc_eco_1_5`` (31 passed each), and with ``--release`` at 0befaf3 (32 passed each); every own script passes, ``make exit 0``; in the same clone SIGNOFF PASS for the six other configurations in scope (release 1.4's two are superseded)

The first clean clone of 0befaf3 ran beside the release runs and a landing
check, failed the grade's routing check on a time-out under that load and
was ended unfinished; the second, on a machine without other long runs,
gives release 1.5's verdict (run record of the releases).

Release 1.0 was first released at 64ba777 and re-issued at 005d54a; the
clone of 3123958 replaces both, with the same records, databases, abstracts
and timing models. The clone of 37b63a7 (114 minutes, ``make exit 0``) built
the first three releases again and gave the same verdicts for 1.0 and 1.1.
The clone of 27bb049 (116 minutes, ``make exit 0``) built all four; its
layouts are byte for byte those of the project's build, and release 1.1's
configurations now pass whole against the equivalence reference. The clone
of 6be4b47 (173 minutes) built all five with the same verdicts for 1.0 to
1.3; its layouts of releases 1.0, 1.1 and 1.4 are byte for byte the
project's. The second clone of 0befaf3 (197 minutes, ``make exit 0``)
built all six, with release 1.5 in place of release 1.4 in the sign-off and
own scripts, and the same verdicts for 1.0 to 1.3; its layouts of every
release are byte for byte the project's. Releases 1.0 to 1.4 stay buildable
at the head of main by ``make signoff-release-1.0``, ``make
signoff-ceiling``, ``make signoff-grade``, ``make signoff-blank`` and
``make signoff-fdc14``; ``make signoff`` builds all six and signs off every
release but 1.4, which release 1.5 supersedes.

What the releases closed
------------------------

- Specification and interface, the design
  review with every finding and its cover, the clock structure's cases, the
  output ceiling's and release 1.3's included (design review), and
  integration notes for every revision and release.
- RTL of every unit at full size, ``LANES`` = 4, frozen at commit 31c597c;
  release 1.1's change as a patch in ``eco/ceiling/`` and release 1.3's as a
  patch over it in ``eco/blank/``. The testbench's runs of release 1.0 pass on
  every RTL, the ``ceiling`` run on the patched ones, and the ``blank`` cases on
  release 1.3's. Coverage is 99.3% of lines and 98.8% of branches (1.0),
  99.3% and 98.9% (1.1) and 99.34% and 98.86% (1.3); sign-off's mutant
  check catches 30 of 30 and 17 of 20 control mutants on each, and the
  project's mutants of the ceiling's and the blank's paths are caught but
  for two each listed with reasons.
- The flow from synthesis to GDS, with the fixed outline, floorplan, pins,
  power grid, scan chains, the ``pix_clk`` trunk and the SRAM clock branches by
  script, timing and repair in both modes at both corners with sign-off's
  wire capacitance (run record of the closure).
- Revision B by a scripted ECO on the routed base (``eco/``, run record of revision B),
  release 1.1 of both revisions by a scripted functional ECO
  (``eco/ceiling/``, run record of release 1.1), release 1.3 by a scripted
  metal-only ECO of the grade (``eco/blank/``, run record of release 1.3), and release
  1.4 of both revisions by a scripted functional ECO that reads the
  next-state logic from each database (``eco/blank_ab/``,
  run record of release 1.4), and release 1.5 of both revisions by a
  scripted re-stitch of the pixel scan chains (``eco/restitch/``, run record
  of release 1.5), each with its own sign-off configuration.
- Equivalence references for the functional changes: the netlist that each
  layout was made from, with only the changed registers' cones from the
  patched RTL's synthesis (``eco/blank/``), proved equal to the
  patched RTL by the project's equivalence checker. Sign-off's equiv decides
  every point against them for releases 1.1, 1.3 and 1.4.
- Hand-off of every revision and release: database, GDS, abstract, Liberty
  at both corners (each corner written in a session of its own), netlist,
  SPEF at both corners, plain SDC per mode and corner, pin-order file. The
  abstracts and timing models are committed in ``handoff/`` and compared by
  sign-off. The plain SDC is timed against the block's constraints by script
  on every routed database (``make handoff-sdc-check`` and its siblings).
- The 160 MHz grade of revision B (``grade_160/``, ``signoff/fdc_160.toml``,
  run record of the grade): the flow's stages with the grade's settings and
  constraints, spare cells, a clock tree whose register spread holds on a
  second placement, and its hand-off views under ``handoff/grade_160``.
- The project's own scripts on every layout: clock insertion and skew, scan
  shift through all eight chains, the four-state reset simulation (on
  release 1.3 with every active ceiling bit held known), pixel latency, the
  plain SDC check, the floorplan targets (on the grade and release 1.3 with
  the spares in use counted apart), on release 1.1 the cell count and the
  patch check, on release 1.3 the wiring check against release 1.2, and on
  release 1.4 the cell count, the wiring check against release 1.1, the
  edit planner and the stage's plan check, and on release 1.5 the cell
  count, the wiring check against release 1.4, the planner's bound and the
  floorplan check's synchronizer pairs, each seen failing once on a bad
  input (the clock check with the 0.5 ns budget rests on the clock check's
  own failing case; the coupling report has none). Sign-off takes the spare cells with
  no entry of their own, and the project's floorplan check and scan trace
  count them.
