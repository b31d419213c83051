Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases came later from a
reading of the plan alone. Each row gives the failing case, its severity, the
fix that the specification now carries (or the reason for none), and the test
or run that covers it. Test names are the testbench's ``+test=`` runs, and
each of them passes on the RTL (run records in runs/).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flush of 2 x 256 beats never completes the last beat of a stripe, so every stripe loses its last beat and its eos.
     - blocking
     - The flush makes 513 completion events. The next stripe may start in the 513th cycle after eos.
     - ``stripes`` (1, 2 and 3 rows at the shortest gap) and ``workload``: every stripe gives rows x 256 beats with sos and eos
   * - R2
     - With kernel reads in the front end and multiplies in the free-running lanes, the last beats before an idle cycle take the previous beat's kernel.
     - serious
     - The kernel address is set up with the window register and the coefficients travel with the valid bit through the lane pipeline.
     - ``stripes``: a class change on each of the last beats of a row and a stripe, followed by idle cycles
   * - R3
     - One in-order FIFO, a kernel reload sent mid-stripe ahead of the next tile, and no idle cycle until the flush ends: the tile is blocked and the next stripe runs on old heights.
     - serious
     - Kernel writes use every cycle without a kernel read, including the first 513 events of each stripe. The bank select is part of the stripe set. The interface document states the packet order and the times.
     - ``workload``: back-to-back stripes with a 64-kernel reload each; ``sets``: a kernel packet ahead of a tile
   * - R4
     - A second tile arriving during a long stripe overwrites the tile that waits for the next stripe.
     - serious
     - Heights and configuration form a stripe set, complete at the tile's last word. A further set waits in the FIFO until the swap.
     - ``sets``: two sets during one stripe; the second waits with ``met_tready`` low
   * - R5
     - A pixel reset alone empties the FIFO and loses commands, and an asynchronous reset can move an SRAM enable inside its hold window.
     - serious
     - ``pix_rst_n`` resets the pixel datapath only. Every reset acts synchronously, so SRAM enables change only at clock edges.
     - ``pixreset``: pixel resets during a reload, a tile and waiting kernel writes, after which every command has landed; ``minreset``
   * - R6
     - In scan mode only each domain's own reset synchronizer was bypassed, so a 0 shifting through the cross-domain copy clears flops while they shift.
     - serious
     - Every reset synchronizer, the cross-domain copy included, is bypassed in ``scan_mode``.
     - ``make scan-shift``: all eight chains shifted, then a capture with unknown synchronizer flops, which a missing bypass turns into unknown flops
   * - R7
     - Re-registering the metrology handshake in the ECO overflows the FIFO, and the frozen tree has no ``met_clk`` leaf near the south edge.
     - serious
     - The ECO only rebuffers. Revision A's metrology ports are timed against 8.0 ns.
     - revision A timing against 8.0 ns (the base constraints); revision B's gate simulation in its sign-off runs every bench run on revision B's netlist, among them ``sets`` (a set waits in the full FIFO with ``met_tready`` low for 1,400 cycles) and ``pixreset`` (kernel writes wait behind reads with the FIFO full through a pixel reset)
   * - R8
     - At LANES = 4, lane 3 of beat 255 needs grid point 256, which the tile does not hold.
     - minor
     - Grid point 256 is taken equal to point 255 in the RTL and the model.
     - ``random``: a tile with a steep last interval, checked on every row's last beat
   * - R9
     - A window of LANES + 4 columns drops two pixels that the next beat needs.
     - minor
     - The window stores 2 * LANES + 2 columns.
     - ``random``: images compared pixel by pixel with the model, edges included
   * - R10
     - 6,000 scan flops alone take 0.41 mm2, so the first cell-area estimate was too small and the outline would start at 61%.
     - minor
     - The outline is computed from the synthesized netlist at 54%.
     - the floorplan target check on every placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Set N+1 can leave the FIFO only after stripe N starts, and its kernels follow its 576-cycle tile, so they miss the 513-event window and back-to-back stripes use the old bank.
     - serious
     - The bank select is part of the stripe set and applies at the swap. Kernel packets for a bank that is neither active nor pending are sent ahead of the tile, so they meet the first 513 events.
     - ``workload``: back-to-back stripes, each with its reload sent ahead of its tile
   * - S2
     - An asynchronous reset assertion clears the lanes' valid bits between edges, so the FIFO pop and the SRAM write enable disagree and a command is lost. A metrology reset clears active bank bits, which are kernel SRAM address bits, inside an enabled read's hold window.
     - serious
     - Both edges of every reset pass through a synchronizer and every register resets synchronously, with its clock gate opened by the reset.
     - ``pixreset``: a pixel reset while kernel writes wait; ``sweep``: a metrology reset at each pixel cycle from -4 to 20 of a kernel word's crossing; ``minreset``
   * - S3
     - Revision B's pixel output budget leaves 3.04 ns, which the clock insertion delay of 2.3 to 2.9 ns would use up.
     - none as stated
     - Port budgets count from the mean clock arrival at the block's registers, as the constraints' ``at_mean_arrival`` sets them, so the insertion delay is not part of the 3.04 ns. What remains is that the output registers' clock must stay near the mean, which the clock tree and sign-off's clock check hold them to.
     - sign-off timing and clock checks on the routed base, which is constrained at 3.9 ns
   * - S4
     - With idle cycles between rows, the last beat of each row waits for the first beat of the row after next, 20 cycles past the latency limit.
     - serious
     - Column 255 completes in the cycle after beat (r+2, 255), with the east edge replicated.
     - ``random``: a stripe with a fixed row period T and idle cycles between rows, latency 2T + 10 checked on every column of every row but the last two, at most 2T + 12 on all

Clock structure review
----------------------

The ``pix_clk`` trunk and the SRAM branches are built by script ahead of and
after the tree builder (see the specification, Clock tree). The cases below
were worked through that structure before its first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The tree builder treats the placed trunk as ordinary buffers and rebuilds it, or balances only the nets that it is given, so that the register trees behind the clock gates come out up to 1 ns later than those on the taps.
     - serious
     - The trunk and the band taps are dont_touch, and the builder runs from the pin through them, so that it balances every register and clock gate of both bands through the trunk. A first layout that named only the tap and gated nets to the builder left 1.6 ns of skew.
     - ``make clock-check`` on the final layout: insertion and skew of every register, in both modes at both corners
   * - C2
     - The SRAM clock pins are taken off the clock while the builder runs. If the branch step left one of them off, that SRAM would be unclocked.
     - serious
     - The branch step connects every held pin to a buffer of its own, and the clock check counts the macro pins of each clock.
     - ``make clock-check``: 16 macro pins on ``pix_clk``; sign-off's clocks check
   * - C3
     - An SRAM branch that is balanced with the registers leaves its inputs, which need up to 1.16 ns of hold at the slow corner, to hold buffers alone, and one that runs ahead by more than the skew budget fails the skew limit.
     - serious
     - The SRAM branches have fewer levels than the register tree and are padded with buffers of the tree's own kind toward 0.15 ns of advance, so the advance follows the corner as the tree does. The skew budget counts the advance.
     - ``make clock-check``: each SRAM against its earliest launching register, at both corners
   * - C4
     - Timing repair after the tree resizes or moves cells of the trunk or of the SRAM branches, so that skew moves after the tree step.
     - minor
     - Trunk, taps, SRAM branch buffers and pads are dont_touch. The clock check runs on the final layout, not on the tree step.
     - ``make clock-check`` on the final layout
   * - C5
     - Revision B's ECO would have to change the tree to reach the metrology registers from the south edge.
     - none as stated
     - Only the 35 stream pins move. ``met_clk`` keeps its pin and tree, and the metrology unit sits at the core centre on the metrology column, so no register moves and no leaf is added.
     - revision B's sign-off: the frozen clock tree against the base

Output ceiling review
---------------------

Release 1.1's change (interface, Output ceiling) was read against the
interface before the patch was written, looking for faults at stripe
boundaries, at resets and on packet errors. Runs named ``ceiling/CASE`` are
``+test=ceiling +case=CASE``, and ``ceiling`` alone runs every case in turn.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - O1
     - A clamp that reads the active ceiling takes the next stripe's ceiling for the last beats of a stripe, which leave the block up to 9 cycles after the next stripe starts at eos + 513 and its set swaps in.
     - serious
     - Each beat takes the active ceiling in its completion cycle, before the swap acts, into the beat ceiling register that the clamp reads. A stripe's first completion comes 513 cycles after its start, so the register never changes while another stripe's beats are in flight (specification, Release 1.1).
     - ``ceiling/boundary``: stripes at the earliest start with the ceiling falling and rising from stripe to stripe, with and without idle cycles
   * - O2
     - A ceiling of 255 must leave release 1.0's output unchanged, and a ceiling of 0 must give zeros, with no wrap in the compare.
     - check
     - The clamp takes the smaller of the 0 to 255 pixel and the ceiling, an unsigned 8-bit compare.
     - ``ceiling/values``: 0, 1, 128, 254 and 255; the 11 runs of release 1.0, unchanged, with no CEILING packet
   * - O3
     - A CEILING packet of length 0, or one ended by ``met_tlast`` on its header, could take the next word as its payload.
     - serious
     - CEILING has a capacity of one word, counted from the header's length as FOCAL is, so a length of 0 uses no word and ``met_tlast`` on the header ends the packet.
     - ``ceiling/packets``
   * - O4
     - A CEILING longer than its header or than its capacity could load a later word.
     - minor
     - Only word 0 is used, and later words are discarded up to ``met_tlast``.
     - ``ceiling/packets``; ``protocol``, whose type 0x06 packet of length 3 is a CEILING in release 1.1
   * - O5
     - A CEILING sent while the pending set is complete would change the ceiling of the set that waits for its stripe.
     - serious
     - CEILING is a set command and waits at the head of the FIFO until the next stripe start, like FOCAL.
     - ``ceiling/packets`` and ``ceiling/backlog``
   * - O6
     - With the FIFO full and ``met_tready`` low, a CEILING behind a complete set could be lost or applied to the wrong stripe.
     - serious
     - The stream waits, and each ceiling lands with its own set.
     - ``ceiling/backlog``
   * - O7
     - A ``met_rst_n`` in mid-stripe resets the active ceiling to 255 at once. Beats completed in the 9 cycles before the reset reaches the pixel side, and still on their way to the clamp, then leave with 255 and their old set's kernel word.
     - minor
     - The interface left either set free for these beats, and now says that the class and the ceiling are chosen separately there. No RTL change: a ceiling that travelled with each beat would cost 56 more flops in an ECO.
     - ``ceiling/metrology``, which counts such beats; the pending ceiling is 255 again after the reset
   * - O8
     - A ``pix_rst_n`` in mid-stripe must not lose the active ceiling, since the command path runs on.
     - minor
     - The active ceiling is reset by ``met_rst_n`` alone. The beat ceiling register is cleared with the pixel datapath, and no beat is in flight after the reset.
     - ``ceiling/pixel``
   * - O9
     - A metrology unit of release 1.0 that sends type 0x06 as an unused code now sets a ceiling.
     - minor
     - The interface gives type 0x06 to CEILING in release 1.1, and the integration notes say so.
     - ``protocol``

160 MHz grade review
--------------------

The plan of the 160 MHz grade, its limits and its order of work were read
against the budgets and the limits, with the kit's SRAM views and the
constraints and scripts of release 1.1. Runs are those of the grade's run
record (runs/grade_160.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The line buffers' read at the slow corner (5.15 to 5.57 ns before derates, about 5.35 ns at 0.19 ns of slew and 10 fF) with the 5% derate, 0.2 ns of uncertainty and a scan flop's setup leaves about 0.14 ns of the 6.25 ns period. A clock lead that recovers it spends the skew budget, and release 1.0's second placement alone spread its registers over 0.30 ns.
     - serious
     - Each macro type's lead is derived from its views at the layout's slew and load (specification, 160 MHz grade, Timing plan), and the skew budget is split again: 0.20 ns lead, 0.25 ns register spread, 0.05 ns routing, 0.10 ns reserve. The slot registers of each line buffer and height tile stand in front of their SRAM's read pins, the clock step holds every SRAM 0.1 ns ahead of the registers that capture its read, by the derated arrivals, and it copies each clock gate whose registers lie in both bands, so that the spread holds on a second placement.
     - the grade's clock check on its layout and on a second placement of the same netlist (``grade-final``: skew 0.503 and 0.496 ns, spread 0.236 and 0.184 ns); sign-off's slack at both corners on both (setup +0.330 and +0.241 ns, hold +0.099 and +0.055 ns)
   * - G2
     - The crossing, reset and scan bounds were 7.0 ns, longer than the 6.25 ns period. The FIFO's read pointer can step on consecutive pixel cycles, so one step's bit could land after the next step's, and no check would see it.
     - serious
     - The grade's limits give ``max_delay_ns = 6.0``, and every ``set_max_delay`` of the grade's constraints is 6.0 ns, with that reason beside it.
     - sign-off of the grade (sdc and exceptions checks of the longest bound)
   * - G3
     - Spare flops on no chain fail the project's scan-chain trace and floorplan check, while plain flops as spares could never join a chain after a metal fix.
     - serious
     - The spares are scan flops and gates under the prefix ``spare_``. The scan trace and the floorplan check count them apart and print their number, and the specification says how a used spare joins a chain and a leaf of its clock.
     - the grade's scan shift through all eight chains and its floorplan check, with the spare count
   * - G4
     - The floorplan check holds utilization to 54% within 0.5 points, but the ceiling's logic (about 0.14 points) and about 370 spares (0.24 to 0.35 points) leave under 1% of the cell area for what synthesis at 6.25 ns adds.
     - serious
     - The grade keeps release 1.0's die and core exactly and holds utilization to its own starting figure, 54.14% from its own netlist, with the spares reported apart (specification, 160 MHz grade).
     - the grade's floorplan check

Release 1.3
-----------

Release 1.3's change (interface, Output ceiling and Resets) and its metal-only
edit of the 160 MHz grade were read against the interface, the grade's
spare cells and release 1.1's sign-off. Runs named ``blank/CASE`` are
``+test=blank +case=CASE``, and the ``ceiling`` run of release 1.3 runs every
blank case after the ceiling cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - B1
     - A stripe runs at ceiling 60 from bank 1, with bank 0 stale or random, when a metrology reset reaches the pixel side. A beat completed a few cycles later reads kernel address {0, 0} of the reset set. Release 1.1's window lets the class and the ceiling be chosen apart, so the interface and the model would both accept that beat at 60.
     - serious
     - Every beat completed at or after the edge at which the reset reaches the pixel side leaves as 0, and a beat completed at the six edges before leaves with its own set's ceiling or as 0. The interface states that window exactly, and the model requires 0 wherever a beat may have used a value of the reset set.
     - ``blank/midstripe``: a reset in mid-stripe at every cycle from 10 before to 8 after six idle input cycles, ceiling 60, pass-through words in bank 0 and random words in bank 1, each beat against the model; ``blank/swap``
   * - B2
     - The change alters eight existing registers and needs spare gates but no spare flop. A used spare gate keeps its cell and place and carries no clock, so neither ``base_layers`` nor ``clock_tree`` reports it, and an ``except`` entry that names it matches no change and fails the frozen check on a correct layout.
     - blocking
     - ``except`` names only what the kept items report as changed, such as a used spare flop that becomes a clock sink, and never a spare gate.
     - run record of release 1.3: sign-off's frozen check of the edited grade passes with no ``except`` (base layers, clock tree, ports, pins, pin order and outline 0 changes; cells added, removed, resized and moved 0; 52 nets rerouted), with eight spare inverters in use
   * - B3
     - Release 1.1 compared its edited database with a whole resynthesis of the patched RTL, and sign-off left 15 next states of an untouched multiplier undecided. An 8-bit change compared the same way would likely stay open too.
     - serious
     - The equivalence reference is the grade's synthesized netlist with only the changed registers' input cones taken from the patched RTL's synthesis, and the project's equivalence checker proves it equal to the patched RTL. Sign-off's rtl check and that checker also compare the edited netlist with the patched RTL.
     - run record of release 1.3: the reference is equivalent to the patched RTL (project's checker); sign-off's ``equiv`` of release 1.2's unedited database against it differs in exactly the eight ``u_cfg.active_ceiling`` next states (``make blank-equiv-unedited``), and of the edited database passes; the same kind of reference decides every point for release 1.1's two configurations

Release 1.4
-----------

Release 1.4's plan (specification, Release 1.4) was read against release
1.3's edit, release 1.1's databases and sign-off configurations, and the
grade's design file.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The plan let the router move other nets for the edited ones. In release 1.3's first trials it moved a Metal2 wire of a ``pix_clk`` leaf net and ignored dont touch. Sign-off's ``clock_tree`` item compares cells, places and sinks, not wires, so a moved leaf wire passes it, while release 1.1's skew (0.485 ns) has 15 ps left of the 0.5 ns budget.
     - serious
     - The edited nets are routed with every other wire fixed, a resized cell goes where no other net's wire crosses it rather than moving a neighbour's wire, and release 1.3's wiring check runs against release 1.1's DEF, so that any clock or supply wire outside the edit fails. The edited nets keep their wires while the router runs, since a long net routed anew took tracks beside clock wires. Insertion and skew are stated per revision and corner.
     - wiring check on both edited layouts (only the edit's nets differ) and its failing case with one clock wire moved; the clock check beside release 1.1's figures (run record of release 1.4)
   * - C2
     - Release 1.3's design file is the grade's: ``pix_clk`` 6.25 ns, the grade's constraints, RTL in the grade's build. Taken for release 1.4, the bench workload runs at 6.25 ns and prints 640 Mpixel/s, and the power check, which needs the busiest clock within 1% of the constraints' period, fails against 7.142 ns.
     - moderate
     - Release 1.4 has a design file of its own at 7.142 ns with both defines and the base's constraints, and its patched RTL and synthesis in a build folder outside the grade's (``build/fdc_1_4``).
     - bench throughput 560 Mpixel/s at 7.142 ns and the power check passing on both revisions
   * - C3
     - A configuration that named only ``fdc.limits.toml`` would have sign-off feed each rail over its whole TopMetal1 pins, so the IR figure would come from a more generous feed than every earlier release's and would not compare.
     - minor
     - Both configurations include ``signoff/fdc_power.toml``, as release 1.1's do.
     - IR drop per rail beside release 1.1's
   * - C4
     - "Every shipped part blanks" named only release 1.1 as not carrying the fix. Releases 1.0 and 1.2 are released, rebuilt by ``make signoff``, and keep the old reset too.
     - minor
     - The README and the interface mark releases 1.0, 1.1 and 1.2 as not carrying the blank, and add release 1.4 to those that do.
     - README and interface text
   * - C5
     - Release 1.1's databases are filled, so a new or wider cell has no free site while every cell keeps its place, and release 1.3's plan counted fill among the kept cells.
     - minor
     - Fill is taken out where a resized cell goes and the gaps are refilled; only logic cells keep their master and place.
     - sign-off's frozen figures and DRC of both edited layouts

Release 1.5
-----------

Release 1.5's plan (specification, Release 1.5) was read against release
1.4's layouts, chains, make targets and run record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - The plan justified the release by test depth. Chain 7 (``met_clk``) holds 649 flops and the pixel chains 3,555 in all, so the depth is 649 cycles before (pixel chains up to 514) and after (507 or 508). Balancing saves no shift cycle.
     - serious
     - The specification says that the depth stays 649 cycles and that the release restores the flow's stitch target on the layouts that ship. The base's allocation (seven and one, where six and two give 589) is left to a later layout and listed as a weakness.
     - chain lengths before and after, with the depth of each, in the run record of release 1.5
   * - D2
     - Dropping release 1.4 from ``make signoff`` also dropped the reference proof that release 1.5's ``equiv`` rests on, the equivalence checker's runs, the cell count's failing case and the grade's second-placement clock check.
     - serious
     - Every proof and failing case that a configuration in scope rests on stays in scope: ``make fdc15-scripts`` runs the cell count's failing case and release 1.4's reference proof, and each revision's scripts run the equivalence checker on release 1.5's netlist; the grade's scripts keep its second-placement clock check.
     - the fresh-clone ``make signoff`` log, which lists each of them
   * - D3
     - The stitch keeps each synchronizer's first stage directly ahead of its second (chain 4 starts at ``u_pix_reset_sync.meta``). A move that takes the second stage away or puts a flop between them makes the first stage's ``Q`` drive another wire, and neither the trace, the chain counts, the shift simulation nor the crossing check sees it.
     - moderate
     - The planner moves a pair as one unit and never puts a unit between its stages, the stage checks every pair before and after the edit, and the floorplan check asserts for every ``meta`` flop that its next flop on the chain is the flop that it feeds.
     - floorplan check's ``synchronizer_pairs`` on every layout, and its failing case (a flop put between the pixel reset synchronizer's stages)
   * - D4
     - A chain file written by a query of its own that followed ``Q`` to ``SCD`` on the direct net only would cut short or misorder any chain with a hold delay cell, and no planned check would read the file.
     - moderate
     - The chain file is written by the scan trace of the hand-off netlist, through buffers, delay cells and inverter pairs, and the scan shift simulation of that netlist compares its own trace with the file.
     - scan shift simulation of both hand-off netlists and the comparison with the chain file
   * - D5
     - "Insertion and skew stay release 1.4's" was reasoned, not measured. Release 1.4's second trial showed new wires beside a fixed leaf adding 41 fF and 28 ps to a launch clock, with 15 ps of the 0.5 ns skew budget left.
     - moderate
     - The clock check runs on both edited layouts with the 0.5 ns budget as its skew limit, and a move set over it fails the stage; the coupling added to every clock net is reported. A first plan took 7 ps of the 15: the planner now keeps new links off the leaves of the latest sinks.
     - clock check on both edited layouts beside release 1.4's figures, and the coupling report (run record of release 1.5)
