# Sign-off of fdc, revision B: the metrology pins in the south pin gap, by
# an ECO on the routed database of revision A
include = "signoff/fdc_eco.limits.toml"
design = "design.json"

# Build folders; a run on another build gives them with -D
[vars]
eco_build = "build/eco"
synth = "build/fdc/synth/fdc.v"

[files]
synth = "$synth"
def = "$eco_build/fdc.def"
gds = "$eco_build/fdc.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc", "flow/constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc", "flow/constraints/crossings.sdc"]

# The base's DEF as the ECO read it, kept in the ECO's build folder. The
# pixel pins, like every pin that except does not name, must keep their
# shapes, edge and order.
[frozen]
start = "$eco_build/start/fdc.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
except = ["met_tvalid", "met_tlast", "met_tready", "met_tdata", "scan_out[0]"]
reason = "revision B moves the metrology stream from the north to the south pin gap, in the same order; scan_out[0] keeps its place, but the pin before it on the north edge is now met_rst_n"

# Cells added, removed, resized or moved, at most 4% of the base's placed
# standard cells (placed_cells less those added, plus those removed)
[[goal]]
figure = "eco_cell_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# The committed abstract and timing models of the hand-off against those
# that make views has just written from this layout
[[rebuilt]]
committed = "handoff/revision_b/*"
built = "$eco_build/views/release/*"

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

# Feed points where the top's TopMetal2 straps, assumed east to west with
# each net every 151.2 um, cross the block's TopMetal1 pins. Written by
# flow/scripts/power_sources.tcl (make power-sources) for the present outline.
[power]
sources.VDD = [
    ["TopMetal1", 2027.08, 37.80],
    ["TopMetal1", 2027.08, 189.00],
    ["TopMetal1", 2027.08, 340.20],
    ["TopMetal1", 2027.08, 491.40],
    ["TopMetal1", 2027.08, 642.60],
    ["TopMetal1", 2027.08, 793.80],
    ["TopMetal1", 2027.08, 945.00],
    ["TopMetal1", 2027.08, 1096.20],
    ["TopMetal1", 2027.08, 1247.40],
    ["TopMetal1", 1951.48, 37.80],
    ["TopMetal1", 1951.48, 189.00],
    ["TopMetal1", 1951.48, 340.20],
    ["TopMetal1", 1951.48, 491.40],
    ["TopMetal1", 1951.48, 642.60],
    ["TopMetal1", 1951.48, 793.80],
    ["TopMetal1", 1951.48, 945.00],
    ["TopMetal1", 1951.48, 1096.20],
    ["TopMetal1", 1951.48, 1247.40],
    ["TopMetal1", 1875.88, 37.80],
    ["TopMetal1", 1875.88, 189.00],
    ["TopMetal1", 1875.88, 340.20],
    ["TopMetal1", 1875.88, 491.40],
    ["TopMetal1", 1875.88, 642.60],
    ["TopMetal1", 1875.88, 793.80],
    ["TopMetal1", 1875.88, 945.00],
    ["TopMetal1", 1875.88, 1096.20],
    ["TopMetal1", 1875.88, 1247.40],
    ["TopMetal1", 1800.28, 37.80],
    ["TopMetal1", 1800.28, 189.00],
    ["TopMetal1", 1800.28, 340.20],
    ["TopMetal1", 1800.28, 491.40],
    ["TopMetal1", 1800.28, 642.60],
    ["TopMetal1", 1800.28, 793.80],
    ["TopMetal1", 1800.28, 945.00],
    ["TopMetal1", 1800.28, 1096.20],
    ["TopMetal1", 1800.28, 1247.40],
    ["TopMetal1", 1724.68, 37.80],
    ["TopMetal1", 1724.68, 189.00],
    ["TopMetal1", 1724.68, 340.20],
    ["TopMetal1", 1724.68, 491.40],
    ["TopMetal1", 1724.68, 642.60],
    ["TopMetal1", 1724.68, 793.80],
    ["TopMetal1", 1724.68, 945.00],
    ["TopMetal1", 1724.68, 1096.20],
    ["TopMetal1", 1724.68, 1247.40],
    ["TopMetal1", 1649.08, 37.80],
    ["TopMetal1", 1649.08, 189.00],
    ["TopMetal1", 1649.08, 340.20],
    ["TopMetal1", 1649.08, 491.40],
    ["TopMetal1", 1649.08, 642.60],
    ["TopMetal1", 1649.08, 793.80],
    ["TopMetal1", 1649.08, 945.00],
    ["TopMetal1", 1649.08, 1096.20],
    ["TopMetal1", 1649.08, 1247.40],
    ["TopMetal1", 1573.48, 37.80],
    ["TopMetal1", 1573.48, 189.00],
    ["TopMetal1", 1573.48, 340.20],
    ["TopMetal1", 1573.48, 491.40],
    ["TopMetal1", 1573.48, 642.60],
    ["TopMetal1", 1573.48, 793.80],
    ["TopMetal1", 1573.48, 945.00],
    ["TopMetal1", 1573.48, 1096.20],
    ["TopMetal1", 1573.48, 1247.40],
    ["TopMetal1", 1497.88, 37.80],
    ["TopMetal1", 1497.88, 189.00],
    ["TopMetal1", 1497.88, 340.20],
    ["TopMetal1", 1497.88, 491.40],
    ["TopMetal1", 1497.88, 642.60],
    ["TopMetal1", 1497.88, 793.80],
    ["TopMetal1", 1497.88, 945.00],
    ["TopMetal1", 1497.88, 1096.20],
    ["TopMetal1", 1497.88, 1247.40],
    ["TopMetal1", 1422.28, 37.80],
    ["TopMetal1", 1422.28, 189.00],
    ["TopMetal1", 1422.28, 340.20],
    ["TopMetal1", 1422.28, 491.40],
    ["TopMetal1", 1422.28, 642.60],
    ["TopMetal1", 1422.28, 793.80],
    ["TopMetal1", 1422.28, 945.00],
    ["TopMetal1", 1422.28, 1096.20],
    ["TopMetal1", 1422.28, 1247.40],
    ["TopMetal1", 1346.68, 37.80],
    ["TopMetal1", 1346.68, 189.00],
    ["TopMetal1", 1346.68, 340.20],
    ["TopMetal1", 1346.68, 491.40],
    ["TopMetal1", 1346.68, 642.60],
    ["TopMetal1", 1346.68, 793.80],
    ["TopMetal1", 1346.68, 945.00],
    ["TopMetal1", 1346.68, 1096.20],
    ["TopMetal1", 1346.68, 1247.40],
    ["TopMetal1", 1271.08, 37.80],
    ["TopMetal1", 1271.08, 189.00],
    ["TopMetal1", 1271.08, 340.20],
    ["TopMetal1", 1271.08, 491.40],
    ["TopMetal1", 1271.08, 642.60],
    ["TopMetal1", 1271.08, 793.80],
    ["TopMetal1", 1271.08, 945.00],
    ["TopMetal1", 1271.08, 1096.20],
    ["TopMetal1", 1271.08, 1247.40],
    ["TopMetal1", 1195.48, 37.80],
    ["TopMetal1", 1195.48, 189.00],
    ["TopMetal1", 1195.48, 340.20],
    ["TopMetal1", 1195.48, 491.40],
    ["TopMetal1", 1195.48, 642.60],
    ["TopMetal1", 1195.48, 793.80],
    ["TopMetal1", 1195.48, 945.00],
    ["TopMetal1", 1195.48, 1096.20],
    ["TopMetal1", 1195.48, 1247.40],
    ["TopMetal1", 1119.88, 37.80],
    ["TopMetal1", 1119.88, 189.00],
    ["TopMetal1", 1119.88, 340.20],
    ["TopMetal1", 1119.88, 491.40],
    ["TopMetal1", 1119.88, 642.60],
    ["TopMetal1", 1119.88, 793.80],
    ["TopMetal1", 1119.88, 945.00],
    ["TopMetal1", 1119.88, 1096.20],
    ["TopMetal1", 1119.88, 1247.40],
    ["TopMetal1", 1044.28, 37.80],
    ["TopMetal1", 1044.28, 189.00],
    ["TopMetal1", 1044.28, 340.20],
    ["TopMetal1", 1044.28, 491.40],
    ["TopMetal1", 1044.28, 642.60],
    ["TopMetal1", 1044.28, 793.80],
    ["TopMetal1", 1044.28, 945.00],
    ["TopMetal1", 1044.28, 1096.20],
    ["TopMetal1", 1044.28, 1247.40],
    ["TopMetal1", 968.68, 37.80],
    ["TopMetal1", 968.68, 189.00],
    ["TopMetal1", 968.68, 340.20],
    ["TopMetal1", 968.68, 491.40],
    ["TopMetal1", 968.68, 642.60],
    ["TopMetal1", 968.68, 793.80],
    ["TopMetal1", 968.68, 945.00],
    ["TopMetal1", 968.68, 1096.20],
    ["TopMetal1", 968.68, 1247.40],
    ["TopMetal1", 893.08, 37.80],
    ["TopMetal1", 893.08, 189.00],
    ["TopMetal1", 893.08, 340.20],
    ["TopMetal1", 893.08, 491.40],
    ["TopMetal1", 893.08, 642.60],
    ["TopMetal1", 893.08, 793.80],
    ["TopMetal1", 893.08, 945.00],
    ["TopMetal1", 893.08, 1096.20],
    ["TopMetal1", 893.08, 1247.40],
    ["TopMetal1", 817.48, 37.80],
    ["TopMetal1", 817.48, 189.00],
    ["TopMetal1", 817.48, 340.20],
    ["TopMetal1", 817.48, 491.40],
    ["TopMetal1", 817.48, 642.60],
    ["TopMetal1", 817.48, 793.80],
    ["TopMetal1", 817.48, 945.00],
    ["TopMetal1", 817.48, 1096.20],
    ["TopMetal1", 817.48, 1247.40],
    ["TopMetal1", 741.88, 37.80],
    ["TopMetal1", 741.88, 189.00],
    ["TopMetal1", 741.88, 340.20],
    ["TopMetal1", 741.88, 491.40],
    ["TopMetal1", 741.88, 642.60],
    ["TopMetal1", 741.88, 793.80],
    ["TopMetal1", 741.88, 945.00],
    ["TopMetal1", 741.88, 1096.20],
    ["TopMetal1", 741.88, 1247.40],
    ["TopMetal1", 666.28, 37.80],
    ["TopMetal1", 666.28, 189.00],
    ["TopMetal1", 666.28, 340.20],
    ["TopMetal1", 666.28, 491.40],
    ["TopMetal1", 666.28, 642.60],
    ["TopMetal1", 666.28, 793.80],
    ["TopMetal1", 666.28, 945.00],
    ["TopMetal1", 666.28, 1096.20],
    ["TopMetal1", 666.28, 1247.40],
    ["TopMetal1", 590.68, 37.80],
    ["TopMetal1", 590.68, 189.00],
    ["TopMetal1", 590.68, 340.20],
    ["TopMetal1", 590.68, 491.40],
    ["TopMetal1", 590.68, 642.60],
    ["TopMetal1", 590.68, 793.80],
    ["TopMetal1", 590.68, 945.00],
    ["TopMetal1", 590.68, 1096.20],
    ["TopMetal1", 590.68, 1247.40],
    ["TopMetal1", 515.08, 37.80],
    ["TopMetal1", 515.08, 189.00],
    ["TopMetal1", 515.08, 340.20],
    ["TopMetal1", 515.08, 491.40],
    ["TopMetal1", 515.08, 642.60],
    ["TopMetal1", 515.08, 793.80],
    ["TopMetal1", 515.08, 945.00],
    ["TopMetal1", 515.08, 1096.20],
    ["TopMetal1", 515.08, 1247.40],
    ["TopMetal1", 439.48, 37.80],
    ["TopMetal1", 439.48, 189.00],
    ["TopMetal1", 439.48, 340.20],
    ["TopMetal1", 439.48, 491.40],
    ["TopMetal1", 439.48, 642.60],
    ["TopMetal1", 439.48, 793.80],
    ["TopMetal1", 439.48, 945.00],
    ["TopMetal1", 439.48, 1096.20],
    ["TopMetal1", 439.48, 1247.40],
    ["TopMetal1", 363.88, 37.80],
    ["TopMetal1", 363.88, 189.00],
    ["TopMetal1", 363.88, 340.20],
    ["TopMetal1", 363.88, 491.40],
    ["TopMetal1", 363.88, 642.60],
    ["TopMetal1", 363.88, 793.80],
    ["TopMetal1", 363.88, 945.00],
    ["TopMetal1", 363.88, 1096.20],
    ["TopMetal1", 363.88, 1247.40],
    ["TopMetal1", 288.28, 37.80],
    ["TopMetal1", 288.28, 189.00],
    ["TopMetal1", 288.28, 340.20],
    ["TopMetal1", 288.28, 491.40],
    ["TopMetal1", 288.28, 642.60],
    ["TopMetal1", 288.28, 793.80],
    ["TopMetal1", 288.28, 945.00],
    ["TopMetal1", 288.28, 1096.20],
    ["TopMetal1", 288.28, 1247.40],
    ["TopMetal1", 212.68, 37.80],
    ["TopMetal1", 212.68, 189.00],
    ["TopMetal1", 212.68, 340.20],
    ["TopMetal1", 212.68, 491.40],
    ["TopMetal1", 212.68, 642.60],
    ["TopMetal1", 212.68, 793.80],
    ["TopMetal1", 212.68, 945.00],
    ["TopMetal1", 212.68, 1096.20],
    ["TopMetal1", 212.68, 1247.40],
    ["TopMetal1", 137.08, 37.80],
    ["TopMetal1", 137.08, 189.00],
    ["TopMetal1", 137.08, 340.20],
    ["TopMetal1", 137.08, 491.40],
    ["TopMetal1", 137.08, 642.60],
    ["TopMetal1", 137.08, 793.80],
    ["TopMetal1", 137.08, 945.00],
    ["TopMetal1", 137.08, 1096.20],
    ["TopMetal1", 137.08, 1247.40],
    ["TopMetal1", 61.48, 37.80],
    ["TopMetal1", 61.48, 189.00],
    ["TopMetal1", 61.48, 340.20],
    ["TopMetal1", 61.48, 491.40],
    ["TopMetal1", 61.48, 642.60],
    ["TopMetal1", 61.48, 793.80],
    ["TopMetal1", 61.48, 945.00],
    ["TopMetal1", 61.48, 1096.20],
    ["TopMetal1", 61.48, 1247.40],
]
sources.VSS = [
    ["TopMetal1", 1989.28, 113.40],
    ["TopMetal1", 1989.28, 264.60],
    ["TopMetal1", 1989.28, 415.80],
    ["TopMetal1", 1989.28, 567.00],
    ["TopMetal1", 1989.28, 718.20],
    ["TopMetal1", 1989.28, 869.40],
    ["TopMetal1", 1989.28, 1020.60],
    ["TopMetal1", 1989.28, 1171.80],
    ["TopMetal1", 1913.68, 113.40],
    ["TopMetal1", 1913.68, 264.60],
    ["TopMetal1", 1913.68, 415.80],
    ["TopMetal1", 1913.68, 567.00],
    ["TopMetal1", 1913.68, 718.20],
    ["TopMetal1", 1913.68, 869.40],
    ["TopMetal1", 1913.68, 1020.60],
    ["TopMetal1", 1913.68, 1171.80],
    ["TopMetal1", 1838.08, 113.40],
    ["TopMetal1", 1838.08, 264.60],
    ["TopMetal1", 1838.08, 415.80],
    ["TopMetal1", 1838.08, 567.00],
    ["TopMetal1", 1838.08, 718.20],
    ["TopMetal1", 1838.08, 869.40],
    ["TopMetal1", 1838.08, 1020.60],
    ["TopMetal1", 1838.08, 1171.80],
    ["TopMetal1", 1762.48, 113.40],
    ["TopMetal1", 1762.48, 264.60],
    ["TopMetal1", 1762.48, 415.80],
    ["TopMetal1", 1762.48, 567.00],
    ["TopMetal1", 1762.48, 718.20],
    ["TopMetal1", 1762.48, 869.40],
    ["TopMetal1", 1762.48, 1020.60],
    ["TopMetal1", 1762.48, 1171.80],
    ["TopMetal1", 1686.88, 113.40],
    ["TopMetal1", 1686.88, 264.60],
    ["TopMetal1", 1686.88, 415.80],
    ["TopMetal1", 1686.88, 567.00],
    ["TopMetal1", 1686.88, 718.20],
    ["TopMetal1", 1686.88, 869.40],
    ["TopMetal1", 1686.88, 1020.60],
    ["TopMetal1", 1686.88, 1171.80],
    ["TopMetal1", 1611.28, 113.40],
    ["TopMetal1", 1611.28, 264.60],
    ["TopMetal1", 1611.28, 415.80],
    ["TopMetal1", 1611.28, 567.00],
    ["TopMetal1", 1611.28, 718.20],
    ["TopMetal1", 1611.28, 869.40],
    ["TopMetal1", 1611.28, 1020.60],
    ["TopMetal1", 1611.28, 1171.80],
    ["TopMetal1", 1535.68, 113.40],
    ["TopMetal1", 1535.68, 264.60],
    ["TopMetal1", 1535.68, 415.80],
    ["TopMetal1", 1535.68, 567.00],
    ["TopMetal1", 1535.68, 718.20],
    ["TopMetal1", 1535.68, 869.40],
    ["TopMetal1", 1535.68, 1020.60],
    ["TopMetal1", 1535.68, 1171.80],
    ["TopMetal1", 1460.08, 113.40],
    ["TopMetal1", 1460.08, 264.60],
    ["TopMetal1", 1460.08, 415.80],
    ["TopMetal1", 1460.08, 567.00],
    ["TopMetal1", 1460.08, 718.20],
    ["TopMetal1", 1460.08, 869.40],
    ["TopMetal1", 1460.08, 1020.60],
    ["TopMetal1", 1460.08, 1171.80],
    ["TopMetal1", 1384.48, 113.40],
    ["TopMetal1", 1384.48, 264.60],
    ["TopMetal1", 1384.48, 415.80],
    ["TopMetal1", 1384.48, 567.00],
    ["TopMetal1", 1384.48, 718.20],
    ["TopMetal1", 1384.48, 869.40],
    ["TopMetal1", 1384.48, 1020.60],
    ["TopMetal1", 1384.48, 1171.80],
    ["TopMetal1", 1308.88, 113.40],
    ["TopMetal1", 1308.88, 264.60],
    ["TopMetal1", 1308.88, 415.80],
    ["TopMetal1", 1308.88, 567.00],
    ["TopMetal1", 1308.88, 718.20],
    ["TopMetal1", 1308.88, 869.40],
    ["TopMetal1", 1308.88, 1020.60],
    ["TopMetal1", 1308.88, 1171.80],
    ["TopMetal1", 1233.28, 113.40],
    ["TopMetal1", 1233.28, 264.60],
    ["TopMetal1", 1233.28, 415.80],
    ["TopMetal1", 1233.28, 567.00],
    ["TopMetal1", 1233.28, 718.20],
    ["TopMetal1", 1233.28, 869.40],
    ["TopMetal1", 1233.28, 1020.60],
    ["TopMetal1", 1233.28, 1171.80],
    ["TopMetal1", 1157.68, 113.40],
    ["TopMetal1", 1157.68, 264.60],
    ["TopMetal1", 1157.68, 415.80],
    ["TopMetal1", 1157.68, 567.00],
    ["TopMetal1", 1157.68, 718.20],
    ["TopMetal1", 1157.68, 869.40],
    ["TopMetal1", 1157.68, 1020.60],
    ["TopMetal1", 1157.68, 1171.80],
    ["TopMetal1", 1082.08, 113.40],
    ["TopMetal1", 1082.08, 264.60],
    ["TopMetal1", 1082.08, 415.80],
    ["TopMetal1", 1082.08, 567.00],
    ["TopMetal1", 1082.08, 718.20],
    ["TopMetal1", 1082.08, 869.40],
    ["TopMetal1", 1082.08, 1020.60],
    ["TopMetal1", 1082.08, 1171.80],
    ["TopMetal1", 1006.48, 113.40],
    ["TopMetal1", 1006.48, 264.60],
    ["TopMetal1", 1006.48, 415.80],
    ["TopMetal1", 1006.48, 567.00],
    ["TopMetal1", 1006.48, 718.20],
    ["TopMetal1", 1006.48, 869.40],
    ["TopMetal1", 1006.48, 1020.60],
    ["TopMetal1", 1006.48, 1171.80],
    ["TopMetal1", 930.88, 113.40],
    ["TopMetal1", 930.88, 264.60],
    ["TopMetal1", 930.88, 415.80],
    ["TopMetal1", 930.88, 567.00],
    ["TopMetal1", 930.88, 718.20],
    ["TopMetal1", 930.88, 869.40],
    ["TopMetal1", 930.88, 1020.60],
    ["TopMetal1", 930.88, 1171.80],
    ["TopMetal1", 855.28, 113.40],
    ["TopMetal1", 855.28, 264.60],
    ["TopMetal1", 855.28, 415.80],
    ["TopMetal1", 855.28, 567.00],
    ["TopMetal1", 855.28, 718.20],
    ["TopMetal1", 855.28, 869.40],
    ["TopMetal1", 855.28, 1020.60],
    ["TopMetal1", 855.28, 1171.80],
    ["TopMetal1", 779.68, 113.40],
    ["TopMetal1", 779.68, 264.60],
    ["TopMetal1", 779.68, 415.80],
    ["TopMetal1", 779.68, 567.00],
    ["TopMetal1", 779.68, 718.20],
    ["TopMetal1", 779.68, 869.40],
    ["TopMetal1", 779.68, 1020.60],
    ["TopMetal1", 779.68, 1171.80],
    ["TopMetal1", 704.08, 113.40],
    ["TopMetal1", 704.08, 264.60],
    ["TopMetal1", 704.08, 415.80],
    ["TopMetal1", 704.08, 567.00],
    ["TopMetal1", 704.08, 718.20],
    ["TopMetal1", 704.08, 869.40],
    ["TopMetal1", 704.08, 1020.60],
    ["TopMetal1", 704.08, 1171.80],
    ["TopMetal1", 628.48, 113.40],
    ["TopMetal1", 628.48, 264.60],
    ["TopMetal1", 628.48, 415.80],
    ["TopMetal1", 628.48, 567.00],
    ["TopMetal1", 628.48, 718.20],
    ["TopMetal1", 628.48, 869.40],
    ["TopMetal1", 628.48, 1020.60],
    ["TopMetal1", 628.48, 1171.80],
    ["TopMetal1", 552.88, 113.40],
    ["TopMetal1", 552.88, 264.60],
    ["TopMetal1", 552.88, 415.80],
    ["TopMetal1", 552.88, 567.00],
    ["TopMetal1", 552.88, 718.20],
    ["TopMetal1", 552.88, 869.40],
    ["TopMetal1", 552.88, 1020.60],
    ["TopMetal1", 552.88, 1171.80],
    ["TopMetal1", 477.28, 113.40],
    ["TopMetal1", 477.28, 264.60],
    ["TopMetal1", 477.28, 415.80],
    ["TopMetal1", 477.28, 567.00],
    ["TopMetal1", 477.28, 718.20],
    ["TopMetal1", 477.28, 869.40],
    ["TopMetal1", 477.28, 1020.60],
    ["TopMetal1", 477.28, 1171.80],
    ["TopMetal1", 401.68, 113.40],
    ["TopMetal1", 401.68, 264.60],
    ["TopMetal1", 401.68, 415.80],
    ["TopMetal1", 401.68, 567.00],
    ["TopMetal1", 401.68, 718.20],
    ["TopMetal1", 401.68, 869.40],
    ["TopMetal1", 401.68, 1020.60],
    ["TopMetal1", 401.68, 1171.80],
    ["TopMetal1", 326.08, 113.40],
    ["TopMetal1", 326.08, 264.60],
    ["TopMetal1", 326.08, 415.80],
    ["TopMetal1", 326.08, 567.00],
    ["TopMetal1", 326.08, 718.20],
    ["TopMetal1", 326.08, 869.40],
    ["TopMetal1", 326.08, 1020.60],
    ["TopMetal1", 326.08, 1171.80],
    ["TopMetal1", 250.48, 113.40],
    ["TopMetal1", 250.48, 264.60],
    ["TopMetal1", 250.48, 415.80],
    ["TopMetal1", 250.48, 567.00],
    ["TopMetal1", 250.48, 718.20],
    ["TopMetal1", 250.48, 869.40],
    ["TopMetal1", 250.48, 1020.60],
    ["TopMetal1", 250.48, 1171.80],
    ["TopMetal1", 174.88, 113.40],
    ["TopMetal1", 174.88, 264.60],
    ["TopMetal1", 174.88, 415.80],
    ["TopMetal1", 174.88, 567.00],
    ["TopMetal1", 174.88, 718.20],
    ["TopMetal1", 174.88, 869.40],
    ["TopMetal1", 174.88, 1020.60],
    ["TopMetal1", 174.88, 1171.80],
    ["TopMetal1", 99.28, 113.40],
    ["TopMetal1", 99.28, 264.60],
    ["TopMetal1", 99.28, 415.80],
    ["TopMetal1", 99.28, 567.00],
    ["TopMetal1", 99.28, 718.20],
    ["TopMetal1", 99.28, 869.40],
    ["TopMetal1", 99.28, 1020.60],
    ["TopMetal1", 99.28, 1171.80],
    ["TopMetal1", 23.68, 113.40],
    ["TopMetal1", 23.68, 264.60],
    ["TopMetal1", 23.68, 415.80],
    ["TopMetal1", 23.68, 567.00],
    ["TopMetal1", 23.68, 718.20],
    ["TopMetal1", 23.68, 869.40],
    ["TopMetal1", 23.68, 1020.60],
    ["TopMetal1", 23.68, 1171.80],
]
