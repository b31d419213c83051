# Tozeur-FDC

Tozeur-FDC is the focus-map dose compensator of a laser direct-write exposure
head. It takes gray pixels from the rasterizer, four per clock at 140 MHz,
gives every pixel a height by bilinear interpolation of a metrology grid,
turns the defocus into one of 64 focus classes and applies that class's 5x5
deconvolution kernel, and passes the result to the mirror-array formatter with
a latency of 522 cycles on a continuous input stream. Height tiles and
configuration arrive on a 32-bit AXI4-Stream on the 62.5 MHz metrology
clock. The block is `fdc`, in IHP SG13G2, with twelve SRAM macros, closed
flat as one level.

Three parts ship: revisions A (metrology stream on the north edge) and B
(on the south edge, made from A by a pin ECO) at 140 MHz, now at release
1.5, and a 160 MHz grade of revision B at release 1.3. Each release after
1.0 is an ECO of a routed database: the output ceiling (1.1), the grade
(1.2, laid out anew), the blank after a metrology reset (1.3 on the grade,
1.4 on A and B), and balanced pixel scan chains (1.5). The document
Releases of fdc, in `doc/`, holds every release's own table and story.

<img src="runs/closure-layout.png" alt="Routed layout of fdc, revision A" width="480">

## Targets and results of the parts that ship

Timing is sign-off's, on extracted parasitics, with 5% OCV and the 0.2 ns
setup and 50 ps hold uncertainty, in both modes at every corner; revision B
at its ECO port budgets, which the specification's limits of revision B hold
it to. Figures of revisions A and B come from the whole
sign-off runs of release 1.5 with `--record` on the layouts of commit
bf03201's stage and the project's own scripts on them (run record of
release 1.5); the grade's from release 1.3's whole run on the layout of
commit c04fc3a (run
record of release 1.3). The clean-clone verdicts are in the Releases table.

| Target | Specification | Revision A, 1.5 | Revision B, 1.5 | 160 MHz grade, 1.3 |
|---|---|---|---|---|
| Setup slack, func, slow corner | 0 or more (7.142 ns; grade 6.25 ns) | +0.646 ns | +0.613 ns | +0.330 ns |
| Setup slack, shift, slow corner | 0 or more (20 ns) | +2.606 ns | +2.590 ns | +2.214 ns |
| Hold slack, worst corner | 0 or more | +0.066 ns (fast corner) | +0.067 ns (fast corner) | +0.099 ns |
| Throughput | 560 Mpixel/s (grade 640) | 560.07 Mpixel/s | same RTL | 640.0 Mpixel/s |
| Pixel latency | two rows plus 12 cycles (524) | 522 cycles | 522 cycles | 522 cycles |
| Port budgets, func, slow corner: setup slack of pixel in / pixel out / metrology in / `met_tready` | A: 2.9 / 2.9 / 7.2 ns; B and the grade: 3.6 / 3.9 / 8.0 ns | constrained at 3.6 / 3.9 / 8.0 ns; slacks not listed | +1.626 / +1.135 / +3.989 / +4.861 ns | constrained at 3.6 / 3.9 / 8.0 ns; slacks not listed |
| pix_clk insertion, slow / fast | 3.0 ns or less | 1.873 / 0.772 ns | 1.875 / 0.773 ns | 1.717 / 0.694 ns |
| pix_clk skew, SRAMs included, slow / fast | 0.6 ns, 0.5 ns kept as the budget | 0.485 / 0.172 ns | 0.484 / 0.173 ns | 0.503 / 0.204 ns |
| Pixel scan chains | within 2 flops (flow's target) | 507 or 508 flops; depth 649 (chain 7) | the same | within 1 flop (release 1.3 changed no chain) |
| Cells changed against release 1.0's revision A | at most 4% per ECO | 374 (1.01%); release 1.5 changes none | 408 (1.10%) | laid out anew; release 1.3 changed none |
| Outline | 1.6:1, fixed at the freeze | die 2045.28 x 1288.98 um | the same | the same |
| Global-route overflow | none | 1 track on 1 gcell edge (pending) | 4 tracks in the south-pin trial (pending) | 1 track on 1 edge (pending) |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | held | held | held |
| Static IR drop | 2% per rail | 0.072% | 0.072% | 0.08% |
| DRC and LVS | no marker, no waiver | pass | pass | pass |
| Power (workload) | none | 78.2 mW | 78.4 mW | 87.4 mW at 160 MHz |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed (`--record`); 32 passed under revision B's limits at commit 7bf7cde | SIGNOFF PASS, 31 passed |

## Releases

Each release names the commit of the fresh clone whose `make signoff` built
it with an empty build folder (Releases of fdc, section Clean clones):

| Release | Part | Commit | Clean-clone verdicts |
|---|---|---|---|
| 1.0 | revisions A and B | 3123958 | SIGNOFF PASS for `fdc` (30 passed) and `fdc_eco` (31), with `--release` too; every own script passes |
| 1.1 | A and B, output ceiling | 3123958 | SIGNOFF OPEN (equivalence undecided) at 3123958; with the reference, SIGNOFF PASS for `fdc_1_1` and `fdc_eco_1_1` (31 passed) in the clone of 27bb049 |
| 1.2 | 160 MHz grade | 37b63a7 | SIGNOFF PASS for `fdc_160` (31 passed), `--release` 32 passed; every own script passes |
| 1.3 | grade, blank after a metrology reset | 27bb049 | SIGNOFF PASS for `fdc_160_1_3` (31 passed), `--release` 32 passed; every own script passes |
| 1.4 | A and B, blank after a metrology reset | 6be4b47 | SIGNOFF PASS for `fdc_1_4` and `fdc_eco_1_4` (31 passed each), `--release` 32 each; own scripts pass but the floorplan check's `chain_balance` (make exit 2) |
| 1.5 | A and B, balanced pixel scan chains | 0befaf3 | SIGNOFF PASS for `fdc_1_5` and `fdc_eco_1_5` (31 passed each), `--release` 32 each; every own script passes; `make exit 0` in 197 minutes, with SIGNOFF PASS for the six other configurations in scope |

Releases 1.0 to 1.4 stay buildable at the head of main by their own targets
(`make signoff-release-1.0`, `signoff-ceiling`, `signoff-grade`,
`signoff-blank`, `signoff-fdc14`); release 1.4's target gives its recorded
verdict, `chain_balance` miss included.

## Status

The figures above come from commit bf03201's layouts of release 1.5 and
commit c04fc3a's of release 1.3; release 1.5's records and release commit
are 0befaf3, whose clean clone rebuilt both revisions' layouts byte for
byte and gave the same sign-off figures (run record of the releases).
Release 1.5 of revisions A and B is released and signed off: SIGNOFF PASS
on the whole runs of `fdc_1_5` and `fdc_eco_1_5` (31 passed each, 32 with
`--release`), and every own script passes on both edited layouts,
`chain_balance` and `synchronizer_pairs` of the floorplan check included;
the clean clone of 0befaf3 ended `make exit 0`. Releases 1.0, 1.2 and 1.3
are signed off (Releases table). Release 1.1 passes sign-off whole against
its equivalence reference and its own scripts, though the floorplan check,
which is not among them, fails `chain_balance` on its layouts. Release 1.4
passed sign-off, but its floorplan check fails `chain_balance`, so it is
not called signed off; it is superseded by release 1.5 and kept buildable.

Revision B's four configurations (`fdc_eco`, `fdc_eco_1_1`, `fdc_eco_1_4`,
`fdc_eco_1_5`) include the specification's limits of revision B, which hold
its ports to the ECO's budgets in mode func (3.6 ns pixel in, 3.9 ns pixel
out, 8.0 ns metrology stream); a copy of its constraints at revision A's
2.9 / 2.9 / 7.2 ns fails sign-off's sdc check. The whole sign-off of all
four under these limits, at commit 7bf7cde on layouts rebuilt from committed
files, gave SIGNOFF PASS (32 passed each) with every figure as recorded, and
`--release` of `fdc_eco_1_5` at a4b1a3a SIGNOFF PASS (32 passed). Every
port budget holds on every revision B layout: worst setup slack at the slow
corner +1.62 ns on the pixel inputs, +1.13 ns on the pixel outputs, +3.98 ns
on the metrology inputs and +4.86 ns on `met_tready` (run record Revision
B's port budgets in sign-off). A clean clone of commit 0119a30 ran `make
signoff` to make exit 0 in 122 minutes: SIGNOFF PASS for all eight
configurations in scope, revision B's three under these limits, and every
own script passes.

After 0befaf3, commit 5160e92 gave the re-stitch stage its delay cell over
fill for a new link that misses hold, with two cases of its own; release
1.5's layouts rebuild unchanged with it (DEF, netlist, SPEF and database
byte for byte), and its cases ran in the project's folder, not in a clean
clone.

Open, weak or not run (`signoff/pending` holds each item that a make target
fails on, with its figure):
- pix_clk skew on a second placement of release 1.0's netlist is 0.618 ns at
  the slow corner, over the 0.5 ns target and the 0.6 ns limit; the base,
  whose tree every ECO of A and B freezes, has 0.466 ns. The cause is fixed
  in the grade's clock step (pending `skew-second-placement`).
- The global route ends 1 track over the adjusted capacity on one gcell edge
  of the base, 4 in the south-pin trial, and 1 on the grade; every detailed
  route is clean (pending `groute-overflow`).
- Release 1.4's floorplan check fails `chain_balance` on both revisions
  (pixel chains 504 to 514 flops, inherited from release 1.1, whose layouts
  fail it too); `make signoff-fdc14` exits non-zero on it (pending
  `chain-balance-release-1.4`). Release 1.5 supersedes it.
- Release 1.5: the test depth stays 649 cycles, set by the metrology chain;
  the base's allocation of seven pixel chains and one metrology chain (six
  and two would give 589) is left to a later layout. At release 1.5's
  commit the re-stitch stage placed no hold delay cell and failed on a new
  link with negative hold slack (none had one; the worst is +0.114 ns);
  from commit 5160e92 it places one over fill, which is exercised only by
  its two cases on revision A (`fdc15-hold-case`, `fdc15-hold-fails`), not
  by a shipped layout, and release 1.5's layouts rebuild unchanged; a trial
  with a delay cell on all 93 links left router markers, so a dense
  insertion is not shown to route. The planner moves flops one at a
  time along shortest paths without undoing earlier moves, so 31 moves is
  its figure, not a proven least number under its neighbour rule (the bare
  surplus is 12). Its guard of the latest clock sinks uses a box around
  each leaf's cells, not the leaf's wires, and covers `pix_clk` only: the
  coupling on `met_clk` leaves cost revision A 1 ps of its worst hold
  (+0.0675 to +0.0663 ns). The planner never moves a chain end; where only
  an end would balance, it fails rather than moving one.
- Release 1.5's clock coupling script is a report with no failing case of
  its own, and its skew budget check rests on the clock check's failing
  case with tight limits.
- The coupling figure of release 1.4's record (2.9 fF at most on a clock
  net) does not match release 1.5's coupling script run on release 1.4's
  own extractions (4.2 fF on `clknet_2_0__f__00627_`); the older figure's
  method is not on record.
- The equivalence checker proves release 1.3's edited grade only with
  registers paired one to one; with free registers it gave no answer within
  its budget (tool notes in `tools/`, Equivalence).
- The grade's skew on its own placement is 0.503 ns, 3 ps into the 0.1 ns
  reserve of its budget, and release 1.3 keeps that tree.
- Three mutants survive that no legal input shows at the ports, and two each
  of the ceiling's and the blank's own (testbench notes in `tb/`).
- Density and metal fill were not checked on the block; they belong to the
  top (integration notes).

## Building and testing

The project needs the machine's design tools on `PATH`: the `signoff`
command (the project's sign-off; only `SIGNOFF PASS` is signed off), the
synthesis, layout, simulation and equivalence tools named in the
tool notes in `tools/`, OpenROAD, KLayout and Verilator, and the IHP SG13G2 kit
in `$PDK_ROOT`.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
benches of releases 1.1, 1.3 and 1.4 (release 1.5 has release 1.4's), the
flow through detailed placement with its own checks, and the grade's bench
and placement checks.

`make signoff` rebuilds every database from a clean checkout (both
revisions of releases 1.0, 1.1, 1.4 and 1.5, the grade and release 1.3),
runs the whole sign-off of the eight configurations in scope (`fdc`,
`fdc_eco`, `fdc_1_1`, `fdc_eco_1_1`, `fdc_160`, `fdc_160_1_3`, `fdc_1_5`,
`fdc_eco_1_5`) and the project's own scripts on each, and fails if any
fails. Build results go to `build/`.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `tests/` | RTL, reference model and testbench, the netlist simulations and the inputs of the project's checks |
| `flow/` | constraints, the layout flow by stage, pin order, the project's own checks |
| `eco/` | revision B's pin ECO and one folder per release ECO: `ceiling/` (1.1), `blank/` (1.3), `blank_ab/` (1.4), `restitch/` (1.5) |
| `grade_160/` | the 160 MHz grade's settings, constraints and make rules |
| `handoff/` | committed abstracts and timing models of every release |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, design review, integration notes, releases |
| `runs/` | run table and records |
