# Sign-off of fdc release 1.3: the 160 MHz grade of revision B with the
# output blanked after a metrology reset, made by a metal-only ECO on release
# 1.2's routed database with the grade's spare cells
include = ["signoff/fdc_160.limits.toml", "signoff/fdc_power.toml"]
design = "eco/blank/design.json"

# Build folders; a run on another build gives them with -D
[vars]
blank_build = "build/fdc_160_1_3"
edited = "build/fdc_160_1_3/eco"

# The equivalence reference is the grade's synthesized netlist with only the
# changed registers' input cones taken from the patched RTL's synthesis
[files]
synth = "$blank_build/reference/fdc.v"
def = "$edited/fdc.def"
gds = "$edited/fdc.gds"

[[mode]]
name = "func"
sdc = ["grade_160/constraints/func.sdc", "grade_160/constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_160/constraints/shift.sdc", "grade_160/constraints/crossings.sdc"]

# Release 1.2's routed database, as the ECO read it. The edit is metal-only:
# every cell of the base layers, fill included, keeps its master and place,
# and no spare flop is used, so no kept item names a change to except.
[frozen]
start = "$edited/start/fdc.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a metal-only revision of release 1.2: rewiring and spare gates, with the clock tree, ports, pins, pin order and outline as released"

# The committed abstract and timing models of the hand-off against those
# that the views of this layout have just been written as
[[rebuilt]]
committed = "handoff/release_1_3/*"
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
