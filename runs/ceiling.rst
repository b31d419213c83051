Release 1.1 by functional ECO
=============================

Release 1.1 adds the output ceiling (interface, Output ceiling) to both
revisions of release 1.0 by a functional ECO on their routed databases
(``make ceiling-eco-a`` and ``ceiling-eco-b``, the ECO's notes in
``eco/ceiling/README.rst``). The RTL change is ``eco/ceiling/ceiling.patch``
on a copy of the frozen RTL. The figures below come from the ECO layouts
built with the scripts of commit ddb12d7, and from the whole sign-off runs
on them.

.. image:: ceiling-layout.png

The picture shows revision A with the 371 cells that the ECO added in red:
the ceiling registers and their load logic beside the stripe sets in the
north, the clamp beside the output registers, and the isolation buffers and
scan links beside the cells they serve.

The patch
---------

The patched RTL synthesizes to 29,801 cells with 4,204 registers, against
29,795 and 4,180 for release 1.0, with the same script and settings. The
functional diff of the two netlists finds:

=====================================  ===========
Item                                   Count
=====================================  ===========
New registers                          24
Changed register inputs                33
Gates copied from the new netlist      221
Nets of the database reused            the rest of each cone
=====================================  ===========

The 33 changed inputs are ``u_met_decoder.words_left[0]`` (the capacity of
type 0x06) and the 32 data inputs of ``u_pixel_out.pix_out_data`` (the
clamp). The new registers are the pending, active and beat ceilings.

Cells changed against release 1.0
---------------------------------

``make ceiling-count-a`` and ``ceiling-count-b`` print::

    cell_changes: added 371 removed 7 resized 0 moved 1 total 379 of 37177 base cells (1.02%) allowance 1487 (4%) PASS
    cell_changes: added 367 removed 7 resized 0 moved 1 total 375 of 37174 base cells (1.01%) allowance 1486 (4%) PASS

=========================  ==========  ==========
Cells                      Revision A  Revision B
=========================  ==========  ==========
New registers              24          24
New gates and tie cells    221         221
Isolation buffers          78          78
Added by repair            48          44
Removed (dead)             7           7
Resized                    0           0
Moved                      1           1
Total                      379         375
Share, against 4%          1.02%       1.01%
=========================  ==========  ==========

Sign-off's ``eco_cell_share`` is 0.0102 (A) and 0.0101 (B).

Timing before and after
-----------------------

Worst slack in ns from the flow's timing on extracted wires, release 1.0
against release 1.1 of each revision:

=============  ==============  ==============  ==============  ==============
Mode, corner   A 1.0           A 1.1           B 1.0           B 1.1
=============  ==============  ==============  ==============  ==============
func, slow     setup 0.694,    setup 0.671,    setup 0.692,    setup 0.637,
               hold 0.191      hold 0.192      hold 0.190      hold 0.191
func, fast     2.342, 0.042    2.329, 0.042    2.351, 0.041    2.330, 0.041
shift, slow    3.050, 0.191    2.593, 0.192    3.046, 0.190    2.571, 0.191
shift, fast    5.480, 0.042    5.343, 0.042    5.479, 0.041    5.337, 0.041
=============  ==============  ==============  ==============  ==============

Sign-off gives setup +0.651 ns and hold +0.068 ns on revision A, and setup
+0.618 ns and hold +0.067 ns on revision B, over every mode and corner.
Shift loses 0.45 ns of setup on the new scan links, which run from the new
flops to the flops they were stitched ahead of, against a 20 ns clock.

The clock check on the same layouts:

=========  ========  ======  ==================  ==================
Clock      Revision  Corner  Release 1.0,        Release 1.1,
                             insertion / skew    insertion / skew
=========  ========  ======  ==================  ==================
pix_clk    A         slow    1.847 / 0.466       1.873 / 0.485
pix_clk    A         fast    0.770 / 0.172       0.772 / 0.172
pix_clk    B         slow    1.854 / 0.468       1.875 / 0.485
pix_clk    B         fast    0.772 / 0.173       0.774 / 0.173
met_clk    A         slow    1.051 / 0.088       1.056 / 0.088
met_clk    B         slow    1.054 / 0.089       1.062 / 0.093
=========  ========  ======  ==================  ==================

Both modes give the same figures. The skew stays under the 0.5 ns budget of
the specification and the 0.6 ns limit.

What went wrong on the way
--------------------------

1. The active ceiling first sat on the active set's gated clock. The leaves
   below that clock gate were full (8 sinks each), so three of its flops had
   no leaf. The patch now loads it on the free clock with an enable.
2. The first placement put each new cell at the mean of all pins on its
   nets, which pulled the clamp and the beat ceiling register to the middle
   of the die, between the lanes and the output registers, and took an
   unbuffered lane pixel net across it: -7.16 ns on the global routes. New
   gates now go beside the registers they feed, new flops to the side of
   their deeper cone, inputs are taken from the nearest buffered copy of
   their signal, and a start net gets a buffer beside its driver for new
   loads more than 100 um away. The next run gave +0.52 ns, and the
   isolation buffers took a start path (the kernel address from the stripe
   control) back from 0.128 ns to the release's 0.69 ns.
3. The repair at first ran over the whole design and resized 15 cells on
   nets that the patch had not touched. Every net and cell off the patch is
   now held while it runs, and the count has no resized cell.
4. New flops on the nearest leaf with room raised pix_clk skew to 0.642 ns
   at the slow corner, because some leaves feed clock gates and arrive a gate
   delay early. A new flop now joins only a leaf that clocks flops alone, and
   moves among that leaf's sinks: 0.468 ns.
5. The first sign-off of the edited databases failed equivalence: six new
   registers had a wrong next state. The patch had reused database nets by
   gate name, but the flow's repairs had rewired inverters in the database,
   so a gate of the same name drove the complement. Reused nets are now
   chosen by their function in the database's own netlist, and the ECO stage
   now runs the patch check, which finds such a fault on random patterns in
   half a minute::

       FAIL  equiv        5 of 6 items passed, 612 s
       fail registers: 6 of 4204 registers' next states differ from the synthesised netlist: u_cfg.pending_ceiling[1], ...

Equivalence left open
---------------------

With the patch fixed, sign-off's equivalence check still leaves 15 register
next states undecided, on both revisions::

    ERROR equiv        5 of 6 items passed, 1228 s
    error registers: 15 of 4204 registers' next states are undecided: g_lane[2].u_lane.products[0][10], ...

They are bits 5 to 19 of lane 2's first product, a 12 x 10 multiply that
the patch does not touch. The resynthesis builds that multiplier from other
gates than release 1.0's synthesis did, and the check can't decide the two
apart in its time. Four attempts:

==============================================================  =================
Attempt                                                         Undecided
==============================================================  =================
Resynthesized netlist, default time-outs                        15
The same with ``patience`` 4 (996 s)                            9
Resynthesis with release 1.0's operator choices                 15
The same with ``patience`` 4                                    9
==============================================================  =================

A fifth took that product's whole cone from the new netlist into the
database (450 more gates). The check would then meet the new netlist's own
gates, but the copied multiplier missed setup by 0.173 ns after the repair,
and it was dropped. Against release 1.0's synthesized netlist the same check
decides every unchanged register in 38 s and finds exactly the 33 patched
registers changed and the 24 new ones unpaired. The project's equivalence
checker proves the edited netlists of both revisions equal to the patched
RTL (``make ceiling-equivalence-a`` and ``-b``), sign-off's RTL comparison
passes on both revisions, and the patch check finds no difference. The
checker's verdict lines for both revisions, from the clean clones of
3123958 and 37b63a7, are kept with the tools' log excerpts
(``tools/logs/release_equivalence.txt``). The item stands in
``signoff/pending`` as a fault of the tool's reach, and release 1.1 is
issued at 3123958 with it open (run record Release runs).

Sign-off
--------

The first whole runs failed only equivalence and the record, which had no
row yet. With the equivalence item listed as pending, the runs with
``--record`` on the same layouts wrote release 1.1's rows of
``runs/signoff.csv`` and ended::

    OPEN  equiv        5 of 6 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 2969 s
    SIGNOFF OPEN fdc_1_1 (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record
    SIGNOFF OPEN fdc_eco_1_1 (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record

The frozen check held ports, pins, pin order, outline and the clock tree,
with the 24 new flops excepted. Gate simulation ran all 12 bench runs on the
synthesized and the edited netlists from three random starts and all ones.
Coverage of the patched RTL is 99.3% of lines and 98.9% of branches, and the
mutants 30 of 30 and 17 of 20. The project's own scripts passed on both
revisions: clock check, scan shift through all eight chains with the new
flops in chains 0 to 6, the four-state reset, the plain constraints check
and the latency of 522 cycles.

Not checked: the density of the new cells' region (the top's fill), and a
second placement of the ECO.
