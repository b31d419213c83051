# Tozeur-FDC

Tozeur-FDC is the focus-map dose compensator of a laser direct-write exposure
head. It takes gray pixels from the rasterizer, four per clock at 140 MHz,
gives every pixel a height by bilinear interpolation of a metrology grid,
turns the defocus into one of 64 focus classes and applies that class's 5x5
deconvolution kernel, and passes the result to the mirror-array formatter with
a fixed latency of 522 cycles. Height tiles and configuration arrive on a
32-bit AXI4-Stream on the 62.5 MHz metrology clock. The block is `fdc`, in
IHP SG13G2, about 35,000 placed cells and twelve SRAM macros, closed flat as
one level.

![Routed layout of fdc, revision A](runs/setup-margin.png)

## Targets and results

The figures come from the runs named in the last column, whose records are in
`runs/` (`runs/runs.csv` gives each run's commit). Timing is sign-off's, on
extracted parasitics, with 5% OCV and the 0.2 ns setup and 50 ps hold
uncertainty.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Pixel clock, slow corner with OCV | 7.142 ns (140 MHz) | setup slack +0.766 ns, every mode and corner | signoff-final (2968ce0) |
| Hold, slow and fast corners | slack 0 or more | +0.052 ns, every mode and corner | signoff-final (2968ce0) |
| Metrology clock | 16 ns, asynchronous | met, in the slack above | signoff-final (2968ce0) |
| Scan shift | 20 ns, both clocks | met, in the slack above | signoff-final (2968ce0) |
| Pixel in, west | 2.9 ns input delay (3.6 after ECO) | constrained and met at 3.6 ns | signoff-final (2968ce0) |
| Pixel out, east | 2.9 ns output delay (3.9 after ECO) | constrained and met at 3.9 ns | signoff-final (2968ce0) |
| Metrology stream | 7.2 ns in and out (8.0 after ECO) | constrained and met at 8.0 ns | signoff-final (2968ce0) |
| Throughput | 560 Mpixel/s | 560.07 Mpixel/s (bench workload) | make ci bench run (f5cc919) |
| Pixel latency | two rows plus 12 cycles (524) | 522 cycles, every beat at its completion cycle plus 9 | make ci bench run (f5cc919) |
| Clock insertion delay | 3.0 ns or less | 1.882 ns pix_clk, 0.880 ns met_clk (slow) | signoff-final (2968ce0) |
| Clock skew, macros included | 0.6 ns or less | 0.510 ns pix_clk, 0.028 ns met_clk (slow) | signoff-final (2968ce0) |
| Outline | 1.6:1, long edges north and south | core 2025.12 x 1266.30 um (1.599:1), die 2045.28 x 1288.98 um | frozen RTL (31c597c) |
| Starting utilization | 54% | 53.95% at the floorplan | frozen RTL (31c597c) |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | held by the floorplan target check and sign-off's routing check | signoff-final (2968ce0) |
| Static IR drop | 2% per rail | 0.05% on VDD and VSS | signoff-final (2968ce0) |
| DRC and LVS | no marker, no waiver | pass | signoff-final (2968ce0) |
| Power (workload) | none | 77.4 mW | signoff-final (2968ce0) |
| Sign-off, revision A | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable | signoff-final (2968ce0) |


## Status

Revision A of `fdc` is **signed off**: a whole `signoff run signoff/fdc.toml`
gave SIGNOFF PASS on the `setup-margin` layout (flow at commit 2968ce0, RTL
frozen at 31c597c, sign-off configuration at commit c743138), and the project's own scripts passed on the same
layout (`runs/signoff-final.rst`). The ECO revision B is not built, so the
requirements' hand-off of both revisions is not complete.

Closed:
- Specification (`doc/specification.rst`, `doc/interface.rst`), the design
  review with every finding and its cover (`doc/design_review.rst`), and the
  integration notes (`doc/integration.rst`).
- RTL of every unit at full size, `LANES` = 4 (`runs/lanes.rst`), frozen at
  commit 31c597c. The testbench's eleven runs pass, coverage is 99.3% of
  lines and 98.8% of branches, and the mutant check catches 30 of 30 and 17 of
  20 control mutants.
- The flow from synthesis to GDS, with the floorplan, pins, power grid, scan
  chains and clock tree by script, and `make signoff`.
- The project's own scripts: clock insertion and skew, scan shift through all
  eight chains of the routed netlist, the four-state reset simulation, pixel
  latency and the floorplan targets, each seen failing once on a bad input.

Open, weak or not run:
- The ECO (revision B: metrology pins on the south edge, the ECO budgets,
  `signoff/fdc_eco.toml` with its `[frozen]` table, the cell count against the
  4% allowance) is not started.
- The specification's limits plan 64,000 cells where the requirements plan
  about 32,000 (listed in `signoff/pending`).
- pix_clk skew is 0.510 ns against 0.6 ns and has moved by about 0.1 ns
  between placements; some SRAM clocks lead their launching registers by less
  than the preferred 0.2 ns (none lags).
- Three mutants survive that no legal input shows at the ports
  (`tb/README.rst`).
- The global route ends 7 tracks over its adjusted capacity in the spine
  channel; the detailed route is clean.
- Hand-off views are built by `make handoff` but no `[[rebuilt]]` entry
  compares them; density DRC was not run; `make signoff` has not been run end
  to end from a clean checkout (its stages and checks were run one by one).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/` | scan-shift simulation of the netlist, four-state reset simulation, inputs for the project's own checks |
| `flow/` | constraints by mode, the layout flow (one Tcl script per stage), pin order, the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, and which tool runs each step |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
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

It runs sign-off's lock, design, bench, coverage and mutant checks, then the
flow through detailed placement, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
proves the placed netlist equal to the RTL, runs sign-off's early checks on
the placed design, and holds it to the floorplan and scan targets.

`make signoff` rebuilds the level from a clean checkout to GDS and runs the
whole sign-off and the project's own scripts. Build results go to `build/`.
