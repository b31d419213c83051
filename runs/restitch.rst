Release 1.5 by re-stitch of the pixel scan chains of revisions A and B
=======================================================================

Release 1.5 brings the seven ``pix_clk`` scan chains of revisions A and B
back within the flow's bound of 2 flops, by an ECO of each revision's
release 1.4 routed database (``make fdc15-eco-a`` and ``fdc15-eco-b``,
notes in ``eco/restitch/README.rst``; specification, Release 1.5). No
function changes. The figures below come from the edited layouts of the
stage of commit bf03201 (its stage script gives the layouts that sign-off
read byte for byte), and the whole sign-off runs on them with ``--record``.

.. image:: restitch-edit.png

The picture (``make fdc15-picture-a``, copied here) shows revision A over
the box of the moved flops (1518 x 884
um from (370.8, 143.9), 1 um a pixel): the 93 changed nets in green, each
with its functional wires too, and the 31 moved flops highlighted, north
and south of the band of line buffer and height store SRAMs across the
core's middle. Revision B's moves are the same flop for flop.

Chains and depth
----------------

Both revisions hold the same chains before and after (the stage's traces,
and the floorplan check and scan trace of each layout):

=========================  ===================================  ===============
Layout                     Pixel chains 0 to 6 (flops)          Chain 7, depth
=========================  ===================================  ===============
release 1.4 (1.1 to 1.4)   504, 504, 505, 506, 510, 512, 514    649, 649 cycles
release 1.5                507, 508, 508, 508, 508, 508, 508    649, 649 cycles
=========================  ===================================  ===============

The test depth is 649 shift cycles before and after, set by the metrology
chain: balancing the pixel chains saves no cycle (design review, D1). The
base's allocation of seven pixel chains and one metrology chain, where six
and two would give 589 cycles, is left to a later layout.

The eleven synchronizer pairs (three reset synchronizers, eight pointer
bits of the command FIFO) stand as first stage then second on their chains
before and after; none of them moved, and no unit went between a pair's
stages. The floorplan check's ``synchronizer_pairs`` passes on every layout
of releases 1.0 to 1.5 and the grade, and fails on the copy with a flop put
between the pixel reset synchronizer's stages (``make fdc15-pair-fails``).

The moves
---------

The flow stitched the chains by position, west to east, so the long chains
4 to 6 lie east and the short chains 0 to 3 west. Flops moved by chain
pair: 6 to 5: 6; 5 to 4: 3; 5 to 3: 5; 5 to 2: 2; 4 to 3: 1; 4 to 2: 4;
3 to 1: 4; 2 to 1: 3; 1 to 0: 3. That is 31 flops in 31 moves (single
flops, no pair), against a surplus of 12 over 508: every move is between
neighbouring chains with each new link at most 100 um, and none passes the
guarded clock leaves. No chain end moved. Per move, from the stage's plan
report (positions counted from ``scan_in``, 1 for the first flop; the
bridge joins the flops on either side of the moved flop):

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 40 10

   * - Move
     - Flop
     - From chain, position
     - To chain, between
     - New links (um): bridge, into, out of
   * - 1
     - ``u_cfg.pending_row_step[15]$_SDFF_PP0_``
     - 4, 21
     - 3: after ``u_cfg.active_row_step[10]$_SDFF_PP0_``, before ``u_cfg.pending_row_step[12]$_SDFF_PP0_``
     - 10.0, 11.4, 17.1
   * - 2
     - ``u_line_buffer.g_buffer[0].g_slot[1].captured[22]$_DFF_P_``
     - 4, 124
     - 2: after ``u_height_store.g_bank[1].write_data[5]$_DFF_P_``, before ``u_height_store.g_bank[1].write_data[6]$_DFF_P_``
     - 33.1, 28.3, 16.2
   * - 3
     - ``u_window.sum_of_four[44]$_DFF_P_``
     - 5, 227
     - 2: after ``u_window.sum_of_four[95]$_DFF_P_``, before ``u_window.sum_of_four[96]$_DFF_P_``
     - 17.2, 89.0, 69.6
   * - 4
     - ``u_window.sum_of_eight[18]$_DFF_P_``
     - 5, 250
     - 3: after ``u_window.sum_of_four[17]$_DFF_P_``, before ``u_window.sum_of_four[19]$_DFF_P_``
     - 22.9, 43.1, 17.7
   * - 5
     - ``u_line_buffer.g_buffer[2].g_slot[0].captured[2]$_DFF_P_``
     - 3, 158
     - 1: after ``g_lane[2].u_lane.products[4][3]$_DFF_P_``, before ``g_lane[2].u_lane.sums[12]$_DFF_P_``
     - 7.1, 27.0, 37.8
   * - 6
     - ``u_window.sum_of_four[41]$_DFF_P_``
     - 5, 294
     - 3: after ``u_window.sum_of_four[4]$_DFF_P_``, before ``u_window.sum_of_four[2]$_DFF_P_``
     - 17.8, 42.5, 64.0
   * - 7
     - ``u_line_buffer.g_buffer[2].g_slot[1].captured[2]$_DFF_P_``
     - 3, 337
     - 1: after ``g_lane[2].u_lane.total[7]$_DFF_P_``, before ``g_lane[2].u_lane.sums[13]$_DFF_P_``
     - 16.8, 50.5, 27.4
   * - 8
     - ``u_window.sum_of_eight[14]$_DFF_P_``
     - 5, 241
     - 3: after ``u_window.sum_of_four[38]$_DFF_P_``, before ``u_window.sum_of_four[13]$_DFF_P_``
     - 43.6, 47.8, 34.0
   * - 9
     - ``u_line_buffer.g_buffer[2].g_slot[2].captured[2]$_DFF_P_``
     - 3, 340
     - 1: after ``g_lane[2].u_lane.pixel[7]$_DFF_P_``, before ``g_lane[2].u_lane.pixel[0]$_DFF_P_``
     - 5.7, 48.1, 56.8
   * - 10
     - ``u_pixel_out.pix_out_data[5]$_DFF_P_``
     - 6, 403
     - 5: after ``u_line_buffer.g_buffer[3].g_slot[0].captured[29]$_DFF_P_``, before ``u_line_buffer.g_buffer[3].g_slot[1].captured[29]$_DFF_P_``
     - 28.3, 7.6, 12.3
   * - 11
     - ``u_window.sum_of_four[123]$_DFF_P_``
     - 5, 47
     - 2: after ``u_window.sum_of_four[102]$_DFF_P_``, before ``u_window.sum_of_four[94]$_DFF_P_``
     - 75.8, 96.8, 49.8
   * - 12
     - ``u_line_buffer.g_buffer[0].g_slot[2].captured[1]$_DFF_P_``
     - 2, 355
     - 1: after ``g_lane[2].u_lane.pixel[1]$_DFF_P_``, before ``g_lane[2].u_lane.lane_pixel[5]$_DFF_P_``
     - 6.2, 25.8, 7.4
   * - 13
     - ``u_classifier.slope[10]$_DFF_P_``
     - 1, 141
     - 0: after ``u_classifier.product_slope[9]$_DFF_P_``, before ``u_classifier.upper_before[5]$_DFF_P_``
     - 14.7, 8.1, 15.7
   * - 14
     - ``u_line_buffer.g_buffer[1].g_slot[2].captured[25]$_DFF_P_``
     - 6, 142
     - 5: after ``u_line_buffer.g_buffer[3].g_slot[0].captured[30]$_DFF_P_``, before ``u_line_buffer.g_buffer[3].g_slot[1].captured[20]$_DFF_P_``
     - 8.0, 25.7, 18.1
   * - 15
     - ``u_window.sum_of_eight[16]$_DFF_P_``
     - 5, 245
     - 3: after ``u_window.sum_of_four[18]$_DFF_P_``, before ``u_window.sum_of_four[16]$_DFF_P_``
     - 81.6, 28.0, 46.3
   * - 16
     - ``u_line_buffer.g_buffer[2].g_slot[1].captured[13]$_DFF_P_``
     - 3, 163
     - 1: after ``u_kernel_store.g_copy[2].coefficients[52]$_DFF_P_``, before ``u_kernel_store.g_copy[2].coefficients[54]$_DFF_P_``
     - 15.2, 86.5, 69.2
   * - 17
     - ``g_lane[0].u_lane.products[0][19]$_DFF_P_``
     - 1, 214
     - 0: after ``g_lane[0].u_lane.products[0][20]$_DFF_P_``, before ``g_lane[0].u_lane.products[0][10]$_DFF_P_``
     - 17.1, 8.5, 20.3
   * - 18
     - ``u_window.sum_of_four[158]$_DFF_P_``
     - 6, 136
     - 5: after ``u_window.sum_of_four[139]$_DFF_P_``, before ``u_window.sum_of_four[159]$_DFF_P_``
     - 20.1, 30.1, 13.1
   * - 19
     - ``u_window.sum_of_four[129]$_DFF_P_``
     - 5, 337
     - 4: after ``u_window.g_row[2].older[9]$_DFF_P_``, before ``u_window.g_row[2].older[12]$_DFF_P_``
     - 16.7, 16.1, 11.9
   * - 20
     - ``u_window.g_row[0].older[4]$_DFF_P_``
     - 4, 229
     - 2: after ``u_window.sum_of_four[32]$_DFF_P_``, before ``u_window.sum_of_four[31]$_DFF_P_``
     - 26.7, 40.1, 33.1
   * - 21
     - ``g_lane[0].u_lane.products[5][0]$_DFF_P_``
     - 2, 242
     - 1: after ``g_lane[0].u_lane.products[3][0]$_DFF_P_``, before ``g_lane[0].u_lane.products[5][2]$_DFF_P_``
     - 18.9, 17.3, 18.9
   * - 22
     - ``g_lane[0].u_lane.products[1][15]$_DFF_P_``
     - 1, 221
     - 0: after ``g_lane[0].u_lane.products[1][8]$_DFF_P_``, before ``g_lane[0].u_lane.sums[5]$_DFF_P_``
     - 25.9, 16.2, 12.1
   * - 23
     - ``u_window.sum_of_four[147]$_DFF_P_``
     - 6, 161
     - 5: after ``g_lane[1].u_lane.sums[8]$_DFF_P_``, before ``u_window.center[15]$_DFF_P_``
     - 19.5, 24.8, 19.4
   * - 24
     - ``u_window.sum_of_four[49]$_DFF_P_``
     - 5, 223
     - 3: after ``u_window.g_row[0].older[18]$_DFF_P_``, before ``u_window.g_row[4].older[9]$_DFF_P_``
     - 13.7, 96.8, 74.8
   * - 25
     - ``g_lane[3].u_lane.products[0][10]$_DFF_P_``
     - 6, 57
     - 5: after ``g_lane[3].u_lane.products[1][1]$_DFF_P_``, before ``g_lane[3].u_lane.products[0][1]$_DFF_P_``
     - 12.4, 29.0, 23.3
   * - 26
     - ``u_line_buffer.g_buffer[3].g_slot[1].captured[0]$_DFF_P_``
     - 5, 71
     - 4: after ``u_window.g_row[4].newer[10]$_DFF_P_``, before ``u_line_buffer.g_buffer[1].g_slot[0].captured[24]$_DFF_P_``
     - 20.8, 7.6, 28.7
   * - 27
     - ``u_window.g_row[1].older[27]$_DFF_P_``
     - 4, 190
     - 2: after ``u_window.sum_of_four[91]$_DFF_P_``, before ``u_window.sum_of_four[101]$_DFF_P_``
     - 23.3, 52.1, 68.9
   * - 28
     - ``g_lane[3].u_lane.products[2][1]$_DFF_P_``
     - 6, 43
     - 5: after ``g_lane[3].u_lane.sums[10]$_DFF_P_``, before ``g_lane[3].u_lane.sums[8]$_DFF_P_``
     - 19.1, 20.3, 26.9
   * - 29
     - ``u_pixel_out.eos[4]$_SDFF_PP0_``
     - 5, 57
     - 4: after ``u_line_buffer.write_address[2]$_DFF_P_``, before ``u_pixel_out.valid[5]$_SDFF_PP0_``
     - 42.2, 16.8, 9.5
   * - 30
     - ``u_stripe_ctrl.flush_phase[0]$_SDFFE_PP0P_``
     - 4, 97
     - 2: after ``u_height_store.g_bank[1].address[6]$_DFF_P_``, before ``u_height_store.g_bank[0].g_slot[1].captured_upper[11]$_DFF_P_``
     - 21.4, 75.5, 75.5
   * - 31
     - ``u_line_buffer.g_buffer[2].g_slot[2].captured[6]$_DFF_P_``
     - 2, 159
     - 1: after ``g_lane[2].u_lane.lane_pixel[7]$_DFF_P_``, before ``u_line_buffer.write_data[4]$_DFF_P_``
     - 5.2, 19.9, 34.7

New links, both revisions (``links.rpt``): 93, from 5.2 to 96.8 um; slack at
the receiving ``SCD`` pin in ``shift``:

========  ==================  ==================  ==================  ==================
Revision  Hold, fast corner   Hold, slow corner   Setup, slow corner  Setup, fast corner
========  ==================  ==================  ==================  ==================
A         +0.115 ns at worst  +0.354 ns at worst  +18.271 ns          +19.275 ns
B         +0.114 ns at worst  +0.354 ns at worst  +18.232 ns          +19.262 ns
========  ==================  ==================  ==================  ==================

No link misses hold, so no delay cell was needed; the stage would have
failed on one, since it places none.

Cells, wiring and frozen items
------------------------------

::

    A: cell_changes: added 0 removed 0 resized 0 moved 0 total 0 of 37536 base cells (0.00%) allowance 1501 (4%) PASS
    A: cell_changes: added 366 removed 7 resized 0 moved 1 total 374 of 37177 base cells (1.01%) allowance 1487 (4%) PASS
    B: cell_changes: added 0 removed 0 resized 0 moved 0 total 0 of 37529 base cells (0.00%) allowance 1501 (4%) PASS
    B: cell_changes: added 362 removed 10 resized 0 moved 36 total 408 of 37177 base cells (1.10%) allowance 1487 (4%) PASS

Release 1.5 changes no cell against release 1.4 (0 of 37,536 in A and of
37,529 in B against the 4%), and cumulatively against release 1.0's
revision A the counts stay release 1.4's: 374 (1.01%, ceiling and blank)
and 408 (1.10%, pin ECO, ceiling and blank). Sign-off's ``eco_cell_share``
is 0 on both. Sign-off's ``frozen`` against each revision's release 1.4 DEF
keeps ports, clock_tree, pins, pin_order and outline with no ``except``:
``ports``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` 0 changes each; cells added, removed, resized and moved 0; nets rerouted 93.

Release 1.3's wiring check against release 1.4's DEF, both revisions::

    touched layers: 93 nets differ, layers Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    touched layers: 0 special nets differ
    touched layers: PASS, only the edit's 93 nets differ

The 93 nets are the Q nets whose scan loads changed (three per move). The
check's failing case (one clock wire moved by a track) fails naming a
``clknet_`` net on both revisions. The route closed with 0 markers, 0
antenna violations and 0 wiring faults.

Timing
------

Sign-off's slack in ns, release 1.5 against release 1.4 (the recorded whole
runs of ``fdc_1_4`` and ``fdc_eco_1_4``); revision B at its ECO budgets:

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  A setup 1.5      B setup 1.5      A hold 1.5       B hold 1.5
               (1.4)            (1.4)            (1.4)            (1.4)
=====  ======  ===============  ===============  ===============  ===============
func   slow    +0.646 (+0.646)  +0.613 (+0.612)  +0.210 (+0.210)  +0.209 (+0.209)
func   typ     +1.903 (+1.902)  +1.907 (+1.906)  +0.125 (+0.125)  +0.124 (+0.124)
func   fast    +2.346 (+2.346)  +2.348 (+2.348)  +0.066 (+0.067)  +0.067 (+0.067)
shift  slow    +2.606 (+2.606)  +2.590 (+2.590)  +0.210 (+0.210)  +0.209 (+0.209)
shift  typ     +4.376 (+4.376)  +4.366 (+4.366)  +0.125 (+0.125)  +0.124 (+0.124)
shift  fast    +5.340 (+5.340)  +5.335 (+5.335)  +0.066 (+0.067)  +0.067 (+0.067)
=====  ======  ===============  ===============  ===============  ===============

Setup moves by a picosecond at most, the other way round if at all. The
worst hold of revision A at the fast corner goes from +0.0675 to +0.0663
ns: it is the input path from ``met_tdata[16]`` to
``u_met_decoder.kernel_low[16]``, the latest ``met_clk`` sink, whose clock
came 1 ps later with the coupling that new links added to ``met_clk``
leaves, which the guard does not cover (it guards ``pix_clk`` leaves only).
Power at the workload: 78.2 mW (A) and 78.4 mW (B), as release 1.4; static
IR drop 0.072% on both (VSS, the worse rail), as release 1.4. Routed wire
length 2,518,873 um in A (release 1.4: 2,520,010) and 2,543,097 um in B
(2,544,240): the new links are shorter than the links they replace.

Clock
-----

The clock check (``make fdc15-clock-check-a``, ``-b``) on the hand-off
SPEF, with the 0.5 ns budget as its skew limit, beside release 1.4's own
check, ``func`` mode (``shift`` gives the same clock figures):

========  ======  ========================  ========================  ===============================
Revision  Corner  pix_clk insertion, ns     pix_clk skew, ns          met_clk insertion, skew, ns
                  1.5 (1.4)                 1.5 (1.4)                 1.5 (1.4)
========  ======  ========================  ========================  ===============================
A         slow    1.873 (1.873)             0.485 (0.485)             1.059, 0.091 (1.056, 0.089)
A         fast    0.772 (0.772)             0.172 (0.172)             0.424, 0.028 (0.423, 0.028)
B         slow    1.875 (1.875)             0.484 (0.484)             1.067, 0.099 (1.062, 0.094)
B         fast    0.773 (0.774)             0.173 (0.173)             0.427, 0.031 (0.425, 0.029)
========  ======  ========================  ========================  ===============================

The coupling that the new links add to the clock nets, by
``eco/restitch/scripts/clock_coupling.py`` on the stage's extraction of the
start and of the edit (941 clock nets each)::

    A: clock coupling: 941 clock nets, 168 changed, largest increase +3.669 fF, sum of changes +9.881 fF
    B: clock coupling: 941 clock nets, 164 changed, largest increase +5.055 fF, sum of changes +5.758 fF

The largest are on ``clknet_0__00591_`` (A, a gate's trunk of 131.8 fF in
all) and ``clknet_leaf_2_met_clk`` (B, 56.4 fF in all), which moved
``met_clk`` insertion by 5 ps in B. The guarded ``pix_clk`` leaves gained
none of it, and insertion and skew of ``pix_clk`` are release 1.4's.

Trials
------

================================  ================================================  ==============================================
Trial                             Result                                            Cause and next step
================================  ================================================  ==============================================
Plan only: moves straight from a  5 moves, chains 504 504 508 508 508 509 514,      the flow stitched by position: the long chains
long to a short chain, links      spread 10; the planner failed                     lie east, the short ones west, with few flops
within 80 um                                                                        of one near the other; the planner now moves
                                                                                    flops along paths of neighbouring chains
Plan only: paths of neighbours,   24 moves, spread 1; the longest new link a        a flop that sat between far flops leaves a
no bound on a link's length       bridge of 890.6 um                                long bridge; links bound to 100 um, about the
                                                                                    90th percentile of the flow's own links
Plan only: bound 100, 60, 40 um   25, 36 and 42 moves, longest links 98.8, 59.0     100 um kept: the fewest moves with links
                                  and 39.7 um                                       no longer than most of the flow's own
Stage, bound 100 um, no guard     25 moves, 75 nets, route clean, worst new link    the bridge over a moved flop of line buffer
                                  hold +0.104 ns; pix_clk skew 0.485 to 0.492 ns    2 ran past the leaf net of the latest sink
                                  (A), 0.484 to 0.491 (B), insertion +8 ps; the     (``clknet_leaf_5__00611_``, which drives only
                                  latest sink's leaf gained 4.9 fF                  ``g_buffer[2].g_slot[1].captured[14]``), 16 ps
                                                                                    ahead of the next sink; within the budget but
                                                                                    7 of its 15 ps taken: the planner now keeps
                                                                                    new links off the leaves of the sinks within
                                                                                    30 ps of the latest
Stage, the guard (7 leaves of 32  31 moves, 93 nets, route clean, worst hold        kept (commit bf03201)
sinks)                            +0.114 ns; pix_clk insertion and skew equal
                                  release 1.4's; largest clock coupling +5.1 fF
                                  (a met_clk leaf, B)
================================  ================================================  ==============================================

Each plan-only trial took a second and each stage run with both revisions
under two minutes, so the trials ran the whole stage rather than a route
estimate.

Equivalence
-----------

The function is release 1.4's with ``scan_en`` and ``scan_mode`` at 0, so
sign-off's ``equiv`` compares each edited netlist with release 1.4's
reference and ``rtl`` with release 1.4's patched RTL: both PASS on both
revisions. The project's equivalence checker proves each edited netlist
equal to release 1.4's patched RTL with registers free from a reset, and
release 1.4's reference equal to the same RTL (``make fdc15-scripts``; the
verdict lines are kept with the tools' logs)::

    release 1.4 reference:   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...
    revision A, release 1.5: Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...
    revision B, release 1.5: Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...

None of them sees scan data. The stitching is proved by the floorplan
check's chain trace (every chain from its ``scan_in`` to its ``scan_out``,
each flop once, one clock each, the pairs in place) and by the scan shift
simulation of each hand-off netlist through all eight chains, with the
order read from that netlist; its trace equals the hand-off's chain file.

Sign-off and own scripts
------------------------

Whole runs with ``--record`` (``make signoff-fdc15-run-a`` and ``-b``, 6
threads each, both in 48 minutes)::

    SIGNOFF PASS fdc_1_5: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS fdc_eco_1_5: 31 passed; not applicable: levels, faults, record

Every check passed on both: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, rebuilt and goals.

The project's own scripts on both edited layouts (``make fdc15-scripts``,
exit 0 in 15 minutes, after the stage of commit bf03201 had rebuilt both
layouts byte for byte as those that sign-off read)::

    cell count against release 1.4 and release 1.0:   PASS (0, and 374 / 408), failing case (12 of 200 moved) FAIL as it must
    wiring check and its failing case:                 PASS; FAIL, 1 nets outside the edit differ, such as clknet_ (both)
    abstract against release 1.4's:                    header line only (both)
    clock check, 0.5 ns skew limit, hand-off SPEF:     0 failures in every mode and corner (both)
    plain SDC check:                                   Verdict: PASS (both)
    scan shift of the hand-off netlist:                scan: PASS, 8 chains; trace equal to fdc.chains (both)
    four-state reset and its failing case:             reset: PASS, 0 cycles with an unknown active ceiling bit; the broken copy FAILs (both)
    floorplan check:                                   floorplan targets: all passed (both)
    pixel latency:                                     latency: PASS, 522 cycles over 3 stripes (limit 524) (both)
    equivalence checker:                               EQUIVALENT, registers free (both, and release 1.4's reference)
    planner's failing case (links at most 5 um):       eco: planner: the pixel chains end at 504 504 505 506 510 512 514, spread 10, beyond the bound of 1 flops
    floorplan check's failing case:                    FAIL  synchronizer_pairs     1 of 11 meta flops not directly ahead of the flop they feed: u_pix_reset_sync.meta$_DFF_P_

Weaknesses, listed in the README: at release 1.5's commit the stage
placed no hold delay cell (a link with negative hold slack failed it; none
had one; the delay cell came after, section Delay cells after the release);
the planner's 31
moves are its own figure, not a proven least number under its neighbour
rule; its guard uses a box around each leaf's cells and covers ``pix_clk``
leaves only, and the ``met_clk`` coupling cost revision A 1 ps of its worst
hold; the depth stays 649 cycles.

Coupling measure of release 1.4
-------------------------------

The coupling script, run on release 1.4's own stage extractions of revision
A (release 1.1's database against release 1.4's), gives +4.202 fF at most,
on ``clknet_2_0__f__00627_``; release 1.4's run record gives 2.9 fF at most,
by a method it does not name. The figure of release 1.4 is left as recorded
and this difference is listed in the README.

Delay cells after the release
-----------------------------

The specification's Release 1.5 gives a new link that misses hold in
``shift`` a delay cell over fill; at release 1.5's commit (0befaf3) the
stage failed on such a link instead. Commit 5160e92 adds the step
(``eco/restitch/README.rst``, step 5): each link under ``ECO_HOLD_TARGET``
(0 ns unless set) at either corner gets the flow's scan-in delay cell
(``sg13g2_dlygate4sd3_1``) on the nearest free stretch of fill to the
link's midpoint, its nets are routed with every other wire fixed, the gaps
refilled, and a link still under the target fails the stage. With the
target at 0, ``make fdc15-eco-a`` and ``fdc15-eco-b`` at 5160e92 gave
release 1.5's DEF, netlist, SPEF, database, plan and link reports byte for
byte (the GDS differs only in its dates), so the released layouts stand.

Trials, each on revision A's start with a hold target of 0.15 ns (8 links
under it) but the last, 2 threads:

======================================  ===============================================  ==============================================
Trial                                   Effect                                           Cause and what followed
======================================  ===============================================  ==============================================
Nearest stretch of fill, no wire check  17 router markers (11 shorts, 6 spacing)         other nets' Metal1 wires run over fill; the
                                                                                         delay cell's pins and obstructions met them:
                                                                                         stretches must be clear of Metal1 wiring
Stretch clear of Metal1 by 0.2 um       2 spacing markers beside ``restitch_hold_3``     a neighbour's pin via 0.34 um from the cell's
                                                                                         edge; clearance raised to 0.5 um
Clear by 0.5 um (kept)                  0 markers; 8 cells, 19 fill cells out, 21 in;    kept
                                        their links' hold +0.357 to +0.393 ns at fast
Target 2 ns (every link, 93 cells)      5 router markers; the stage failed on its        not a hold failure: the failing case uses
                                        route, not on hold                               a buffer instead (below)
======================================  ===============================================  ==============================================

The make targets, run in the project's folder at 8 threads::

    fdc15-hold-case   eco: 8 delay cells placed, 19 fill cells taken out
                      eco: with 8 delay cells, worst hold slack 0.151 ns in shift on the new links
                      touched layers: PASS, only the edit's 101 nets differ
    fdc15-hold-fails  eco: 22 delay cells placed, 31 fill cells taken out  (sg13g2_buf_1, target 0.17 ns)
                      eco: 2 of the new links still miss the hold target of 0.17 ns in shift with their delay cells

These cases exercise the step; no shipped layout carries a delay cell, and
they ran in the project's folder, not in a clean clone. The whole ``make
fdc15-scripts`` at a98a9d3, in the project's folder with the stage rerun
at 5160e92, ended ``make exit 0`` in 13 minutes, the two cases included.
A trial with 93 delay cells (target 2 ns) left router markers, so a dense
insertion is not shown to route.
