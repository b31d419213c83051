# Sign-off of fdc, revision A
include = "signoff/fdc.limits.toml"
design = "design.json"

[files]
synth = "build/fdc/synth/fdc.v"
def = "build/fdc/final/fdc.def"
gds = "build/fdc/final/fdc.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc", "flow/constraints/crossings.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
scheme = "other"
from = ["pix_rst_n", "met_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses every reset synchronizer and the tester holds both reset pins inactive during shift"
