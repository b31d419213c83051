# Detailed route and fill cells

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)
propagate_clocks

detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# Plain fill only: decap cells break the kit's rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/scripts/check_supply.tcl

write_db $::env(FLOW_OUTPUT_DB)
write_def $out/fdc.def
