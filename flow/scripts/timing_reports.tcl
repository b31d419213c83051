# Timing of the stage at each corner, into the stage's folder

proc worst_of {file} {
    set worst ""
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    close $handle
    return $worst
}

set summary [open $out/summary.rpt w]
foreach scene [dict keys $timing_scenes] {
    report_checks -path_delay max -scene $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock -fields {fanout capacitance slew} -digits 3 > $out/setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock -fields {slew} -digits 3 > $out/hold_$scene.rpt
    puts $summary "$scene: setup wns [worst_of $out/setup_$scene.rpt] ns, hold wns [worst_of $out/hold_$scene.rpt] ns"
}
with_output_to_variable total { report_tns -max -digits 3 }
with_output_to_variable total_hold { report_tns -min -digits 3 }
with_output_to_variable area { report_design_area }
puts $summary "[string trim $total] (setup, every mode and corner), [string trim $total_hold] (hold)"
puts $summary [string trim $area]
close $summary
report_clock_skew -digits 3 > $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $out/electrical.rpt
