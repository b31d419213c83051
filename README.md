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
revision B's outline, pins and pin order.

![Routed layout of fdc, revision A](runs/closure-layout.png)

## Targets and results

Timing is sign-off's, on extracted parasitics, with 5% OCV and the 0.2 ns
setup and 50 ps hold uncertainty, in both modes at every corner. The figures
of both revisions come from the whole sign-off runs of `make signoff` on a
clean checkout of commit 64ba777 (run record `runs/signoff-clean.rst`),
except where the last column names another run of `runs/`.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Pixel clock, 7.142 ns (140 MHz) | setup slack 0 or more | +0.713 ns | +0.711 ns | clean checkout |
| Hold | slack 0 or more | +0.067 ns | +0.067 ns | clean checkout |
| Metrology clock, 16 ns; scan shift, 20 ns | met | met, in the slack above | met, in the slack above | clean checkout |
| Pixel in, west | 2.9 ns input delay (3.6 after ECO) | constrained and met at 3.6 ns | constrained and met at 3.6 ns | clean checkout |
| Pixel out, east | 2.9 ns output delay (3.9 after ECO) | constrained and met at 3.9 ns | constrained and met at 3.9 ns | clean checkout |
| Metrology stream | 7.2 ns in and out (8.0 after ECO) | met at 8.0 ns, 5.16 ns of slack from the north | met at 8.0 ns, 4.39 ns of slack from the south | eco (flow's extraction) |
| Throughput | 560 Mpixel/s | 560.07 Mpixel/s (bench workload) | same RTL | clean checkout |
| Pixel latency | two rows plus 12 cycles (524) | 522 cycles | 522 cycles | clean checkout |
| Clock insertion delay | 3.0 ns or less | pix_clk 1.847 / 0.770 ns (slow / fast) | 1.854 / 0.772 ns | clean checkout, own clock check |
| Clock skew, SRAMs included | 0.6 ns, 0.5 ns kept as the budget | pix_clk 0.466 / 0.172 ns | 0.468 / 0.173 ns | clean checkout, own clock check |
| Cells | about 32,000 placed (limit's ceiling 64,000) | 29,795 synthesized, 37,182 placed | 37,179 placed | clean checkout |
| ECO changes | at most 4% of standard cells | | 38 of 37,177 (0.10%) | eco |
| Outline | 1.6:1, fixed at the freeze | die 2045.28 x 1288.98 um (2.636 mm2), core 1.599:1 | unchanged | clean checkout |
| Global-route overflow | none | 1 track on 1 gcell edge (pending) | 4 tracks in the south-pin trial (pending) | closure-base, eco |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | held | held | clean checkout |
| Static IR drop | 2% per rail | 0.07% | 0.07% | clean checkout |
| DRC and LVS | no marker, no waiver | pass | pass | clean checkout |
| Power (workload) | none | 77.8 mW | 78.0 mW | clean checkout |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (clean checkout); release run SIGNOFF PASS | SIGNOFF PASS, 30 passed (clean checkout); release run SIGNOFF PASS, 32 passed | clean checkout, release |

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
| Equivalence with the resynthesized netlist | proved | 15 registers undecided (pending) | 15 undecided (pending) |
| Sign-off | SIGNOFF PASS | every check but equivalence passed | every check but equivalence passed |

Release 1.1 is **issued with one item open**: sign-off's equivalence check
leaves 15 register next states of lane 2's first product, a multiplier that
the patch does not touch, undecided between the edited netlists and the
resynthesized patched netlist, after four attempts and a fifth try with
sign-off 1.6d (`signoff/pending`, `runs/ceiling.rst`). Standing in, the
project's equivalence checker proves the edited netlists of both revisions
equal to the patched RTL (on both, in the clean clones of 3123958 and
37b63a7, `runs/release.rst`), and sign-off's RTL comparison passes on both. Every other check of both configurations passes.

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
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed; own scripts pass |

## Releases

Each release names the commit of the fresh clone whose `make signoff` built
it with an empty build folder (`runs/release.rst`):

| Release | Commit | Clean-clone verdicts |
|---|---|---|
| 1.0, revisions A and B | 3123958 | SIGNOFF PASS for `fdc` (30 passed) and `fdc_eco` (31 passed), with `--release` too; every own script passes |
| 1.1, revisions A and B | 3123958 | SIGNOFF OPEN for `fdc_1_1` and `fdc_eco_1_1` (30 passed, equivalence open as listed); every own script passes, the equivalence checker proves both equal |
| 1.2, the 160 MHz grade | 37b63a7 | SIGNOFF PASS for `fdc_160` (31 passed), and with `--release` at 37b63a7 (32 passed); every own script passes; releases 1.0 and 1.1 as above in the same clone |

Release 1.0 was first released at 64ba777 and re-issued at 005d54a; the
clone of 3123958 replaces both, with the same records, databases, abstracts
and timing models. The clone of 37b63a7 (114 minutes, `make exit 0`) built
all three releases again and gave the same verdicts for 1.0 and 1.1. Releases 1.0 and 1.1 stay buildable at the head of main
by `make signoff-release-1.0` and `make signoff-ceiling`, and release 1.2 by
`make signoff-grade`; `make signoff` builds all three.

## Status

Release 1.0 is **signed off** in both revisions, release 1.1 is issued with
its equivalence item open, and the 160 MHz grade's status is in its section
above. Release 1.0 in detail: Revision A: `make signoff`
on a clean checkout of commit 64ba777 gave SIGNOFF PASS for `signoff/fdc.toml`
(29 checks passed, 5 not applicable) and every own script passed on it, and
`signoff run --release` gave SIGNOFF PASS on the same layout
(`runs/signoff-clean.rst`). It is the base database of the ECOs. Revision B
is signed off by its release run, SIGNOFF PASS for `signoff/fdc_eco.toml` (32
checks passed, 2 not applicable), and its own scripts passed: clock check,
scan shift through all eight chains, four-state reset and latency
(`runs/eco.rst`). The clean checkout's `make signoff` gave SIGNOFF PASS for it
too (30 checks passed, 4 not applicable). The pin ECO changes 38 of 37,177
standard cells (0.10%) against the 4% allowance.

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`), the design
  review with every finding and its cover, the clock structure's cases and
  the output ceiling's included (`doc/design_review.rst`), and integration
  notes for both revisions and both releases (`doc/integration.rst`).
- RTL of every unit at full size, `LANES` = 4, frozen at commit 31c597c;
  release 1.1's change as a patch in `eco/ceiling/`. The testbench's eleven
  runs of release 1.0 pass on both RTLs, and the `ceiling` run on the
  patched one. Coverage is 99.3% of lines and 98.8% of branches (1.0) and
  99.3% and 98.9% (1.1); sign-off's mutant check catches 30 of 30 and 17 of
  20 control mutants on both, and the project's 20 mutants of the ceiling's
  path are caught but for two listed with reasons.
- The flow from synthesis to GDS, with the fixed outline, floorplan, pins,
  power grid, scan chains, the `pix_clk` trunk and the SRAM clock branches by
  script, timing and repair in both modes at both corners with sign-off's
  wire capacitance (`runs/closure.rst`).
- Revision B by a scripted ECO on the routed base (`eco/`, `runs/eco.rst`),
  and release 1.1 of both revisions by a scripted functional ECO
  (`eco/ceiling/`, `runs/ceiling.rst`), each with its own sign-off
  configuration.
- Hand-off of every revision and release: database, GDS, abstract, Liberty
  at both corners, netlist, SPEF at both corners, plain SDC per mode and
  corner, pin-order file. The abstracts and timing models are committed in
  `handoff/` and compared by sign-off. The plain SDC is now timed against the
  block's constraints by script on every routed database (`make
  handoff-sdc-check` and its siblings); that check found release 1.0's plain
  SDC optimistic by up to 82 ps at the inputs, which the present hand-off
  script corrects with separate late and early port delays.
- The 160 MHz grade of revision B (`grade_160/`, `signoff/fdc_160.toml`,
  `runs/grade_160.rst`): the flow's stages with the grade's settings and
  constraints, spare cells, a clock tree whose register spread holds on a
  second placement, and its hand-off views under `handoff/grade_160`.
- The project's own scripts on every layout: clock insertion and skew, scan
  shift through all eight chains, the four-state reset simulation, pixel
  latency, the plain SDC check, on revision A the floorplan targets, and on
  release 1.1 the cell count and the patch check, each seen failing once on
  a bad input.

Open, weak or not run (`signoff/pending` holds the first four):
- Release 1.1's equivalence with the resynthesized netlist (above).
- pix_clk skew on a second placement of release 1.0's netlist is 0.618 ns at
  the slow corner, over the 0.5 ns target and the 0.6 ns limit; the base,
  whose tree the ECOs freeze, has 0.466 ns. The cause (a clock gate whose
  registers lie on both sides of the spine) is fixed in the grade's clock
  step, and release 1.0's and 1.1's trees stay frozen.
- The global route of the base ends 1 track over the adjusted capacity on one
  gcell edge, the trial with the south pins 4 tracks, and the grade 1 track
  on both of its placements; the detailed routes are clean.
- Sign-off takes no named entry for the grade's spare cells: its structure
  and equivalence checks pass with them, and an entry that names them fails
  as matching no finding. The floorplan check and the scan trace count them
  instead ('tool:' row `spare-entries`).
- Three mutants survive that no legal input shows at the ports, and two of
  the ceiling's own (`tb/README.rst`).
- Density and metal fill were not checked on the block; they belong to the
  top (`doc/integration.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/` | scan-shift simulation of the netlist, four-state reset simulation, inputs for the project's own checks |
| `flow/` | constraints by mode, the layout flow (one Tcl script per stage), pin order, the project's own checks |
| `eco/` | revision B: its pin order, constraints, ECO script and cell count; `eco/ceiling/` release 1.1: the RTL patch, its design file, the functional ECO and its checks |
| `grade_160/` | the 160 MHz grade: its settings by stage, constraints at 6.25 ns, design file and make rules |
| `handoff/` | the committed abstracts and timing models of both revisions, under `release_1_1/` those of release 1.1, and under `grade_160/` the grade's |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, and which tool runs each step |
| `signoff/` | sign-off configurations of both revisions, both releases and the grade, the specification's locked limits, open items |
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
the floorplan and scan targets. It then runs the 160 MHz grade's bench at
6.25 ns, its flow through detailed placement with its floorplan check (and
that check's failing case) and sign-off's early checks on it.

`make signoff` rebuilds both revisions of both releases and the 160 MHz
grade from a clean checkout, the ECOs included, runs the whole sign-off of
each of the five configurations and the project's own scripts on each, and
fails if any of them fails; `make signoff-release-1.0`, `make
signoff-ceiling` and `make signoff-grade` do one release each. Build results
go to `build/`.
