# Sign-off of fdc's 160 MHz grade of revision B: release 1.1's RTL laid out
# anew by the flow with the grade's settings and constraints
include = ["signoff/fdc_160.limits.toml", "signoff/fdc_power.toml"]
design = "grade_160/design.json"

# Build folders; a run on another build gives them with -D
[vars]
grade_build = "build/fdc_160"
revision_b = "build/eco/fdc.def"

[files]
synth = "$grade_build/synth/fdc.v"
def = "$grade_build/final/fdc.def"
gds = "$grade_build/final/fdc.gds"

[[mode]]
name = "func"
sdc = ["grade_160/constraints/func.sdc", "grade_160/constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_160/constraints/shift.sdc", "grade_160/constraints/crossings.sdc"]

# The grade takes revision B's place, so its ports, pin shapes, pin order
# and outline are held to revision B's released database. Its cells, wires
# and clock tree are its own.
[frozen]
start = "$revision_b"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 160 MHz grade is a drop-in for revision B, with the same outline, pins and pin order"

# The committed abstract and timing models of the hand-off against those
# that the views of this layout have just been written as
[[rebuilt]]
committed = "handoff/grade_160/*"
built = "$grade_build/views/release/*"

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
