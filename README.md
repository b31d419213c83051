# Tozeur-FDC

Tozeur-FDC is the focus-map dose compensator of a laser direct-write exposure
head. It takes gray pixels from the rasterizer, four per clock at 140 MHz,
gives every pixel a height by bilinear interpolation of a metrology grid,
turns the defocus into one of 64 focus classes and applies that class's 5x5
deconvolution kernel, and passes the result to the mirror-array formatter with
a fixed latency of 522 cycles. Height tiles and configuration arrive on a
32-bit AXI4-Stream on the 62.5 MHz metrology clock. The block is `fdc`, in
IHP SG13G2, with twelve SRAM macros, closed flat as one level. It ships in two
revisions: A, the routed base with the metrology stream on the north edge,
and B, made from A by an ECO that moves the stream to the south edge.
Release 1.1 adds a per-stripe output ceiling to both revisions by a
functional ECO on their release 1.0 databases. Release 1.2 adds a 160 MHz
grade of revision B (640 Mpixel/s), laid out anew from release 1.1's RTL in
revision B's outline, pins and pin order. Release 1.3 blanks the output of
the grade after a metrology reset until a complete stripe set is active, by
a metal-only ECO of its release 1.2 database on its spare cells. Release 1.4
brings the same blank to revisions A and B by a functional ECO of each
revision's release 1.1 database.

![Routed layout of fdc, revision A](runs/closure-layout.png)

## Targets and results

Timing is sign-off's, on extracted parasitics, with 5% OCV and the 0.2 ns
setup and 50 ps hold uncertainty, in both modes at every corner. The figures
of both revisions come from the whole sign-off runs and the project's own
scripts of `make signoff` on the release clone of commit 37b63a7, a fresh
clone with an empty build folder (run record `runs/release.rst`, Release
1.2), except where the last column names another run of `runs/`. The
first clean checkout (64ba777, `runs/signoff-clean.rst`) gave the same
figures.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Pixel clock, 7.142 ns (140 MHz) | setup slack 0 or more | +0.713 ns | +0.711 ns | release clone |
| Hold | slack 0 or more | +0.067 ns | +0.067 ns | release clone |
| Metrology clock, 16 ns; scan shift, 20 ns | met | met, in the slack above | met, in the slack above | release clone |
| Pixel in, west | 2.9 ns input delay (3.6 after ECO) | constrained and met at 3.6 ns | constrained and met at 3.6 ns | release clone |
| Pixel out, east | 2.9 ns output delay (3.9 after ECO) | constrained and met at 3.9 ns | constrained and met at 3.9 ns | release clone |
| Metrology stream | 7.2 ns in and out (8.0 after ECO) | met at 8.0 ns, 5.16 ns of slack from the north | met at 8.0 ns, 4.39 ns of slack from the south | eco (flow's extraction) |
| Throughput | 560 Mpixel/s | 560.07 Mpixel/s (bench workload) | same RTL | release clone |
| Pixel latency | two rows plus 12 cycles (524) | 522 cycles | 522 cycles | release clone |
| Clock insertion delay | 3.0 ns or less | pix_clk 1.847 / 0.770 ns (slow / fast) | 1.854 / 0.772 ns | release clone, own clock check |
| Clock skew, SRAMs included | 0.6 ns, 0.5 ns kept as the budget | pix_clk 0.466 / 0.172 ns | 0.468 / 0.173 ns | release clone, own clock check |
| Cells | about 32,000 placed (limit's ceiling 64,000) | 29,795 synthesized, 37,182 placed | 37,179 placed | release clone |
| ECO changes | at most 4% of standard cells | | 38 of 37,177 (0.10%) | release clone |
| Outline | 1.6:1, fixed at the freeze | die 2045.28 x 1288.98 um (2.636 mm2), core 1.599:1 | unchanged | release clone |
| Global-route overflow | none | 1 track on 1 gcell edge (pending) | 4 tracks in the south-pin trial (pending) | closure-base, eco |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | held | held | release clone |
| Static IR drop | 2% per rail | 0.07% | 0.07% | release clone |
| DRC and LVS | no marker, no waiver | pass | pass | release clone |
| Power (workload) | none | 77.8 mW | 78.0 mW | release clone |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; release run SIGNOFF PASS | SIGNOFF PASS, 31 passed; release run SIGNOFF PASS, 32 passed | release clone, release |

## Release 1.1

Release 1.1 clamps every output pixel to a ceiling that the new CEILING
packet (type 0x06) sets in each stripe set (`doc/interface.rst`, Output
ceiling). The RTL change is a patch of the frozen RTL (`eco/ceiling/`),
and each revision gets it by a functional ECO on its release 1.0 database
(run record `runs/ceiling.rst`). Figures from the whole sign-off runs and
the project's own scripts on the ECO layouts of commit ddb12d7:

| Target | Specification | Revision A, 1.1 | Revision B, 1.1 |
|---|---|---|---|
| Setup slack, every mode and corner | 0 or more | +0.651 ns (1.0: +0.713) | +0.618 ns (1.0: +0.711) |
| Hold slack | 0 or more | +0.068 ns (1.0: +0.067) | +0.067 ns (1.0: +0.067) |
| pix_clk insertion, slow / fast | 3.0 ns or less | 1.873 / 0.772 ns | 1.875 / 0.774 ns |
| pix_clk skew, slow / fast | 0.6 ns, 0.5 ns kept | 0.485 / 0.172 ns | 0.485 / 0.173 ns |
| Cells changed against release 1.0 | at most 4% | 379 of 37,177 (1.02%) | 375 of 37,174 (1.01%) |
| Pixel latency | 524 cycles | 522 cycles | 522 cycles |
| Coverage of the patched RTL | 99% lines, 98% branches | 99.3%, 98.9% | same RTL |
| Power (workload) | none | 78.2 mW | 78.4 mW |
| Equivalence with the resynthesized netlist | proved | 15 registers undecided, now closed against the reference (below) | the same |
| Sign-off | SIGNOFF PASS | every check but equivalence passed | every check but equivalence passed |

Release 1.1 was issued with one item open: sign-off's equivalence check left
15 register next states of lane 2's first product, a multiplier that the
patch does not touch, undecided between the edited netlists and the
resynthesized patched netlist (`runs/ceiling.rst`). The item is closed by a
new reference for `equiv`, release 1.0's own synthesized netlist with only
the ceiling's 24 new registers and 33 changed register inputs taken from the
patched RTL's synthesis (`make ceiling-reference`, design review, Release
1.3, B3). The project's equivalence checker proves that reference equal to
the patched RTL, and sign-off's equiv of both edited revisions against it
decides every point and passes (20 s each, where the resynthesis left 15
undecided after 625 s). `signoff/fdc_1_1.toml` and `signoff/fdc_eco_1_1.toml`
compare with it from release 1.3 on, and in the release clone of 27bb049
both pass whole (SIGNOFF PASS, 31 passed, Releases table).

## 160 MHz grade

The grade is `signoff/fdc_160.toml`: release 1.1's RTL through the flow's
own stages with the grade's settings and constraints (`grade_160/`), at
`pix_clk` 6.25 ns with every bound at 6.0 ns, in revision B's outline with
its pins and pin order (run record `runs/grade_160.rst`, specification
section 160 MHz grade). Figures of the whole sign-off run with `--record`
on the layout of commit 85d9210 (`grade-final` in `runs/grade_160.rst`) and
the project's own scripts on it:

| Target | Specification | Grade |
|---|---|---|
| Setup at the slow corner, both modes | slack 0 or more at 6.25 ns | +0.330 ns (func slow; shift slow +2.230 ns) |
| Hold at both corners, both modes | slack 0 or more | +0.099 ns (fast corner, both modes) |
| Bounds (crossings, resets, scan) | every set_max_delay at most 6.0 ns | 6.0 ns |
| Throughput | 640 Mpixel/s | 640.0 Mpixel/s (bench workload at 6.25 ns) |
| Pixel latency | 522 cycles, as the bench holds it | 522 cycles |
| pix_clk insertion, slow / fast | 3.0 ns or less | 1.717 / 0.694 ns |
| pix_clk skew, SRAMs included, slow / fast | 0.6 ns or less | 0.503 / 0.204 ns; second placement 0.496 / 0.216 ns |
| Register spread, slow | 0.25 ns, 0.30 ns with routing | 0.236 ns; second placement 0.184 ns |
| Global-route overflow | none | 1 track on 1 gcell edge (pending), detailed route clean |
| Outline, pins, pin order | revision B's | held (sign-off's frozen check against revision B) |
| Utilization at the floorplan | the grade's own 54.14% | 54.14%, spares apart |
| Spare cells | about 1% | 368 (23 scan flops, 230 gates, 115 tie cells) |
| Static IR drop | 2% per rail | 0.08% |
| Power (workload) | none | 87.5 mW at 160 MHz (revision B, release 1.1: 78.4 mW at 140 MHz) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed; own scripts pass; `--release` at 27bb049 SIGNOFF PASS, 32 passed; release clone of 27bb049 SIGNOFF PASS, 31 passed |

## Release 1.3

Release 1.3 clears the active ceiling at a metrology reset, power-up
included, so every output pixel is 0 until a complete stripe set becomes
active at a stripe start (`doc/interface.rst`, Output ceiling and Resets;
specification section Release 1.3). The RTL change is a patch over release
1.1's (`eco/blank/`), and the 160 MHz grade gets it by a metal-only ECO of
its release 1.2 routed database: rewiring and eight spare inverters, no cell
added, removed, resized or moved (run record `runs/blank.rst`). Only the
grade carries the fix in release 1.3. Revisions A and B have no spare cells
and get it by a functional ECO in release 1.4 (below). Figures of the whole sign-off
run of `signoff/fdc_160_1_3.toml` with `--record` on the edited layout of
commit c04fc3a, and of the project's own scripts on it:

| Target | Specification | Release 1.3 (release 1.2) |
|---|---|---|
| Setup, func, slow / typ / fast | slack 0 or more at 6.25 ns | +0.330 / +1.587 / +1.799 ns (+0.330 / +1.587 / +1.799) |
| Setup, shift, slow / typ / fast | slack 0 or more | +2.214 / +3.720 / +4.540 ns (+2.230 / +3.729 / +4.545) |
| Hold, both modes, slow / typ / fast | slack 0 or more | +0.308 / +0.201 / +0.099 ns (unchanged) |
| Worst path through the edit | slack 0 or more | setup +0.366 ns, hold +0.317 ns (flow's timing on extracted wires) |
| pix_clk insertion, skew, slow / fast | 3.0 ns, 0.6 ns | 1.717 / 0.694 ns, 0.503 / 0.204 ns (unchanged) |
| Frozen against release 1.2 | base layers, clock tree, ports, pins, pin order, outline | 0 changes each; 0 cells added, removed, resized or moved; 52 nets rerouted |
| Layers touched | none above Metal5, no supply wire | Metal1 to Metal5, Via1 to Via4; 0 special nets |
| Spare cells | used as needed | 8 inverters in use; 222 gates, 115 tie cells and 23 flops left |
| Equivalence | proved | sign-off's `equiv` against the reference PASS, and of the unedited release 1.2 database fails on exactly the 8 changed next states; the project's equivalence checker proves the reference and the edited netlist equal to the patched RTL |
| Abstract and pins | release 1.2's | identical but for the header line |
| Pixel latency, throughput | 522 cycles, 640 Mpixel/s | 522 cycles, 640.0 Mpixel/s |
| Coverage of the patched RTL | 99% lines, 98% branches | 99.34%, 98.86% |
| Power (workload), static IR drop | none, 2% | 87.4 mW (87.5), 0.08% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed; own scripts pass; `--release` at 27bb049 SIGNOFF PASS, 32 passed; release clone of 27bb049 SIGNOFF PASS, 31 passed |

## Release 1.4

Release 1.4 is release 1.3's RTL in revisions A and B: a metrology reset,
power-up included, blanks the output until a complete stripe set becomes
active (`doc/interface.rst`, Output ceiling and Resets; specification
section Release 1.4). Each revision gets it by a functional ECO of its own
release 1.1 routed database (`eco/blank_ab/`, run record
`runs/blank_ab.rst`): in each, five inverters are removed and five more
rewired, and three `sg13g2_nor2_1` become `sg13g2_o21ai_1` at new places
over fill; no cell is added and no flop changes. Figures of the whole
sign-off runs of `signoff/fdc_1_4.toml` and `signoff/fdc_eco_1_4.toml` with
`--record` on the edited layouts of commit 1b53e33's stage, and of the
project's own scripts on them:

| Target | Specification | Revision A (release 1.1) | Revision B (release 1.1) |
|---|---|---|---|
| Setup, func, slow / typ / fast | slack 0 or more at 7.142 ns | +0.646 / +1.902 / +2.346 ns (+0.651 / +1.902 / +2.346) | +0.612 / +1.906 / +2.348 ns (+0.618 / +1.906 / +2.348) |
| Setup, shift, slow / typ / fast | slack 0 or more | +2.606 / +4.376 / +5.340 ns (+2.619 / +4.383 / +5.344) | +2.590 / +4.366 / +5.335 ns (+2.596 / +4.370 / +5.337) |
| Hold, both modes, slow / typ / fast | slack 0 or more | +0.210 / +0.125 / +0.067 ns (unchanged) | +0.209 / +0.124 / +0.067 ns (unchanged) |
| Worst path through the edit | slack 0 or more | setup +1.962 ns, hold +0.292 ns | setup +1.946 ns, hold +0.295 ns (flow's timing on extracted wires) |
| pix_clk insertion, skew, slow / fast | 3.0 ns, 0.6 ns (0.5 ns budget) | 1.873 / 0.772 ns, 0.485 / 0.172 ns (unchanged) | 1.875 / 0.774 ns, 0.484 / 0.173 ns (1.875 / 0.774, 0.485 / 0.173) |
| Changed cells against release 1.1 | at most 4% | 8 of 37,541 (0.02%): 5 removed, 3 resized; sign-off's share 0.029% | 8 of 37,534 (0.02%); 0.029% |
| Changed cells against release 1.0's revision A | reported | 374 (1.01%): ceiling and blank | 408 (1.10%): pin ECO, ceiling and blank |
| Frozen against release 1.1 | ports, clock tree, pins, pin order, outline | 0 changes each, no `except`; 39 nets rerouted | the same |
| Wiring against release 1.1's DEF | only the edit's nets | 39 nets, Metal1 to Metal5 and Via1 to Via4; 0 special nets | the same |
| Equivalence | proved | sign-off's `equiv` against the reference PASS, and of the unedited database fails on exactly the 8 changed next states; the project's equivalence checker proves the reference and the edited netlist equal to the patched RTL with registers free from a reset | the same |
| Abstract and pins | release 1.1's | identical but for the header line | identical but for the header line |
| Pixel latency, throughput | 522 cycles, 560 Mpixel/s | 522 cycles, 560.07 Mpixel/s at 7.142 ns | the same |
| Coverage of the patched RTL | 99% lines, 98% branches | 99.34%, 98.86% | the same RTL |
| Power (workload), static IR drop | none, 2% | 78.2 mW, 0.072% (78.2 mW, 0.072%) | 78.4 mW, 0.073% (78.4 mW, 0.073%) |
| Floorplan check | every item | fails `chain_balance` (pixel chains 504 to 514 flops, bound 2), as release 1.1's layout does; release 1.4 changes no chain | the same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed |

Which parts blank after a metrology reset:

| Part | Blanks from | Does not blank |
|---|---|---|
| Revisions A and B (140 MHz) | release 1.4 | releases 1.0 and 1.1 |
| 160 MHz grade of revision B | release 1.3 | release 1.2 |

## Releases

Each release names the commit of the fresh clone whose `make signoff` built
it with an empty build folder (`runs/release.rst`):

| Release | Commit | Clean-clone verdicts |
|---|---|---|
| 1.0, revisions A and B | 3123958 | SIGNOFF PASS for `fdc` (30 passed) and `fdc_eco` (31 passed), with `--release` too; every own script passes |
| 1.1, revisions A and B | 3123958 | SIGNOFF OPEN for `fdc_1_1` and `fdc_eco_1_1` (30 passed, equivalence open); every own script passes, the equivalence checker proves both equal. In the clone of 27bb049, with the reference, SIGNOFF PASS for both (31 passed) |
| 1.2, the 160 MHz grade | 37b63a7 | SIGNOFF PASS for `fdc_160` (31 passed), and with `--release` at 37b63a7 (32 passed); every own script passes; releases 1.0 and 1.1 as above in the same clone |
| 1.3, the grade with the blank | 27bb049 | SIGNOFF PASS for `fdc_160_1_3` (31 passed), and with `--release` at 27bb049 (32 passed); every own script passes; in the same clone SIGNOFF PASS for `fdc`, `fdc_eco`, `fdc_1_1`, `fdc_eco_1_1` and `fdc_160` |
| 1.4, revisions A and B with the blank | 6be4b47 | SIGNOFF PASS for `fdc_1_4` and `fdc_eco_1_4` (31 passed each), and with `--release` at 6be4b47 (32 passed each); every own script passes but the floorplan check's `chain_balance` on both (listed, inherited from release 1.1), so `make exit 2`; in the same clone SIGNOFF PASS for the six other configurations |

Release 1.0 was first released at 64ba777 and re-issued at 005d54a; the
clone of 3123958 replaces both, with the same records, databases, abstracts
and timing models. The clone of 37b63a7 (114 minutes, `make exit 0`) built
the first three releases again and gave the same verdicts for 1.0 and 1.1.
The clone of 27bb049 (116 minutes, `make exit 0`) built all four; its
layouts are byte for byte those of the project's build, and release 1.1's
configurations now pass whole against the equivalence reference. The clone
of 6be4b47 (173 minutes) built all five with the same verdicts for 1.0 to
1.3; its layouts of releases 1.0, 1.1 and 1.4 are byte for byte the
project's. Releases 1.0 to 1.4 stay buildable at the head of main by `make
signoff-release-1.0`, `make signoff-ceiling`, `make signoff-grade`, `make
signoff-blank` and `make signoff-fdc14`; `make signoff` builds all five.

## Status

Releases 1.0, 1.2, 1.3 and 1.4 are **signed off**, and release 1.1's
equivalence item is closed by the new reference, with SIGNOFF PASS for both
of its configurations in the release clone of 27bb049; the Releases table
gives each release's clean-clone verdicts. Release 1.4's release commit is
6be4b47 for both revisions (run record `runs/blank_ab.rst`, release run
`runs/release.rst`), with the floorplan check's `chain_balance` item listed
as a miss below. Release 1.0 is the base database of the ECOs,
release 1.1 the start of release 1.4's functional edit, and release 1.2 the
start of release 1.3's metal-only edit. The pin ECO of revision B changes 38
of 37,177 standard cells (0.10%) against the 4% allowance, the ceiling's
functional ECO 379 and 375 (1.02% and 1.01%), release 1.3's edit none, and
release 1.4's edit 8 in each revision (0.02%).

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`), the design
  review with every finding and its cover, the clock structure's cases, the
  output ceiling's and release 1.3's included (`doc/design_review.rst`), and
  integration notes for every revision and release (`doc/integration.rst`).
- RTL of every unit at full size, `LANES` = 4, frozen at commit 31c597c;
  release 1.1's change as a patch in `eco/ceiling/` and release 1.3's as a
  patch over it in `eco/blank/`. The testbench's runs of release 1.0 pass on
  every RTL, the `ceiling` run on the patched ones, and the `blank` cases on
  release 1.3's. Coverage is 99.3% of lines and 98.8% of branches (1.0),
  99.3% and 98.9% (1.1) and 99.34% and 98.86% (1.3); sign-off's mutant
  check catches 30 of 30 and 17 of 20 control mutants on each, and the
  project's mutants of the ceiling's and the blank's paths are caught but
  for two each listed with reasons.
- The flow from synthesis to GDS, with the fixed outline, floorplan, pins,
  power grid, scan chains, the `pix_clk` trunk and the SRAM clock branches by
  script, timing and repair in both modes at both corners with sign-off's
  wire capacitance (`runs/closure.rst`).
- Revision B by a scripted ECO on the routed base (`eco/`, `runs/eco.rst`),
  release 1.1 of both revisions by a scripted functional ECO
  (`eco/ceiling/`, `runs/ceiling.rst`), release 1.3 by a scripted
  metal-only ECO of the grade (`eco/blank/`, `runs/blank.rst`), and release
  1.4 of both revisions by a scripted functional ECO that reads the
  next-state logic from each database (`eco/blank_ab/`,
  `runs/blank_ab.rst`), each with its own sign-off configuration.
- Equivalence references for the functional changes: the netlist that each
  layout was made from, with only the changed registers' cones from the
  patched RTL's synthesis (`eco/blank/equivalence.mk`), proved equal to the
  patched RTL by the project's equivalence checker. Sign-off's equiv decides
  every point against them for releases 1.1, 1.3 and 1.4.
- Hand-off of every revision and release: database, GDS, abstract, Liberty
  at both corners (each corner written in a session of its own), netlist,
  SPEF at both corners, plain SDC per mode and corner, pin-order file. The
  abstracts and timing models are committed in `handoff/` and compared by
  sign-off. The plain SDC is timed against the block's constraints by script
  on every routed database (`make handoff-sdc-check` and its siblings).
- The 160 MHz grade of revision B (`grade_160/`, `signoff/fdc_160.toml`,
  `runs/grade_160.rst`): the flow's stages with the grade's settings and
  constraints, spare cells, a clock tree whose register spread holds on a
  second placement, and its hand-off views under `handoff/grade_160`.
- The project's own scripts on every layout: clock insertion and skew, scan
  shift through all eight chains, the four-state reset simulation (on
  release 1.3 with every active ceiling bit held known), pixel latency, the
  plain SDC check, the floorplan targets (on the grade and release 1.3 with
  the spares in use counted apart), on release 1.1 the cell count and the
  patch check, on release 1.3 the wiring check against release 1.2, and on
  release 1.4 the cell count, the wiring check against release 1.1, the
  edit planner and the stage's plan check, each seen failing once on a bad
  input. Sign-off takes the spare cells with
  no entry of their own, and the project's floorplan check and scan trace
  count them.

Open, weak or not run (`signoff/pending` holds the first two):
- pix_clk skew on a second placement of release 1.0's netlist is 0.618 ns at
  the slow corner, over the 0.5 ns target and the 0.6 ns limit; the base,
  whose tree the ECOs freeze, has 0.466 ns. The cause (a clock gate whose
  registers lie on both sides of the spine) is fixed in the grade's clock
  step, and release 1.0's and 1.1's trees stay frozen.
- The global route of the base ends 1 track over the adjusted capacity on one
  gcell edge, the trial with the south pins 4 tracks, and the grade 1 track
  on both of its placements; the detailed routes are clean.
- The project's equivalence checker proves release 1.3's edited netlist
  equal to the patched RTL only with its registers paired one to one
  (copies of a clock gate allowed). With free registers from a reset, the
  claim that release 1.1's edited netlists pass under, it gave no answer
  within its budget on the edited grade, whose tree copies clock gates
  (`tools/README.rst`).
- The grade's skew on its own placement is 0.503 ns, 3 ps into the 0.1 ns
  reserve of its budget, and release 1.3 keeps that tree.
- Three mutants survive that no legal input shows at the ports, and two each
  of the ceiling's and the blank's own (`tb/README.rst`).
- Density and metal fill were not checked on the block; they belong to the
  top (`doc/integration.rst`).
- The floorplan check fails its `chain_balance` item on both revisions of
  release 1.4 and, run for this release, on release 1.1's layouts too: the
  ceiling's ECO stitched its 24 flops into the nearest pixel chains, which
  now hold 504 to 514 flops against the flow's bound of 2 apart. Release 1.4
  changes no chain; rebalancing would change the chains that release 1.1's
  test patterns use. `make fdc14-scripts`, and so `make signoff`, exit 1
  on this listed miss.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/` | scan-shift simulation of the netlist, four-state reset simulation, inputs for the project's own checks |
| `flow/` | constraints by mode, the layout flow (one Tcl script per stage), pin order, the project's own checks |
| `eco/` | revision B: its pin order, constraints, ECO script and cell count; `eco/ceiling/` release 1.1: the RTL patch, its design file, the functional ECO and its checks; `eco/blank/` release 1.3: the RTL patch, its design file and mutants, the metal-only ECO, the equivalence references and the wiring check; `eco/blank_ab/` release 1.4: its design file, the edit planner and the functional ECO of both revisions |
| `grade_160/` | the 160 MHz grade: its settings by stage, constraints at 6.25 ns, design file and make rules |
| `handoff/` | the committed abstracts and timing models of both revisions, under `release_1_1/` those of release 1.1, under `grade_160/` the grade's, under `release_1_3/` release 1.3's, and under `release_1_4/` release 1.4's of both revisions |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, and which tool runs each step |
| `signoff/` | sign-off configurations of both revisions, of releases 1.1, 1.3 and 1.4 and of the grade, the specification's locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The project needs the machine's design tools on `PATH`: the `signoff`
command (the project's sign-off; only `SIGNOFF PASS` is signed off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout and Verilator, and the IHP SG13G2 kit
in `$PDK_ROOT`.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, release
1.1's bench on the patched RTL, then the flow through detailed placement,
which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply, proves the placed netlist equal to
the RTL, runs sign-off's early checks on the placed design, and holds it to
the floorplan and scan targets. It then runs release 1.3's bench on its
patched RTL, release 1.4's bench at 7.142 ns on the same RTL, the 160 MHz grade's bench at 6.25 ns, its flow through
detailed placement with its floorplan check (and that check's failing case)
and sign-off's early checks on it.

`make signoff` rebuilds both revisions of releases 1.0, 1.1 and 1.4, the
160 MHz grade and release 1.3 from a clean checkout, the ECOs included, runs
the whole sign-off of each of the eight configurations and the project's own
scripts on each, and fails if any of them fails; `make signoff-release-1.0`,
`make signoff-ceiling`, `make signoff-grade`, `make signoff-blank` and `make
signoff-fdc14` do one release each. Build results
go to `build/`.
