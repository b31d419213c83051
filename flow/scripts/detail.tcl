# Design repair and detailed placement, with the placed checks and reports

source flow/scripts/load.tcl

set out $::env(FLOW_OUTPUT_DIR)

# Fanout, slew and load, scan_en included
estimate_parasitics -placement
repair_design {*}$design_repair_options
global_connect

detailed_placement
check_placement -verbose
source flow/scripts/check_supply.tcl

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full -fields {fanout capacitance slew} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $out/endpoints.rpt
report_wns -digits 3 > $out/summary.rpt
report_tns -digits 3 >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $out/electrical.rpt
report_design_area >> $out/summary.rpt

# Constraint checks that fail the run. check_setup also lists endpoints that
# only a bound from an unclocked pin reaches, and those are constrained.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set report [open $out/check_setup.rpt w]
puts $report $setup_check
set unconstrained {}
foreach line [split $setup_check \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> pin]} continue
    if {[info exists spare_cells] && [string first $spare_prefix $pin] == 0} continue
    with_output_to_variable paths { report_checks -to [get_pins $pin] -format end }
    if {[string match "*No paths found*" $paths]} { lappend unconstrained $pin }
}
puts $report "unconstrained: [llength $unconstrained] $unconstrained"
close $report

# Unused spare flops have their clocks tied low. Their block of unclocked
# pins is dropped, and any other pin left in it counts as unconstrained above.
set judged $setup_check
if {[info exists spare_cells]} {
    regsub "Warning: There are \\d+ unclocked register/latch pins.\n(\\s+${spare_prefix}\\S+\n)+" $setup_check {} judged
}
if {[llength $unconstrained] || [regexp {(?i)loop|unclocked|no clock} $judged]} {
    puts $setup_check
    error "constraints: [llength $unconstrained] unconstrained endpoints, or unclocked registers or loops"
}

write_db $::env(FLOW_OUTPUT_DB)
write_def $out/fdc.def
write_verilog $out/fdc.v
