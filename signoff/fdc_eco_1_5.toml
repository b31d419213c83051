# Sign-off of fdc release 1.5, revision B: the pixel scan chains
# re-stitched within 2 flops of each other by an ECO of release 1.4's routed
# database of revision B, with release 1.4's function
include = ["signoff/fdc_eco.limits.toml", "signoff/fdc_power.toml"]
design = "eco/blank_ab/design.json"

# Build folders; a run on another build gives them with -D
[vars]
blank_build = "build/fdc_1_4"
edited = "build/fdc_eco_1_5/eco"

# The equivalence reference is release 1.4's: release 1.1's reference with
# only the eight active ceiling next-state cones taken from the patched
# RTL's synthesis (make fdc14-reference). The function is release 1.4's with
# scan_en and scan_mode held at 0, and the design file is release 1.4's.
[files]
synth = "$blank_build/reference/fdc.v"
def = "$edited/fdc.def"
gds = "$edited/fdc.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc", "flow/constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc", "flow/constraints/crossings.sdc"]

# Release 1.4's routed database of this revision, as the ECO read it. The
# re-stitch moves only scan connections between flops: no cell, clock net,
# port or pin changes, so no kept item names a change to except.
[frozen]
start = "$edited/start/fdc.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.5 changes only the scan data connections of the pixel chains (SCD pins rewired between flops), with the clock tree, ports, pins, pin order and outline as released"

# Cells added, removed, resized or moved, at most 4% of the start's placed
# standard cells (placed_cells less those added, plus those removed)
[[goal]]
figure = "eco_cell_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# The committed abstract and timing models of the hand-off against those
# that the views of this layout have just been written as
[[rebuilt]]
committed = "handoff/release_1_5/revision_b/*"
built = "$edited/views/release/*"

# One run of each case of the ceiling run and of the blank run, for coverage
# and mutants. The power-up case starts from random SRAM contents.
[[extra_bench]]
top = "fdc_tb"
files = ["tb/fdc_model_pkg.sv", "tb/fdc_tb.sv"]
defines = ["FDC_CEILING", "FDC_BLANK"]
plusargs = [
    "+test=ceiling +case=boundary +verilator+error+limit+100",
    "+test=ceiling +case=values +verilator+error+limit+100",
    "+test=ceiling +case=packets +verilator+error+limit+100",
    "+test=ceiling +case=metrology +verilator+error+limit+100",
    "+test=ceiling +case=backlog +verilator+error+limit+100",
    "+test=ceiling +case=pixel +verilator+error+limit+100",
    "+test=blank +case=powerup +verilator+rand+reset+2 +verilator+seed+21 +verilator+error+limit+100",
    "+test=blank +case=lift +verilator+error+limit+100",
    "+test=blank +case=midstripe +verilator+error+limit+100",
    "+test=blank +case=swap +verilator+error+limit+100",
    "+test=blank +case=commands +verilator+error+limit+100",
    "+test=blank +case=resets +verilator+error+limit+100",
]

# The flow platform's Liberty of this macro gives A_DOUT a capacitance limit
# of 6.4e-14 pF, a limit in farads read as picofarads, so the kit's own views
# stand in for it.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan and the first global placement"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "met_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through reset_sync in the clock that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.write_gray", "u_cdc_fifo.read_gray"]
reason = "Gray pointers of the command FIFO, each through a two-flop bit_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.g_entry*"]
reason = "FIFO words are written one entry ahead of the write pointer and read only once its synchronized copy shows them"
