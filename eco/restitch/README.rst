Release 1.5: balanced pixel scan chains in revisions A and B
============================================================

Release 1.1's functional ECO joined each of its 24 new flops to the nearest
pixel chain, so the seven ``pix_clk`` chains of revisions A and B hold 504
to 514 flops from release 1.1 to release 1.4, against the flow's bound of 2
flops between the longest and the shortest. Release 1.5 re-stitches them to
507 or 508 flops by an ECO of each revision's release 1.4 routed database.
Nothing else changes: the function, the design file, the bench, the RTL and
the reference are release 1.4's. The specification gives the plan (section
Release 1.5), the design review its faults (rows D1 to D5), and the run
record of release 1.5 the figures.

The stage
---------

``scripts/restitch_eco.tcl`` is one stage for both revisions (``make
fdc15-eco-a``, ``fdc15-eco-b``), run on each revision's own release 1.4
database:

1. It reads the chains from the database by query, from each ``scan_in``
   port through each flop's ``Q`` to the next ``SCD``, through buffers,
   delay cells and inverter pairs, and finds each synchronizer pair (a flop
   named ``meta`` and the one flop whose ``D`` its ``Q`` reaches); each pair
   must stand as first stage then second on one chain.
2. It plans. A unit is a flop, or a pair as one; it may move when both of
   its links are direct and it is not at a chain end. A move cuts the unit
   out (the flop before it to the flop after it) and puts it into a direct
   link of another pixel chain that is not a pair's inner link. Flops go one
   at a time from a chain over the high target (508) to one under the low
   target (507), then under the high one, along the path of fewest moves,
   then of the shortest new links (bridge, into the unit, out of it). A new
   link may be at most ``ECO_LINK_MAX`` long (100 um from the make rule)
   and may not pass the clock leaf of a ``pix_clk`` sink within
   ``ECO_CLOCK_MARGIN`` (30 ps) of the latest sink, read from the clock
   check's listing of the start's sink arrivals. No two moves touch the same
   flop. A plan that leaves the pixel chains beyond the bound fails the
   stage (``eco: planner: ...``); ``ECO_PLAN_ONLY=1`` stops after the plan.
3. It rewires the ``SCD`` pins, checks that no cell was added, removed,
   resized or moved, traces the chains again (the plan's lengths, chain 7
   and every chain end as before, every pair in place, every flop once),
   and routes the changed nets with every other net's wire fixed, keeping
   their own wires. It fails on any marker or new wiring fault.
4. It writes the database, DEF, netlist and SPEF, times both modes at both
   corners, and reports each new link's setup and hold slack in ``shift``
   (``links.rpt``).
5. A link whose hold slack in ``shift`` at either corner is under
   ``ECO_HOLD_TARGET`` (0 ns unless set) gets a delay cell over fill: the
   flow's scan-in delay cell (``sg13g2_dlygate4sd3_1``; ``ECO_HOLD_CELL``
   names another) goes on the free stretch of fill nearest the link's
   midpoint whose box no other net's Metal1 wiring comes within 0.5 um of,
   the fill under it is taken out, and it drives the receiving ``SCD`` from
   the link's net. The stage checks that every other cell but fill keeps
   its master and place, routes the delay cells' nets with every other wire
   fixed, fills the gaps again, writes the layout again, and times the
   links again (``links_delay.rpt``); a link still under the target fails
   the stage. Release 1.5's layouts needed none (worst new-link hold slack
   +0.115 ns in revision A, +0.114 ns in revision B), so their stage ends at
   step 4; this step came after release 1.5's commit and is exercised by
   the cases below.

The make rule then runs release 1.3's wiring check against the start's DEF
(only the changed nets may differ), ``scripts/clock_coupling.py`` (each
clock net's coupling in the stage's extraction of the start and of the
edit), and the clock check on the stage's SPEF with the 0.5 ns skew budget
as its limit (``skew_budget.tcl``); the database is written only if all
pass.

Checks and hand-off
-------------------

``make fdc15-scripts`` runs, for both revisions, the cell count against
release 1.4 and cumulatively against release 1.0's revision A, the wiring
check's failing case, the abstract against release 1.4's, the clock check
with the 0.5 ns budget on the hand-off SPEF, the plain SDC check, the scan
shift of the hand-off netlist through all eight chains (its trace compared
with the chain file), the four-state reset and its failing case, the
floorplan check (``chain_balance`` and ``synchronizer_pairs`` included),
the pixel latency and the equivalence checker against release 1.4's patched
RTL with registers free from a reset; and once, the cell count's failing
case, release 1.4's reference proof, the planner's failing case (every new
link at most 5 um), the floorplan check's failing case (a flop put
between the pixel reset synchronizer's stages, by
``tests/cases/floorplan_targets/split_pair.py``), and the delay cells' two
cases on revision A's start: ``fdc15-hold-case`` (hold target 0.15 ns:
the links under it get delay cells, each ends over the target, and the
wiring check against the start finds only the edit's nets changed) and
``fdc15-hold-fails`` (a buffer in place of the delay cell and a target of
0.17 ns: the stage must fail on the links left under it).

``make fdc15-handoff-a`` and ``-b`` write the hand-off: database, GDS,
abstract, Liberty at both corners, netlist, SPEF at both corners, plain SDC
per mode and corner, pin-order file, plan report, the stage script, and the
chain file ``fdc.chains``, written by ``tests/scan/trace_chains.tcl`` from
the hand-off netlist. ``make signoff-fdc15`` runs both sign-off
configurations (``signoff/fdc_1_5.toml``, ``signoff/fdc_eco_1_5.toml``) and
the scripts; ``make fdc15-picture-a`` draws the changed nets.
