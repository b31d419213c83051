# Sign-off of fdc release 1.1, revision B: the output ceiling added by a
# functional ECO on release 1.0's routed database of revision B
include = ["signoff/fdc_eco.limits.toml", "signoff/fdc_power.toml"]
design = "eco/ceiling/design.json"

# Build folders; a run on another build gives them with -D
[vars]
ceiling_build = "build/ceiling"
edited = "build/ceiling/b"

# The equivalence reference is release 1.0's synthesized netlist with only
# the ceiling's new registers and changed register inputs taken from the
# patched RTL's synthesis (make ceiling-reference)
[files]
synth = "$ceiling_build/reference/fdc.v"
def = "$edited/fdc.def"
gds = "$edited/fdc.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc", "flow/constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc", "flow/constraints/crossings.sdc"]

# Release 1.0's routed database of this revision, as the ECO read it. The
# ceiling's flops are new sinks of pix_clk, so they are excepted from the
# clock tree by name.
[frozen]
start = "$edited/start/fdc.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_cfg.pending_ceiling*", "u_cfg.active_ceiling*", "u_pixel_out.beat_ceiling*"]
reason = "release 1.1 adds the output ceiling: its pending and active registers in cfg and the beats' ceiling register in pixel_out are new flops on existing leaf nets of pix_clk"

# Cells added, removed, resized or moved, at most 4% of the start's placed
# standard cells (placed_cells less those added, plus those removed)
[[goal]]
figure = "eco_cell_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# The committed abstract and timing models of the hand-off against those
# that the views of this layout have just been written as
[[rebuilt]]
committed = "handoff/release_1_1/revision_b/*"
built = "$edited/views/release/*"

# One run of each case of the ceiling run, for coverage and mutants
[[extra_bench]]
top = "fdc_tb"
files = ["tb/fdc_model_pkg.sv", "tb/fdc_tb.sv"]
defines = ["FDC_CEILING"]
plusargs = [
    "+test=ceiling +case=boundary +verilator+error+limit+100",
    "+test=ceiling +case=values +verilator+error+limit+100",
    "+test=ceiling +case=packets +verilator+error+limit+100",
    "+test=ceiling +case=metrology +verilator+error+limit+100",
    "+test=ceiling +case=backlog +verilator+error+limit+100",
    "+test=ceiling +case=pixel +verilator+error+limit+100",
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

