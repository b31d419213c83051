# Global placement, with the scan chains stitched after a first pass

source flow/scripts/load.tcl

global_placement -density $place_density {*}$placement_options

source flow/scripts/scan_stitch.tcl

# Each flop's tied reset gets a tie cell of its own beside it
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
buffer_ports

global_placement -incremental -timing_driven -density $place_density

if {[info exists spare_cells]} { source flow/scripts/spares.tcl }

source flow/scripts/check_supply.tcl
write_db $::env(FLOW_OUTPUT_DB)
