# Global route, repair on the routes' wires, and antenna diodes

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)
propagate_clocks

# Routes
global_route -congestion_report_file $out/congestion.rpt -verbose

# Repair where the routes' wires cost slack, then the touched nets again
estimate_parasitics -global_routing
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin $setup_margin_routed
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# Antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
source flow/scripts/check_supply.tcl

estimate_parasitics -global_routing
source flow/scripts/timing_reports.tcl

write_db $::env(FLOW_OUTPUT_DB)
write_def $out/fdc.def
